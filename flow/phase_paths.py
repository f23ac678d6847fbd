# Post-route check of the fixed-phase transfers between sram_clk and sram_dq_clk, run inside
# nextpnr-ecp5 with --post-route beside crossings.py. nextpnr runs with --ignore-rel-clk, so these
# paths are not timed by it. Write data and the bus enable leave sram_clk flops, may pass one
# LUT, and enter the data I/O registers on sram_dq_clk 6.5 ns later. Captured read data leaves
# those registers and enters a falling-edge sram_clk flop 5.5 ns later. The verdict goes to
# PHASE_REPORT.
import os

report_path = os.environ["PHASE_REPORT"]
out_bound = float(os.environ.get("PHASE_OUT_NS", "5.0"))
in_bound = float(os.environ.get("PHASE_IN_NS", "4.0"))
dq_clock = os.environ.get("PHASE_CLOCK", "sram_dq_clk")
lut_ns = 0.35


def net_of(cell, port_name):
    for name, port in cell.ports:
        if name == port_name:
            return port.net
    return None


def route_ns(net, cell_name, port_name):
    for user in net.users:
        if user.cell.name == cell_name and user.port == port_name:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return None


rows = []
faults = []
for name, cell in ctx.cells:
    if cell.type != "SIOLOGIC":
        continue
    clock = net_of(cell, "CLK")
    if clock is None or dq_clock not in clock.name:
        continue
    # sram_clk into the output and tristate registers
    for port in ("TXDATA0", "TSDATA0"):
        net = net_of(cell, port)
        if net is None or net.driver.cell is None or net.driver.cell.type in ("GND", "VCC"):
            continue
        total = route_ns(net, name, port)
        source = net.driver.cell
        hops = 0
        while source.type == "TRELLIS_COMB" and hops < 2:
            upstream = None
            for pin in ("A", "B", "C", "D"):
                candidate = net_of(source, pin)
                if candidate is not None and candidate.driver.cell is not None and \
                        candidate.driver.cell.type not in ("GND", "VCC"):
                    upstream = (candidate, pin)
            if upstream is None:
                break
            total += lut_ns + route_ns(upstream[0], source.name, upstream[1])
            source = upstream[0].driver.cell
            hops += 1
        if source.type != "TRELLIS_FF":
            faults.append(f"{name}.{port}: fed by {source.type} {source.name}, not by a flop within one LUT")
            continue
        verdict = "ok" if total <= out_bound else "OVER"
        rows.append(f"{total:6.3f} ns  {verdict:4s}  out  {source.name} -> {name}.{port}")
        if total > out_bound:
            faults.append(f"{name}.{port}: {total:.3f} ns over {out_bound} ns")
    # captured data into sram_clk
    net = net_of(cell, "INFF")
    if net is None:
        continue
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        verdict = "ok" if delay <= in_bound else "OVER"
        rows.append(f"{delay:6.3f} ns  {verdict:4s}  in   {name} -> {user.cell.name}.{user.port}")
        if delay > in_bound:
            faults.append(f"{name} -> {user.cell.name}: {delay:.3f} ns over {in_bound} ns")
        if user.cell.type != "TRELLIS_FF":
            faults.append(f"{name}: capture feeds {user.cell.type} {user.cell.name}, not a flop")

if not rows:
    faults.append(f"no I/O register on {dq_clock} found")
rows.sort(reverse=True)
with open(report_path, "w") as handle:
    handle.write(f"phase paths: {len(rows)}, bounds out {out_bound} ns, in {in_bound} ns, faults: {len(faults)}\n")
    for fault in faults:
        handle.write(f"FAULT {fault}\n")
    for row in rows:
        handle.write(row + "\n")
    handle.write("RESULT " + ("fail" if faults else "pass") + "\n")
