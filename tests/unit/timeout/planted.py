#!/usr/bin/env python3
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

BENCHES = {
    "manager": ("tests/unit/timeout/tb_timeout_manager.v", ["timeout_manager.v", "steer_fifo.v"],
                "PASS tb_timeout_manager"),
    "arbiter": ("tests/unit/timeout/tb_rewind_arbiter.v", ["rewind_arbiter.v", "steer_fifo.v"],
                "PASS tb_rewind_arbiter"),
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

    bench_file, sources, pass_line = BENCHES[bench]
    binary = work / "tb"
    build = subprocess.run(["iverilog", "-g2012", f"-I{work / 'rtl'}", "-o", str(binary), bench_file,
                            *[str(work / "rtl" / source) for source in sources]],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "DOES NOT BUILD"
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return "caught (time-out)"
    (work / "tb.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0 and pass_line in result.stdout:
        return "MISSED"
    first = next((line for line in result.stdout.splitlines() if line.startswith(("FAIL", "ERROR"))), "")
    return "caught: " + first.strip()


def main():
    out = pathlib.Path(sys.argv[1])
    rows = [row for table in sys.argv[2:] for row in read_table(table)]
    if not rows:
        sys.exit("no planted bugs listed")
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        verdicts = list(pool.map(lambda row: run(out, row), rows))
    failed = 0
    for row, verdict in zip(rows, verdicts):
        print(f"{row[0]:24s} {row[1]:8s} {verdict}")
        if not verdict.startswith("caught"):
            failed += 1
    print(f"{len(rows) - failed} of {len(rows)} planted bugs caught")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
