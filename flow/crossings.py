# Post-route check of every clock crossing, run inside nextpnr-ecp5 with --post-route.
# A synchronizer's first stage is the flop that drives a net named like CROSSING_PATTERN and takes
# its data from another clock. That data must come straight from a flop, over a route within
# CROSSING_BOUND_NS. Reset synchronizers, whose data input is a constant, are listed but carry no
# data. The verdict is written to CROSSING_REPORT and judged by the flow, so a fault never stops
# nextpnr from writing its own reports.
import os
import re

pattern = re.compile(os.environ.get("CROSSING_PATTERN", r"sync_meta"))
bound_ns = float(os.environ["CROSSING_BOUND_NS"])
report_path = os.environ["CROSSING_REPORT"]
minimum = int(os.environ.get("CROSSING_MIN", "1"))


def port_map(cell):
    ports = {}
    for port_name, port in cell.ports:
        ports[port_name] = port
    return ports


def clock_of(cell):
    port = port_map(cell).get("CLK")
    return port.net.name if port is not None and port.net is not None else "none"


rows = []
resets = []
faults = []
for net_name, net in ctx.nets:
    if not pattern.search(net_name) or net.driver.cell is None:
        continue
    stage = net.driver.cell
    if stage.type != "TRELLIS_FF" or net.driver.port != "Q":
        continue
    ports = port_map(stage)
    data_port = next((name for name in ("M", "DI") if name in ports and ports[name].net is not None), None)
    if data_port is None:
        faults.append(f"{stage.name}: synchronizer stage has no data input")
        continue
    data_net = ports[data_port].net
    source = data_net.driver.cell
    if source is None or source.type in ("GND", "VCC") or data_net.name.startswith("$PACKER_"):
        resets.append(f"reset synchronizer {stage.name} on {clock_of(stage)}")
        continue
    if source.type == "TRELLIS_FF" and clock_of(source) == clock_of(stage):
        continue    # a later stage of the same synchronizer
    if source.type != "TRELLIS_FF":
        faults.append(f"{stage.name}: fed by {source.type} {source.name}, not by a flop")
        continue

    for user in data_net.users:
        if user.cell.name != stage.name or user.port != data_port:
            continue
        delay_ns = ctx.getDelayNS(ctx.getNetinfoRouteDelay(data_net, user))
        verdict = "ok" if delay_ns <= bound_ns else "OVER"
        rows.append(f"{delay_ns:6.3f} ns  {verdict:4s}  {clock_of(source)} -> {clock_of(stage)}  "
                    f"{source.name} -> {stage.name}")
        if delay_ns > bound_ns:
            faults.append(f"{stage.name}: {delay_ns:.3f} ns over the {bound_ns} ns bound")

if len(rows) < minimum:
    faults.append(f"{len(rows)} crossings found, the crossing list has at least {minimum}")

rows.sort(reverse=True)
with open(report_path, "w") as handle:
    handle.write(f"crossings: {len(rows)}, reset synchronizers: {len(resets)}, bound {bound_ns} ns, "
                 f"faults: {len(faults)}\n")
    for fault in faults:
        handle.write(f"FAULT {fault}\n")
    for row in rows:
        handle.write(row + "\n")
    for reset in sorted(resets):
        handle.write(reset + "\n")
    handle.write("RESULT " + ("fail" if faults else "pass") + "\n")
