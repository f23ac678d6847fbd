#!/usr/bin/env python3
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

BENCHES = {
    "bank": (["-DSLOT_BANK_INJECT"], "tests/unit/bank/tb_slot_bank.v",
             ["slot_bank.v", "slot_decide.v", "secded.v"], "PASS tb_slot_bank"),
    "scan": ([], "tests/unit/scan/tb_window_scan.v",
             ["window_scan.v", "slot_bank.v", "slot_decide.v", "secded.v"], "PASS tb_window_scan"),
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


def run(out, row):
    name, bench, file_name, original, planted = row
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree("rtl", work / "rtl")
    target = work / "rtl" / file_name
    text = target.read_text()
    if text.count(original) != 1:
        return "NOT PLANTED (original text not found exactly once)"
    target.write_text(text.replace(original, planted))

    defines, bench_file, sources, pass_line = BENCHES[bench]
    binary = work / "tb"
    build = subprocess.run(["iverilog", "-g2005", *defines, f"-I{work / 'rtl'}", "-o", str(binary),
                            bench_file, *[str(work / "rtl" / source) for source in sources]],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "DOES NOT BUILD"
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=1800)
    except subprocess.TimeoutExpired:
        return "caught (time-out)"
    (work / "tb.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0 and pass_line in result.stdout:
        return "MISSED"
    first_error = next((line for line in result.stdout.splitlines() if "ERROR" in line), "")
    return "caught: " + first_error.strip()


def main():
    out = pathlib.Path(sys.argv[1])
    rows = [row for table in sys.argv[2:] for row in read_table(table)]
    if not rows:
        sys.exit("no planted bugs listed")
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        verdicts = list(pool.map(lambda row: run(out, row), rows))
    failed = 0
    for row, verdict in zip(rows, verdicts):
        print(f"{row[0]:28s} {row[1]:5s} {verdict}")
        if not verdict.startswith("caught"):
            failed += 1
    print(f"{len(rows) - failed} of {len(rows)} planted bugs caught")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
