#!/usr/bin/env python3
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

BENCHES = {
    "decide": ([], "tests/unit/decide/tb_slot_decide.v", ["slot_decide.v"], "PASS tb_slot_decide"),
    "bank": (["-DSLOT_BANK_INJECT"], "tests/unit/decide/tb_bank_ops.v",
             ["slot_bank.v", "slot_decide.v", "secded.v"], "PASS tb_bank_ops"),
}


def read_table(path):
    """Rows of 'name :: bench :: file :: original text :: planted text'."""
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" :: ")]
        if len(fields) != 5 or fields[1] not in BENCHES:
            sys.exit(f"{path}:{number}: unparsed row")
        rows.append(fields)
    return rows


def simulate(work, bench):
    """Build and run one bench on the RTL copy in work; return (passed, error lines) or a verdict."""
    defines, bench_file, sources, pass_line = BENCHES[bench]
    binary = work / f"tb_{bench}"
    build = subprocess.run(["iverilog", "-g2012", *defines, f"-I{work / 'rtl'}", "-Itests/unit/decide",
                            "-o", str(binary), str(work / "rtl" / pathlib.Path(bench_file).name),
                            *[str(work / "rtl" / source) for source in sources]],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "DOES NOT BUILD"
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return "TIME-OUT"
    (work / f"tb_{bench}.log").write_text(result.stdout + result.stderr)
    passed = result.returncode == 0 and pass_line in result.stdout.splitlines()
    errors = [line for line in result.stdout.splitlines() if line.startswith(("ERROR", "FAIL"))]
    return passed, errors


def prepare(out, name):
    """Copy the RTL and both testbenches, so a plant may go into either."""
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree("rtl", work / "rtl")
    for bench in BENCHES.values():
        shutil.copy(bench[1], work / "rtl")
    return work


def run(out, baselines, name, rows):
    bench = rows[0][1]
    work = prepare(out, name)
    for _, _, file_name, original, planted in rows:
        target = work / "rtl" / pathlib.Path(file_name).name
        text = target.read_text()
        if text.count(original) != 1:
            return "NOT PLANTED (original text not found exactly once)"
        target.write_text(text.replace(original, planted))

    outcome = simulate(work, bench)
    if isinstance(outcome, str):
        return "caught (time-out)" if outcome == "TIME-OUT" else outcome
    passed, errors = outcome
    if passed:
        return "MISSED"
    # The unchanged RTL may fail on a reported disagreement. A plant counts as caught only when
    # it adds error lines of its own.
    new_errors = [line for line in errors if line not in baselines[bench][1]]
    if not new_errors:
        return "MISSED (only the errors of the unchanged RTL)"
    return "caught: " + new_errors[0]


def main():
    out = pathlib.Path(sys.argv[1])
    rows = [row for table in sys.argv[2:] for row in read_table(table)]
    if not rows:
        sys.exit("no planted bugs listed")

    baselines = {}
    for bench in BENCHES:
        outcome = simulate(prepare(out, f"unchanged-{bench}"), bench)
        if isinstance(outcome, str):
            sys.exit(f"unchanged RTL, bench {bench}: {outcome}")
        baselines[bench] = outcome
        print(f"unchanged RTL, bench {bench}: {'pass' if outcome[0] else 'fail'}, "
              f"{len(outcome[1])} error lines")

    # Rows that share a name are edits of one plant.
    plants = {}
    for row in rows:
        plants.setdefault(row[0], []).append(row)
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        verdicts = list(pool.map(lambda item: run(out, baselines, *item), plants.items()))
    failed = 0
    for (name, edits), verdict in zip(plants.items(), verdicts):
        print(f"{name:32s} {edits[0][1]:6s} {verdict}")
        if not verdict.startswith("caught"):
            failed += 1
    print(f"{len(plants) - failed} of {len(plants)} planted bugs caught")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
