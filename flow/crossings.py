# Post-route check of every clock crossing, run inside nextpnr-ecp5 with --post-route.
# Every synchronizer first stage (flop name containing CROSSING_PATTERN) must be fed straight from a
# flop of another clock, and that routed connection must stay within CROSSING_BOUND_NS.
import os
import re

pattern = re.compile(os.environ.get("CROSSING_PATTERN", r"_sync_meta"))
bound_ns = float(os.environ["CROSSING_BOUND_NS"])
report_path = os.environ["CROSSING_REPORT"]


def port_map(cell):
    ports = {}
    for port_name, port in cell.ports:
        ports[port_name] = port
    return ports


rows = []
faults = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not pattern.search(name):
        continue
    ports = port_map(cell)
    data_net = None
    for port_name in ("M", "DI"):
        if port_name in ports and ports[port_name].net is not None:
            data_net = ports[port_name].net
            break
    sink_clock = ports["CLK"].net.name if ports["CLK"].net else "none"
    if data_net is None or data_net.driver.cell is None:
        faults.append(f"{name}: synchronizer input has no driver")
        continue

    source = data_net.driver.cell
    source_ports = port_map(source)
    if source.type != "TRELLIS_FF":
        faults.append(f"{name}: fed by {source.type} {source.name}, not by a flop")
        continue
    source_clock = source_ports["CLK"].net.name if source_ports["CLK"].net else "none"

    for user in data_net.users:
        if user.cell.name != name:
            continue
        delay_ns = ctx.getDelayNS(ctx.getNetinfoRouteDelay(data_net, user))
        verdict = "ok" if delay_ns <= bound_ns else "OVER"
        rows.append(f"{delay_ns:6.3f} ns  {verdict:4s}  {source_clock} -> {sink_clock}  {source.name} -> {name}")
        if source_clock == sink_clock:
            faults.append(f"{name}: source and sink share clock {sink_clock}")
        if delay_ns > bound_ns:
            faults.append(f"{name}: {delay_ns:.3f} ns over the {bound_ns} ns bound")

if not rows:
    faults.append(f"no synchronizer matched {pattern.pattern}")

rows.sort(reverse=True)
with open(report_path, "w") as handle:
    handle.write(f"crossings: {len(rows)}, bound {bound_ns} ns, faults: {len(faults)}\n")
    for fault in faults:
        handle.write(f"FAULT {fault}\n")
    for row in rows:
        handle.write(row + "\n")

if faults:
    raise RuntimeError(f"crossing check: {len(faults)} faults, see {report_path}")
