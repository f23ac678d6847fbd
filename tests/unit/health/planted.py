#!/usr/bin/env python3
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

SOURCES = ["path_health.v"]
BENCH = "tests/unit/health/tb_health.v"
PASS_LINE = "PASS tb_health"


def read_table(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" :: ")]
        if len(fields) != 4 or fields[1] not in SOURCES:
            sys.exit(f"{path}:{number}: unparsed row")
        rows.append(fields)
    return rows


def run(out, row):
    name, file_name, original, planted = row
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree("rtl", work / "rtl")
    target = work / "rtl" / file_name
    text = target.read_text()
    if text.count(original) != 1:
        return "NOT PLANTED (original text not found exactly once)"
    target.write_text(text.replace(original, planted))

    binary = work / "tb"
    build = subprocess.run(["iverilog", "-g2012", "-Wno-timescale", f"-I{work / 'rtl'}", "-o", str(binary),
                            BENCH, *[str(work / "rtl" / source) for source in SOURCES]],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "DOES NOT BUILD"
    try:
        result = subprocess.run(["vvp", "-n", str(binary), "+seed=1"], capture_output=True, text=True,
                                timeout=600)
    except subprocess.TimeoutExpired:
        return "caught (time-out)"
    (work / "tb.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0 and PASS_LINE in result.stdout:
        return "MISSED"
    first = next((line for line in result.stdout.splitlines() if line.startswith(("FAIL", "FATAL"))), "")
    return "caught: " + first.strip()


def main():
    out = pathlib.Path(sys.argv[1])
    rows = [row for table in sys.argv[2:] for row in read_table(table)]
    if not rows:
        sys.exit("no planted bugs listed")
    with concurrent.futures.ThreadPoolExecutor(max_workers=os.cpu_count() or 4) as pool:
        verdicts = list(pool.map(lambda row: run(out, row), rows))
    status = 0
    for row, verdict in zip(rows, verdicts):
        print(f"{row[0]:20s} {verdict}")
        if not verdict.startswith("caught"):
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
