"""Each copy of the RTL with a planted bug must fail its unit testbench."""
import concurrent.futures
import dataclasses
import pathlib
import shutil
import subprocess
import sys


@dataclasses.dataclass
class Bench:
    file: str
    sources: list
    pass_line: str
    flags: list = dataclasses.field(default_factory=lambda: ["-g2012"])
    plusargs: list = dataclasses.field(default_factory=list)
    timeout: int = 900


def read_table(path, benches, plant_file):
    """Rows of 'name :: [bench ::] [file ::] original text :: planted text'.

    The bench column is there when the unit has more than one bench, the file column when the
    unit does not name one file for every plant."""
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" :: ")]
        name, rest = fields[0], fields[1:]
        bench = next(iter(benches)) if len(benches) == 1 else (rest.pop(0) if rest else None)
        file_name = plant_file if plant_file else (rest.pop(0) if rest else None)
        if len(rest) != 2 or bench not in benches or file_name not in benches[bench].sources:
            sys.exit(f"{path}:{number}: unparsed row")
        rows.append((name, bench, file_name, *rest))
    return rows


def run(out, benches, error_marks, row):
    name, bench_name, file_name, original, planted = row
    bench = benches[bench_name]
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree("rtl", work / "rtl")
    target = work / "rtl" / file_name
    text = target.read_text()
    if text.count(original) != 1:
        return "NOT PLANTED (original text not found exactly once)"
    target.write_text(text.replace(original, planted))

    binary = work / "tb"
    build = subprocess.run(["iverilog", *bench.flags, "-Wno-timescale", f"-I{work / 'rtl'}", "-o", str(binary),
                            bench.file, *[str(work / "rtl" / source) for source in bench.sources]],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "DOES NOT BUILD"
    try:
        result = subprocess.run(["vvp", "-n", str(binary), *bench.plusargs], capture_output=True, text=True,
                                timeout=bench.timeout)
    except subprocess.TimeoutExpired:
        return "caught (time-out)"
    (work / "tb.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0 and bench.pass_line in result.stdout:
        return "MISSED"
    first = next((line for line in result.stdout.splitlines() if any(mark in line for mark in error_marks)), "")
    return "caught: " + first.strip()


def main(benches, plant_file=None, error_marks=("FAIL", "ERROR", "FATAL"), workers=4):
    out = pathlib.Path(sys.argv[1])
    rows = [row for table in sys.argv[2:] for row in read_table(table, benches, plant_file)]
    if not rows:
        sys.exit("no planted bugs listed")
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        verdicts = list(pool.map(lambda row: run(out, benches, error_marks, row), rows))

    failed = 0
    for row, verdict in zip(rows, verdicts):
        print(f"{row[0]:28s} {row[1]:8s} {verdict}")
        if not verdict.startswith("caught"):
            failed += 1
    print(f"{len(rows) - failed} of {len(rows)} planted bugs caught")
    sys.exit(1 if failed else 0)
