# Post-route check of every clock crossing, run inside nextpnr-ecp5 with --post-route.
# A synchronizer's first stage is the flop that drives a net named like CROSSING_PATTERN and takes
# its data from another clock. That data must come straight from a flop, over a route within
# CROSSING_BOUND_NS. Every other path between two clocks must be an asynchronous clear or start at
# the source of a held-data crossing of HELD and meet its bound. The verdict is written to
# CROSSING_REPORT and judged by the flow, so a fault never stops nextpnr from writing its own reports.
import os
import re
import sys

sys.setrecursionlimit(20000)

pattern = re.compile(os.environ.get("CROSSING_PATTERN", r"sync_meta"))
bound_ns = float(os.environ["CROSSING_BOUND_NS"])
report_path = os.environ["CROSSING_REPORT"]
minimum = int(os.environ.get("CROSSING_MIN", "1"))

# HELD-DATA CROSSINGS
# Name, source cells and bound in ns. Every path from a source cell into a register of another
# clock belongs to the crossing and must meet its bound, two destination periods as the
# specification's crossing table derives them.
LUT_RAM = r"\.\d+\.\d+\$DPRAM_COMB\d$"
FLOP = r"_TRELLIS_FF_Q(_\d+)?$"
HELD = {
    "sram_command": (r"cmd_mem" + LUT_RAM, 16.0),
    "sram_completion": (r"ret_mem" + LUT_RAM, 25.0),
    "tx_update": (r"u_update_fifo\.g_lut\.mem" + LUT_RAM, 16.0),
    "tx_request": (r"u_request_fifo\.g_lut\.mem" + LUT_RAM, 16.0),
    "host_request": (r"request_(address|data|write)" + FLOP, 25.0),
    "host_read": (r"answer_data" + FLOP, 40.0),
}

# Copies of each crossing that the design must hold, for example "tx_update=4 host_read=1".
# A crossing left out may be present but is not required.
expected = {}
for item in os.environ.get("CROSSING_HELD", "").split():
    name, _, copies = item.partition("=")
    expected[name] = int(copies)

# Arc delays, the speed grade 8 maxima of the ECP5 timing database rounded up
CLOCK_TO_Q_NS = 0.40
RAM_WRITE_TO_F_NS = 0.72     # LUT RAM write clock to read output, the crossing's launch
BLOCK_RAM_TO_Q_NS = 4.10
LUT_NS = 0.20
MUX_NS = 0.31
CARRY_IN_NS = 0.36           # A to D into the carry out
CARRY_SUM_NS = 0.35          # carry in to F
CARRY_THROUGH_NS = 0.06
SETUP_NS = 0.29


def port_map(cell):
    ports = {}
    for port_name, port in cell.ports:
        ports[port_name] = port
    return ports


def params_of(cell):
    values = {}
    entries = iter(cell.params)
    while True:
        try:
            entry = next(entries)
        except StopIteration:
            return values
        values[entry.first] = str(entry.second).strip()


def clock_name(net):
    # Follow clock buffers back to the clock they carry
    hops = 0
    while net is not None and net.driver.cell is not None and net.driver.cell.type in ("DCCA", "DCSC") \
            and hops < 4:
        inputs = [port.net for name, port in port_map(net.driver.cell).items()
                  if name.startswith("CLKI") and port.net is not None]
        if not inputs:
            break
        net = inputs[0]
        hops += 1
    return net.name if net is not None else "none"


def clock_of(cell):
    port = port_map(cell).get("CLK")
    return clock_name(port.net) if port is not None and port.net is not None else "none"


# PATH SOURCES
# Every flop, LUT RAM and block RAM output launches in its clock. A source is labelled with the
# held crossing whose cell pattern its name matches, and its paths carry that label.
def label_of(cell_name):
    for name, (source, _) in HELD.items():
        if re.search(r"(^|\.)" + source, cell_name):
            return name
    return None


def copy_of(label, cell_name):
    # Hierarchy above the source, one per copy of the crossing
    match = re.search(r"(^|\.)" + HELD[label][0], cell_name)
    return cell_name[:match.end(1)] or "top"


def number(text):
    return int(text, 2) if len(text) > 8 and set(text) <= {"0", "1"} else int(text)


