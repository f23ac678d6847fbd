"""Run the top-level testbench on each trace and print one line per case."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path


# The model reports on stderr and the checks on stdout, so a failure is named by the error at the earliest
# core clock edge.
def error_edge(line):
    found = re.search(r"\bedge (\d+)", line)
    return int(found.group(1)) if found else 1 << 62


def run_case(sim, out, trace, timeout, coverage):
    name = Path(trace).stem
    log = out / f"{name}.log"
    report = out / f"{name}.report"
    if not Path(trace).is_file():
        return name, "FAIL", "trace file missing", 0.0
    start = time.monotonic()
    try:
        command = [sim, "--trace", trace, "--report", str(report), "--timeout", str(timeout)]
        if coverage:
            command += ["--coverage", str(out / f"{name}.dat")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        return name, "FAIL", f"no result after {timeout} s", time.monotonic() - start
    wall = time.monotonic() - start
    log.write_text(result.stdout + result.stderr)
    text = report.read_text() if report.is_file() else ""
    passed = result.returncode == 0 and "result           PASS" in text
    notes = [line.split(None, 1)[1] for line in text.splitlines() if line.startswith("hole ")]
    if passed:
        return name, "PASS", "; ".join(notes), wall
    reasons = [line for line in (result.stdout + result.stderr).splitlines()
               if line.startswith(("FAIL", "MODEL", "ERROR", "%Error", "%Fatal"))]
    reason = min(reasons, key=error_edge) if reasons else f"exit code {result.returncode}, no report"
    return name, "FAIL", reason, wall


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--coverage", action="store_true", help="write a coverage file per case")
    parser.add_argument("traces", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not os.access(args.sim, os.X_OK):
        print(f"FAIL: testbench binary {args.sim} is missing")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda trace: run_case(args.sim, out, trace, args.timeout, args.coverage), args.traces))

    failed = 0
    for name, status, note, wall in results:
        failed += status != "PASS"
        print(f"{name:24s} {status}  {wall:6.1f} s  {note}")
    print(f"{len(results) - failed} of {len(results)} cases passed; reports in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
