#!/usr/bin/env python3
import argparse
import json
import re
import sys

LINK_BANKS = {0: 7, 1: 6, 2: 2, 3: 3}
SIDE_X = {0: 0, 1: 0, 2: 126, 3: 126}
PLL_SITES = {"u_clock_reset.u_left_pll": ("EHXPLL_LL", "EHXPLL_UL"),
             "u_clock_reset.u_right_pll": ("EHXPLL_LR", "EHXPLL_UR"),
             "u_clock_reset.u_core_pll": ("EHXPLL_LL", "EHXPLL_UL", "EHXPLL_LR", "EHXPLL_UR")}
PROMOTED = re.compile(r"Promoted '([^']+)\.(?:rx_eclk|eclk)' to bank (\d+) ECLK(\d)")
GEARING = re.compile(r"u_eclk(\d)_(rx|tx)(\d)$")


def main():
    parser = argparse.ArgumentParser(description="Check the edge clock, divider and PLL placement of tracker_top.")
    parser.add_argument("netlist", help="JSON written by nextpnr after packing or routing")
    parser.add_argument("log", help="nextpnr log of the same run")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        with open(args.log) as handle:
            log = handle.read()
    except (OSError, ValueError) as error:
        sys.exit(f"clock_check: {error}")

    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    bel = {name: cell["attributes"].get("NEXTPNR_BEL", cell["attributes"].get("BEL", ""))
           for name, cell in cells.items()}
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)

    def driver(name, port):
        bits = cells[name]["connections"].get(port, [])
        return drivers.get(bits[0]) if bits else None

    errors = []
    promoted = {}
    for instance, bank, index in PROMOTED.findall(log):
        promoted[instance] = (int(bank), int(index))

    rows = []
    seen_dividers = {}
    for instance, (bank, index) in sorted(promoted.items()):
        match = GEARING.search(instance)
        if match is None:
            errors.append(f"edge clock of {instance}, which is not a link gearing instance")
            continue
        wanted, direction, link = int(match.group(1)), match.group(2), int(match.group(3))
        if bank != LINK_BANKS[link]:
            errors.append(f"{instance} is in bank {bank}, planned {LINK_BANKS[link]}")
        if index != wanted:
            errors.append(f"{instance} took ECLK{index}, its name asks for ECLK{wanted}")

        sync = f"{instance}.u_eclk_sync"
        if not bel.get(sync, "").endswith(f"ECLKSYNC{index}_BK{bank}"):
            errors.append(f"{sync} is on '{bel.get(sync)}', not ECLKSYNC{index}_BK{bank}")

        if direction == "rx":
            divider = f"{instance}.u_clock_divider"
            site = f"X{SIDE_X[link]}/Y46/CLKDIV{index}"
            if bel.get(divider) != site:
                errors.append(f"{divider} is on '{bel.get(divider)}', not {site}")
            if site in seen_dividers:
                errors.append(f"{divider} and {seen_dividers[site]} share {site}")
            seen_dividers[site] = divider
            source = "forwarded clock pin"
        else:
            pll = "u_clock_reset.u_left_pll" if link < 2 else "u_clock_reset.u_right_pll"
            if driver(sync, "ECLKI") != (pll, "CLKOP"):
                errors.append(f"{sync}.ECLKI is driven by {driver(sync, 'ECLKI')}, not {pll}.CLKOP")
            source = f"{bel.get(pll, '?').split('/')[-1]} CLKOP"
        rows.append((link, direction, bank, f"ECLK{index}", bel.get(sync, "").split("/")[-1],
                     bel.get(f"{instance}.u_clock_divider", "-") if direction == "rx" else "-", source))

    expected = {f"u_eclk{i}_{d}{k}" for k in LINK_BANKS for d, i in
                (("rx", k % 2), ("tx", 1 - k % 2))}
    for missing in sorted(expected - set(promoted)):
        errors.append(f"no edge clock promoted for {missing}")

    plls = {}
    for name, sites in PLL_SITES.items():
        site = bel.get(name, "").split("/")[-1]
        if site not in sites:
            errors.append(f"{name} is on '{site}', allowed {sites}")
        plls[name] = site
    if len(set(plls.values())) != len(plls):
        errors.append(f"PLLs share a site: {plls}")

    print(f"{'link':4} {'dir':3} {'bank':4} {'eclk':5} {'ECLKSYNCB':15} {'CLKDIVF':18} source")
    for row in sorted(rows):
        print(f"{row[0]:<4} {row[1]:3} {row[2]:<4} {row[3]:5} {row[4]:15} {row[5]:18} {row[6]}")
    for name, site in plls.items():
        print(f"{name}: {site}")

    if errors:
        for error in errors:
            print(f"clock_check: {error}", file=sys.stderr)
        sys.exit(f"clock_check: {len(errors)} errors")
    print("clock_check: edge clocks, dividers and PLLs as planned")


if __name__ == "__main__":
    main()
