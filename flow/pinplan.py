#!/usr/bin/env python3
import argparse
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

LINK_BANKS = {0: 7, 1: 6, 2: 2, 3: 3}
SRAM_BANKS = (0, 1)
HOST_BANK = 4
BANK_VCCIO = {7: "2.5", 6: "2.5", 2: "2.5", 3: "2.5", 0: "2.5", 1: "2.5", 4: "3.3"}
STANDARD_VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
CLOCKS_MHZ = {"ref_clk": 25, "qspi_sck": 50}
RX_CLOCK_MHZ = 250

SPECIAL = re.compile(r"PCLK|GPLL|VREF")


class Pin:
    def __init__(self, name, bank, row, col, pio, function):
        self.name = name
        self.bank = bank
        self.row = row
        self.col = col
        self.pio = pio
        self.function = function


def load_package(path, package):
    with open(path) as handle:
        database = json.load(handle)
    if package not in database.get("packages", {}):
        sys.exit(f"pinplan: package {package} not in {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, site in database["packages"][package].items():
        meta = metadata.get((site["row"], site["col"], site["pio"]))
        if meta is None:
            sys.exit(f"pinplan: pin {name} has no PIO metadata in {path}")
        pins[name] = Pin(name, meta["bank"], site["row"], site["col"], site["pio"], meta.get("function", ""))
    return pins


def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+tracker_top\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"pinplan: no tracker_top header in {path}")
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for index in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def complement(pins, pin):
    partner = {"A": "B", "C": "D"}.get(pin.pio)
    for other in pins.values():
        if (other.row, other.col, other.pio) == (pin.row, pin.col, partner):
            return other
    return None


# ALLOCATION
def plan(pins):
    assignment = {}
    taken = set()

    def take(port, pin, standard, note):
        assignment[port] = (pin, standard, note)
        taken.add(pin.name)
        if standard == "LVDS":
            taken.add(complement(pins, pin).name)

    def clean_pair(pin):
        other = complement(pins, pin)
        return other is not None and not SPECIAL.search(pin.function) and not SPECIAL.search(other.function)

    def nearest(bank, pio, row, count):
        choices = [p for p in pins.values()
                   if p.bank == bank and p.pio == pio and p.name not in taken and clean_pair(p)]
        choices.sort(key=lambda p: (abs(p.row - row), p.row))
        return choices[:count]

    for link, bank in LINK_BANKS.items():
        clock = [p for p in pins.values() if p.function == f"PCLKT{bank}_0"]
        if len(clock) != 1:
            sys.exit(f"pinplan: bank {bank} has no single PCLKT{bank}_0 pin")
        clock = clock[0]
        take(f"rx_clk_p[{link}]", clock, "LVDS", "forwarded clock in")

        outputs = nearest(bank, "A", clock.row, 3)
        if len(outputs) < 3:
            sys.exit(f"pinplan: bank {bank} has fewer than three free A/B pairs")
        take(f"tx_lane_p[{2 * link}]", outputs[0], "LVDS", "lane 0 out")
        take(f"tx_lane_p[{2 * link + 1}]", outputs[1], "LVDS", "lane 1 out")
        take(f"tx_clk_p[{link}]", outputs[2], "LVDS", "forwarded clock out")

        inputs = nearest(bank, "C", clock.row, 5)
        inputs += nearest(bank, "A", clock.row, 5 - len(inputs))
        if len(inputs) < 5:
            sys.exit(f"pinplan: bank {bank} has fewer than five free input pairs")
        for lane, pin in enumerate(inputs):
            take(f"rx_lane_p[{5 * link + lane}]", pin, "LVDS", f"lane {lane} in")

    sram_order = (
        [f"sram_dq[{i}]" for i in range(18)] + ["sram_bw_n[0]", "sram_bw_n[1]"]
        + [f"sram_addr[{i}]" for i in range(10)]
        + ["sram_k", "sram_ce_n", "sram_we_n", "sram_adv_ld_n", "sram_oe_n", "sram_cen_n", "sram_zz"]
        + [f"sram_addr[{i}]" for i in range(10, 21)] + ["sram_bw_n[2]", "sram_bw_n[3]"]
        + [f"sram_dq[{i}]" for i in range(18, 36)]
    )
    # PLL input pins stay free for a board clock, which leaves exactly enough.
    sram_pins = sorted((p for p in pins.values() if p.bank in SRAM_BANKS and "GPLL" not in p.function),
                       key=lambda p: (p.col, p.pio))
    if len(sram_pins) < len(sram_order):
        sys.exit(f"pinplan: banks {SRAM_BANKS} have {len(sram_pins)} pins for {len(sram_order)} SRAM signals")
    for port, pin in zip(sram_order, sram_pins):
        take(port, pin, "LVCMOS25", pin.function or "")

    host_order = ["ref_clk", "reset_n", "qspi_sck", "qspi_cs_n",
                  "qspi_io[0]", "qspi_io[1]", "qspi_io[2]", "qspi_io[3]", "irq_n"]
    host_pins = sorted((p for p in pins.values() if p.bank == HOST_BANK), key=lambda p: (p.col, p.pio))
    if len(host_pins) < len(host_order):
        sys.exit(f"pinplan: bank {HOST_BANK} has too few pins")
    for port, pin in zip(host_order, host_pins):
        take(port, pin, "LVCMOS33", "")

    return assignment


