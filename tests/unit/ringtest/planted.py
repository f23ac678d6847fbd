#!/usr/bin/env python3
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

UNIT = "timeout_manager.v"
SOURCES = ["timeout_manager.v", "steer_fifo.v"]
BENCH = pathlib.Path("tests/unit/ringtest/tb_ringtest.cpp").resolve()
PLANE = "2"
SEEDS = ["1", "2"]
# The held-check wait on an accepted orphan's write is broken by withdrawing the check, so that the
# unchanged RTL passes and every failure below belongs to its plant.
RUN_ARGS = ["+check_withdraw"]


def read_table(path):
    """Rows of 'name :: original text :: planted text'."""
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" :: ")]
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: unparsed row")
        rows.append(fields)
    return rows


def build(work):
    obj = work / "obj"
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", f"-GPLANE={PLANE}",
               "--top-module", "timeout_manager", "-CFLAGS", f"-O1 -DTB_PLANE={PLANE}",
               f"-I{work / 'rtl'}", "-Mdir", str(obj), "-o", "tb_ringtest",
               *[str(work / "rtl" / source) for source in SOURCES], str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    return obj / "tb_ringtest" if result.returncode == 0 else None


def simulate(binary, work):
    """First failing seed and its first error line, or None when every seed passes."""
    for seed in SEEDS:
        try:
            result = subprocess.run([str(binary), f"+seed={seed}", *RUN_ARGS], capture_output=True,
                                    text=True, timeout=300)
        except subprocess.TimeoutExpired:
            return f"seed {seed}: time-out"
        output = result.stdout + result.stderr
        (work / f"seed{seed}.log").write_text(output)
        if result.returncode != 0 or "PASS tb_ringtest" not in result.stdout:
            first = next((line for line in output.splitlines() if "ERROR" in line), "no error line")
            return f"seed {seed}: {first.strip()}"
    return None


def run(out, row):
    name, original, planted = row
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree("rtl", work / "rtl")
    if name != "baseline":
        target = work / "rtl" / UNIT
        text = target.read_text()
        if text.count(original) != 1:
            return "NOT PLANTED (original text not found exactly once)"
        target.write_text(text.replace(original, planted))
    binary = build(work)
    if binary is None:
        return "DOES NOT BUILD"
    failure = simulate(binary, work)
    if name == "baseline":
        return "passes" if failure is None else "FAILS " + failure
    return "MISSED" if failure is None else "caught, " + failure


def main():
    out = pathlib.Path(sys.argv[1])
    rows = [["baseline", "", ""]] + read_table(sys.argv[2])
    if len(rows) < 5:
        sys.exit("fewer than four planted bugs listed")
    with concurrent.futures.ThreadPoolExecutor(max_workers=6) as pool:
        verdicts = list(pool.map(lambda row: run(out, row), rows))
    failed = 0
    for row, verdict in zip(rows, verdicts):
        print(f"{row[0]:30s} {verdict}")
        expected = "passes" if row[0] == "baseline" else "caught"
        if not verdict.startswith(expected):
            failed += 1
    print(f"{sum(v.startswith('caught') for v in verdicts)} of {len(rows) - 1} planted bugs caught")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