def block_ram_side(cell, port_name):
    # At 36 bits the block RAM is one write port on CLKA and one read port on CLKB
    wide = number(params_of(cell).get("DATA_WIDTH_A", "18")) == 36
    if wide and port_name.startswith("DI"):
        return "A"
    if wide and port_name.startswith("DO"):
        return "B"
    side = re.match(r"^[A-Z]+?([AB])\d*$", port_name)
    return side.group(1) if side else None


def block_ram_clock(cell, port_name):
    side = block_ram_side(cell, port_name)
    clock = port_map(cell).get("CLK" + side) if side else None
    return clock_name(clock.net) if clock is not None and clock.net is not None else "none"


def launches(cell, port_name):
    if cell.type == "TRELLIS_FF" and port_name == "Q":
        return clock_of(cell), CLOCK_TO_Q_NS
    if cell.type == "TRELLIS_COMB" and port_name == "F" and params_of(cell).get("MODE") == "DPRAM":
        return clock_name(port_map(cell)["WCK"].net), RAM_WRITE_TO_F_NS
    if cell.type == "DP16KD" and port_name.startswith("DO"):
        return block_ram_clock(cell, port_name), BLOCK_RAM_TO_Q_NS
    return None


def arc_ns(cell, in_port, out_port):
    if cell.type == "TRELLIS_RAMW":
        return 0.0
    if out_port == "OFX":
        return MUX_NS
    if out_port == "FCO":
        return CARRY_THROUGH_NS if in_port == "FCI" else CARRY_IN_NS
    if in_port == "FCI":
        return CARRY_SUM_NS
    return LUT_NS


def combinational_inputs(cell, out_port):
    # Input pins with an arc to out_port, or None when the cell is not a plain logic cell
    if cell.type == "TRELLIS_RAMW":
        return [name for name, port in port_map(cell).items() if port.net is not None and name[0] in "ABCD"]
    if cell.type != "TRELLIS_COMB":
        return None
    mode = params_of(cell).get("MODE", "LOGIC")
    names = {"F": ("A", "B", "C", "D", "FCI"), "FCO": ("A", "B", "C", "D", "FCI"),
             "OFX": ("M", "FXA", "FXB", "F1", "A", "B", "C", "D")}.get(out_port, ())
    if mode == "DPRAM":
        names = ("A", "B", "C", "D") if out_port == "F" else ()
    elif mode == "RAMW_BLOCK":
        names = ()
    ports = port_map(cell)
    return [name for name in names if name in ports and ports[name].net is not None]


# Arrival times per net, keyed by launching clock and label: {(clock, label): (ns, source)}
arrivals = {}
in_progress = set()


def arrival(net):
    if net.name in arrivals:
        return arrivals[net.name]
    result = {}
    driver = net.driver.cell
    if driver is None or driver.type in ("GND", "VCC"):
        arrivals[net.name] = result
        return result
    launch = launches(driver, net.driver.port)
    if launch is not None:
        clock, delay_ns = launch
        result[(clock, label_of(driver.name))] = (delay_ns, driver.name)
    inputs = combinational_inputs(driver, net.driver.port)
    if inputs and net.name not in in_progress:
        in_progress.add(net.name)
        ports = port_map(driver)
        for pin in inputs:
            upstream = ports[pin].net
            upstream_arrivals = arrival(upstream)
            if not upstream_arrivals:
                continue
            route_ns = route_delay(upstream, driver.name, pin)
            step_ns = route_ns + arc_ns(driver, pin, net.driver.port)
            for key, (ns, source) in upstream_arrivals.items():
                if key not in result or result[key][0] < ns + step_ns:
                    result[key] = (ns + step_ns, source)
        in_progress.discard(net.name)
    arrivals[net.name] = result
    return result


def route_delay(net, cell_name, port_name):
    for user in net.users:
        if user.cell.name == cell_name and user.port == port_name:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return 0.0


# SYNCHRONIZERS
rows = []
resets = []
faults = []
first_stages = set()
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
        first_stages.add((stage.name, data_port))
        continue
    if source.type == "TRELLIS_FF" and clock_of(source) == clock_of(stage):
        continue    # a later stage of the same synchronizer
    # Synthesis can name a source register after the synchronizer that it feeds. Such a
    # register takes nothing from another clock and is not a stage.
    if not any(clock not in (clock_of(stage), "none") for clock, _ in arrival(data_net)):
        continue
    first_stages.add((stage.name, data_port))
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


