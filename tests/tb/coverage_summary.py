"""Line coverage of the RTL files from a merged Verilator coverage file."""
import argparse
import subprocess
import sys
from pathlib import Path

TARGET = 90.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dat", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    info = out / "coverage.info"
    subprocess.run(["verilator_coverage", "--write-info", str(info), args.dat], check=True)
    subprocess.run(["verilator_coverage", "--annotate", str(out), "--annotate-min", "1", args.dat], check=True,
                   capture_output=True)

    lines = {}
    current = None
    for text in info.read_text().splitlines():
        if text.startswith("SF:"):
            current = Path(text[3:]).resolve()
            lines.setdefault(current, {})
        elif text.startswith("DA:") and current is not None:
            number, count = text[3:].split(",")[:2]
            hits = lines[current]
            hits[int(number)] = max(hits.get(int(number), 0), int(count))

    total = hit = 0
    structural = []
    print(f"{'file':28s} {'lines':>6s} {'hit':>6s} {'cover':>7s}")
    for name in args.files:
        path = Path(name).resolve()
        if path not in lines:
            structural.append(name)
            continue
        counts = lines[path]
        file_hit = sum(1 for count in counts.values() if count > 0)
        total += len(counts)
        hit += file_hit
        print(f"{name:28s} {len(counts):6d} {file_hit:6d} {100.0 * file_hit / max(1, len(counts)):6.1f}%")
    cover = 100.0 * hit / max(1, total)
    print(f"{'total':28s} {total:6d} {hit:6d} {cover:6.1f}%  (target {TARGET:.0f}%)")
    if structural:
        print("no coverage points (instances and assignments only): " + ", ".join(structural))
    print(f"annotated sources in {out}")
    if total == 0 or cover < TARGET:
        print(f"FAIL: line coverage {cover:.1f}% is below {TARGET:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
