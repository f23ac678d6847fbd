"""Apply every live row of table.tsv to its own copy of the project and require its check to fail."""
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("table.tsv")
WORK = Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "mutants"
TIMEOUT = 1200

# A catch needs a verdict from a check: a failing trace, a failing link unit test or a difference from
# the pin plan. Any other failure (a crash, a missing tool) leaves the row undecided.
VERDICT = re.compile(r"^\S+\s+FAIL\s|^\S+ seed \d+: FAIL\b|^diff -u constraints/", re.MULTILINE)


def copy_project(target):
    if target.exists():
        shutil.rmtree(target)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           check=True, capture_output=True, text=True).stdout.split()
    for name in files:
        source = ROOT / name
        if source.is_file():
            destination = target / name
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination)


def run_row(row):
    ident, name, line, operator, original, mutant, check, status = row
    copy = WORK / ident
    copy_project(copy)
    path = copy / name
    lines = path.read_text().splitlines(keepends=True)

    # Edits elsewhere in the file move a line without changing it, so the row follows its text to
    # the nearest place it still stands.
    places = [index + 1 for index, text in enumerate(lines) if text.strip() == original]
    if not places:
        return ident, "line-gone", f"{name} no longer has the line '{original}'"
    number = min(places, key=lambda place: abs(place - int(line)))
    indent = lines[number - 1][: len(lines[number - 1]) - len(lines[number - 1].lstrip())]
    lines[number - 1] = indent + mutant + "\n"
    path.write_text("".join(lines))

    environment = dict(os.environ, BUILD=str(copy / "build"))
    try:
        result = subprocess.run(["make", "-C", str(copy), check], env=environment,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return ident, "timeout", f"{check} ran past {TIMEOUT} s"
    log = copy / "check.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode == 0:
        return ident, "survived", f"{check} passed with {operator} at {name}:{line}"
    if "MUTANT-DOES-NOT-BUILD" in result.stdout + result.stderr:
        return ident, "does-not-build", f"see {log}"
    if not VERDICT.search(result.stdout + result.stderr):
        return ident, "undecided", f"{check} failed without a check's verdict, see {log}"
    return ident, "caught", f"{check} failed, see {log}"


def main():
    rows = [line.rstrip("\n").split("\t") for line in TABLE.read_text().splitlines()[1:] if line.strip()]
    live = [row for row in rows if row[7] != "equivalent"]
    if len(live) < 3:
        sys.exit(f"only {len(live)} live rows in {TABLE.name}, at least three are needed")

    WORK.mkdir(parents=True, exist_ok=True)
    jobs = int(os.environ.get("MUTANT_JOBS", "4"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run_row, live))

    failed = False
    for ident, verdict, detail in results:
        print(f"{ident} {verdict}: {detail}")
        failed |= verdict != "caught"
    for row in rows:
        if row[7] == "equivalent":
            print(f"{row[0]} equivalent (listed, not run): {row[3]} at {row[1]}:{row[2]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