# CHECKS
def check(pins, ports, assignment):
    errors = []
    for port in ports:
        if port not in assignment:
            errors.append(f"{port}: no pin")
    for port in assignment:
        if port not in ports:
            errors.append(f"{port}: not a port of tracker_top")

    users = {}
    for port, (pin, standard, _) in assignment.items():
        used = [pin]
        if standard == "LVDS":
            other = complement(pins, pin)
            if pin.pio not in "AC" or other is None:
                errors.append(f"{port}: {pin.name} is not the true pin of a pair")
            else:
                used.append(other)
        for each in used:
            users.setdefault(each.name, []).append(port)

        base = re.sub(r"\[\d+\]$", "", port)
        index = int(re.search(r"\[(\d+)\]$", port).group(1)) if port.endswith("]") else 0
        if base in ("rx_clk_p", "rx_lane_p", "tx_clk_p", "tx_lane_p"):
            link = index // {"rx_clk_p": 1, "tx_clk_p": 1, "rx_lane_p": 5, "tx_lane_p": 2}[base]
            wanted_bank = LINK_BANKS[link]
            if standard != "LVDS":
                errors.append(f"{port}: {standard}, not LVDS")
        elif base.startswith("sram_"):
            wanted_bank = SRAM_BANKS
        else:
            wanted_bank = HOST_BANK
        banks = wanted_bank if isinstance(wanted_bank, tuple) else (wanted_bank,)
        if pin.bank not in banks:
            errors.append(f"{port}: {pin.name} in bank {pin.bank}, planned {banks}")
        if STANDARD_VCCIO[standard] != BANK_VCCIO[pin.bank]:
            errors.append(f"{port}: {standard} in bank {pin.bank} at {BANK_VCCIO[pin.bank]} V")
        if base in ("tx_clk_p", "tx_lane_p") and pin.pio != "A":
            errors.append(f"{port}: output {pin.name} is PIO {pin.pio}, not on an A/B pair")
        if base == "rx_clk_p" and not pin.function.startswith("PCLKT"):
            errors.append(f"{port}: forwarded clock on {pin.name}, which is not a PCLKT pin")

    for name, owners in users.items():
        if len(owners) > 1:
            errors.append(f"pin {name} used by {', '.join(sorted(owners))}")
    return errors


# OUTPUT
def write_lpf(path, assignment, ports):
    groups = [("LINK 0", 0), ("LINK 1", 1), ("LINK 2", 2), ("LINK 3", 3)]
    lines = ["# Generated by flow/pinplan.py from the Trellis package database. Do not edit.", ""]
    lines.append("# CLOCKS")
    for port, mhz in CLOCKS_MHZ.items():
        lines.append(f'FREQUENCY PORT "{port}" {mhz} MHz;')
    for link in LINK_BANKS:
        lines.append(f'FREQUENCY PORT "rx_clk_p[{link}]" {RX_CLOCK_MHZ} MHz;')

    def emit(port):
        pin, standard, _ = assignment[port]
        lines.append(f'LOCATE COMP "{port}" SITE "{pin.name}";')
        if standard == "LVDS" and ports[port] == "input":
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={standard} DIFFRESISTOR=100;')
        else:
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={standard};')

    for title, link in groups:
        lines += ["", f"# {title} (BANK {LINK_BANKS[link]})"]
        for port in sorted((p for p in assignment if re.match(r"(rx|tx)_(clk|lane)_p\[", p)), key=port_key):
            if link_of(port) == link:
                emit(port)
    lines += ["", "# SRAM (BANKS 0 AND 1)"]
    for port in sorted((p for p in assignment if p.startswith("sram_")), key=port_key):
        emit(port)
    lines += ["", "# HOST AND BOARD (BANK 4)"]
    for port in sorted((p for p in assignment if not re.match(r"(rx|tx|sram)_", p)), key=port_key):
        emit(port)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def link_of(port):
    base, index = re.match(r"(\w+)\[(\d+)\]", port).groups()
    return int(index) // {"rx_clk_p": 1, "tx_clk_p": 1, "rx_lane_p": 5, "tx_lane_p": 2}[base]


def port_key(port):
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", port)
    return (match.group(1), int(match.group(2) or 0))


