#!/usr/bin/env python3
import argparse
import json
import re
import sys

CELLS = [
    ("LUT4", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("DP16KD", "DP16KD"),
    ("EHXPLLL", "EHXPLLL"),
    ("CLKDIVF", "CLKDIVF"),
    ("ECLKSYNCB", "ECLKSYNCB"),
    ("IOLOGIC", "IOLOGIC"),
    ("TRELLIS_IO", "TRELLIS_IO"),
]
FINAL_SECTION = "Routing complete."
HOLD_LINE = re.compile(r"Info: (\d+) Hold/min time violations")


def fail(message):
    sys.exit(f"report: {message}")


def clock_name(name):
    return name.replace("$glbnet$", "")


def main():
    parser = argparse.ArgumentParser(description="Timing and utilization excerpt of a nextpnr-ecp5 run.")
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log")
    parser.add_argument("--expect", action="append", default=[], metavar="CLOCK=MHZ",
                        help="a clock that must be constrained to this frequency")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log = handle.read()
    except (OSError, ValueError) as error:
        fail(error)

    fmax = {clock_name(k): v for k, v in report.get("fmax", {}).items()}
    if not fmax:
        fail(f"{args.report} has no fmax section")
    if FINAL_SECTION not in log:
        fail(f"{args.log} has no routed timing report ('{FINAL_SECTION}' missing)")
    final = log[log.rindex(FINAL_SECTION):]
    if "Max frequency for clock" not in final:
        fail(f"{args.log} has no Fmax lines after routing")

    problems = []
    lines = ["CLOCKS", f"{'clock':24} {'target MHz':>10} {'achieved MHz':>12} {'slack ns':>9}  status"]
    for clock in sorted(fmax):
        target = fmax[clock]["constraint"]
        achieved = fmax[clock]["achieved"]
        slack = 1000.0 / target - 1000.0 / achieved
        status = "met" if achieved >= target else "MISSED"
        if status != "met":
            problems.append(f"{clock} misses {target:.2f} MHz")
        lines.append(f"{clock:24} {target:10.2f} {achieved:12.2f} {slack:9.3f}  {status}")
    for item in args.expect:
        clock, _, mhz = item.partition("=")
        if clock not in fmax:
            problems.append(f"{clock} is not in the timing report")
        elif abs(fmax[clock]["constraint"] - float(mhz)) > 0.01:
            problems.append(f"{clock} is constrained to {fmax[clock]['constraint']} MHz, not {mhz}")

    # Violations are listed only when there are some, so no line means none.
    hold = sum(int(m.group(1)) for m in HOLD_LINE.finditer(final))
    lines += ["", "HOLD", f"hold/min-time violations after routing: {hold}"]
    if hold:
        problems.append(f"{hold} hold violations")
    cross = re.findall(r"Info: Max delay (.+?)\s*->\s*(.+?)\s*: ([\d.]+) ns", final)
    if cross:
        lines += ["", "CROSS-DOMAIN MAXIMUM DELAYS (not checked by nextpnr)"]
        lines += [f"{clock_name(a):34} -> {clock_name(b):28} {float(d):6.2f} ns" for a, b, d in cross]

    utilization = report.get("utilization", {})
    lines += ["", "UTILIZATION"]
    for label, bel in CELLS:
        if bel not in utilization:
            fail(f"{args.report} has no {bel} in its utilization section")
        used, available = utilization[bel]["used"], utilization[bel]["available"]
        lines.append(f"{label:12} {used:6} of {available:6}  {100.0 * used / available:5.1f} %")

    lines += ["", "WORST PATHS"]
    for path in report.get("critical_paths", []):
        if path["from"] != path["to"]:
            continue
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        start, end = steps[0]["from"]["cell"], steps[-1]["to"]["cell"]
        lines.append(f"{clock_name(path['from'])} -> {clock_name(path['to'])}: {total:.2f} ns "
                     f"({routing:.2f} ns routing, {len(steps)} steps)")
        lines.append(f"    from {start}")
        lines.append(f"    to   {end}")

    lines += ["", "RESULT: " + ("met" if not problems else "MISSED (" + "; ".join(problems) + ")")]
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
