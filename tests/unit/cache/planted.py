#!/usr/bin/env python3
import pathlib
import shutil
import subprocess
import sys

SOURCES = ["conn_cache.v", "slot_decide.v", "secded.v"]
BENCH = "tests/unit/cache/tb_conn_cache.v"


def rows(path):
    """Rows of 'name :: file :: original text :: planted text'."""
    table = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" :: ")]
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: unparsed row")
        table.append(fields)
    return table


def run(out, name, file_name, original, planted):
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree("rtl", work / "rtl")
    target = work / "rtl" / file_name
    text = target.read_text()
    if text.count(original) != 1:
        return "NOT PLANTED (original text not found exactly once)"
    target.write_text(text.replace(original, planted))
    binary = work / "tb"
    build = subprocess.run(["iverilog", "-g2005", f"-I{work / 'rtl'}", "-o", str(binary), BENCH,
                            *[str(work / "rtl" / source) for source in SOURCES]],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "DOES NOT BUILD"
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=900)
    except subprocess.TimeoutExpired:
        return "caught (time-out)"
    (work / "tb.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0 and "PASS tb_conn_cache" in result.stdout:
        return "MISSED"
    first_error = next((line for line in result.stdout.splitlines() if "ERROR" in line), "")
    return "caught: " + first_error.strip()


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name, file_name, original, planted in rows(sys.argv[2]):
        verdict = run(out, name, file_name, original, planted)
        print(f"{name}: {verdict}", flush=True)
        if not verdict.startswith("caught"):
            failed += 1
    if failed:
        sys.exit(f"{failed} planted bugs not caught")


if __name__ == "__main__":
    main()
