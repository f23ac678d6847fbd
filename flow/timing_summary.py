import json
import sys

report_path, target = sys.argv[1], float(sys.argv[2])
with open(report_path) as handle:
    report = json.load(handle)

fmax = report.get("fmax")
if not fmax:
    sys.exit(f"{report_path}: no fmax section")

worst = None
for clock, figures in fmax.items():
    achieved = figures["achieved"]
    wanted = figures.get("constraint", target)
    status = "met" if achieved >= wanted else "MISSED"
    print(f"{clock}: {achieved:.1f} MHz against {wanted:.1f} MHz, {status}")
    if worst is None or achieved - wanted < worst:
        worst = achieved - wanted

utilization = report.get("utilization", {})
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
    if cell in utilization:
        print(f"{cell}: {utilization[cell]['used']} of {utilization[cell]['available']}")

sys.exit(0 if worst is not None and worst >= 0 else 1)