def write_rst(path, pins, assignment, ports):
    def row(*cells):
        return [str(c) for c in cells]

    table = [row("Port", "Pin", "Bank", "I/O standard", "Direction", "Pair or function")]
    order = sorted(assignment, key=lambda p: (assignment[p][0].bank not in (7, 6, 2, 3),
                                               link_of(p) if re.match(r"(rx|tx)_(clk|lane)_p\[", p) else 9,
                                               port_key(p)))
    for port in order:
        pin, standard, note = assignment[port]
        if standard == "LVDS":
            pair = f"{pin.name}/{complement(pins, pin).name}, {note}"
            if pin.function:
                pair += f" ({pin.function})"
        else:
            pair = note
        table.append(row(f"``{port}``", pin.name, pin.bank, standard, ports[port], pair))

    used = {}
    for pin, standard, _ in assignment.values():
        used[pin.bank] = used.get(pin.bank, 0) + (2 if standard == "LVDS" else 1)
    available = {}
    for pin in pins.values():
        available[pin.bank] = available.get(pin.bank, 0) + 1
    contents = {7: "link 0", 6: "link 1", 2: "link 2", 3: "link 3", 0: "SRAM", 1: "SRAM",
                4: "QSPI, reference clock, reset and interrupt"}
    banks = [row("Bank", "VCCIO", "Contents", "Pins used")]
    for bank in (7, 6, 2, 3, 0, 1, 4):
        banks.append(row(bank, f"{BANK_VCCIO[bank]} V", contents[bank], f"{used.get(bank, 0)} of {available[bank]}"))

    text = [
        ".. Generated by flow/pinplan.py from the Trellis package database. Do not edit.",
        "",
        "Pin and bank plan",
        "=================",
        "",
        f"The tracker is placed in an LFE5U-85F in the {PACKAGE} package. The four links use the left and",
        "right banks at 2.5 V, the SRAM uses the top banks 0 and 1 at 2.5 V, and the host port, the 25 MHz",
        "reference, the reset and the interrupt use bottom bank 4 at 3.3 V.",
        "",
        "Every link pair is declared by its true pin only, and the complement pin is given in the table.",
        "LVDS inputs use the on-chip 100 ohm differential termination, so the board needs no resistor.",
        "Outputs are on A/B pairs, which have the true LVDS drivers. Each forwarded clock enters on the",
        "PCLKT pin of its bank, which reaches the bank's ECLKSYNC directly. The data pairs are the",
        "nearest free pairs to the clock pin, C/D pairs first so that A/B pairs stay free for outputs.",
        "In the link banks, pairs that carry a PCLK, PLL input or VREF function are kept free. The SRAM",
        "takes every pin of banks 0 and 1 except the four PLL inputs, which stay free for a board clock.",
        "",
        "Banks",
        "-----",
        "",
    ]
    text += rst_table(banks)
    text += [
        "",
        "Edge clocks",
        "-----------",
        "",
        "Each side has CLKDIV0, which serves only ECLK0 of the side's banks, and CLKDIV1, which serves only",
        "ECLK1. The two receive links of a side therefore use different ECLK indices, and the transmit edge",
        "clock of the side takes the other index in each bank.",
        "",
    ]
    text += rst_table([
        row("Link", "Bank", "Receive ECLK", "Divider", "Transmit ECLK", "Transmit PLL"),
        row(0, 7, "ECLK0", "left CLKDIV0", "ECLK1", "LL"),
        row(1, 6, "ECLK1", "left CLKDIV1", "ECLK0", "LL"),
        row(2, 2, "ECLK0", "right CLKDIV0", "ECLK1", "LR"),
        row(3, 3, "ECLK1", "right CLKDIV1", "ECLK0", "LR"),
    ])
    text += ["", "Pins", "----", ""]
    text += rst_table(table)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def rst_table(rows):
    widths = [max(len(r[i]) for r in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    for r in rows[1:]:
        out.append("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description="Pin plan of tracker_top: LPF and pin table.")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--top", default="rtl/tracker_top.v")
    parser.add_argument("--lpf", default="constraints/tracker.lpf")
    parser.add_argument("--rst", default="doc/pins.rst")
    parser.add_argument("--force", action="append", default=[], metavar="PORT=PIN",
                        help="place a port on a given pin; the checks still apply")
    args = parser.parse_args()

    pins = load_package(args.iodb, PACKAGE)
    ports = read_ports(args.top)
    assignment = plan(pins)
    for item in args.force:
        port, _, name = item.partition("=")
        if port not in assignment or name not in pins:
            sys.exit(f"pinplan: bad --force {item}")
        _, standard, note = assignment[port]
        assignment[port] = (pins[name], standard, note)

    errors = check(pins, ports, assignment)
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        sys.exit(f"pinplan: {len(errors)} errors, nothing written")

    write_lpf(args.lpf, assignment, ports)
    write_rst(args.rst, pins, assignment, ports)
    print(f"pinplan: {len(assignment)} ports placed, {args.lpf} and {args.rst} written")


if __name__ == "__main__":
    main()