# PATH ENDPOINTS
# A register input is sampled in its own clock. An asynchronous clear is a reset assertion,
# which the table allows from any clock, so it is listed and not bounded.
def samples(cell, port_name):
    if cell.type == "TRELLIS_FF":
        if port_name in ("DI", "M", "CE"):
            return clock_of(cell), "data"
        if port_name == "LSR":
            return clock_of(cell), "async" if params_of(cell).get("SRMODE") == "ASYNC" else "data"
        return None
    if cell.type == "TRELLIS_COMB" and params_of(cell).get("MODE") == "DPRAM":
        if port_name in ("WRE", "WD") or port_name.startswith("WAD"):
            return clock_name(port_map(cell)["WCK"].net), "data"
        return None
    if cell.type == "DP16KD" and not port_name.startswith(("DO", "CLK")):
        return block_ram_clock(cell, port_name), "data"
    return None


held_rows = []
held_copies = {name: set() for name in HELD}
held_registers = {name: set() for name in HELD}
reset_paths = {}
for cell_name, cell in ctx.cells:
    for port_name, port in port_map(cell).items():
        if port.net is None or port.type != PortType.PORT_IN:
            continue
        sampled = samples(cell, port_name)
        if sampled is None:
            continue
        clock, kind = sampled
        foreign = [(key, value) for key, value in arrival(port.net).items() if key[0] not in (clock, "none")]
        if not foreign or (cell_name, port_name) in first_stages:
            continue
        if kind == "async":
            for (source_clock, _), (_, source) in foreign:
                key = (source_clock, clock, source)
                reset_paths[key] = reset_paths.get(key, 0) + 1
            continue
        register = re.sub(r"_TRELLIS_FF(_Q)?(_\d+)?$", "", cell_name)
        route_ns = route_delay(port.net, cell_name, port_name)
        for (source_clock, label), (ns, source) in foreign:
            total_ns = ns + route_ns + SETUP_NS
            if label is None:
                faults.append(f"unlisted crossing {source_clock} -> {clock}: {source} -> "
                              f"{cell_name}.{port_name} ({total_ns:.3f} ns)")
                continue
            limit = HELD[label][1]
            verdict = "ok" if total_ns <= limit else "OVER"
            held_rows.append((total_ns, label, f"{total_ns:6.3f} ns  {verdict:4s}  {label} < {limit} ns  "
                                               f"{source_clock} -> {clock}  {source} -> {cell_name}.{port_name}"))
            held_copies[label].add(copy_of(label, source))
            held_registers[label].add(register)
            if total_ns > limit:
                faults.append(f"{label}: {cell_name}.{port_name} at {total_ns:.3f} ns, over {limit} ns")

# Every expected copy of a held crossing must be found
for name, copies in expected.items():
    if name not in HELD:
        faults.append(f"{name}: not a crossing of the list")
    elif len(held_copies[name]) < copies:
        faults.append(f"{name}: {len(held_copies[name])} copies found, {copies} expected")

rows.sort(reverse=True)
held_rows.sort(reverse=True)
with open(report_path, "w") as handle:
    handle.write(f"crossings: {len(rows)}, reset synchronizers: {len(resets)}, bound {bound_ns} ns, "
                 f"held-data paths: {len(held_rows)}, faults: {len(faults)}\n")
    for fault in faults:
        handle.write(f"FAULT {fault}\n")
    for name, (_, limit) in HELD.items():
        paths = [ns for ns, label, _ in held_rows if label == name]
        if not paths:
            if name in expected:
                handle.write(f"held {name}: not found\n")
            continue
        handle.write(f"held {name}: {len(held_copies[name])} copies, {len(paths)} paths into "
                     f"{len(held_registers[name])} registers, worst {max(paths):.3f} ns, bound {limit} ns\n")
    for row in rows:
        handle.write(row + "\n")
    for _, _, row in held_rows:
        handle.write(row + "\n")
    for (source_clock, clock, source), count in sorted(reset_paths.items()):
        handle.write(f"reset assertion {source_clock} -> {clock}  {source}, {count} inputs\n")
    for reset in sorted(resets):
        handle.write(reset + "\n")
    handle.write("RESULT " + ("fail" if faults else "pass") + "\n")
