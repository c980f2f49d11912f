#!/usr/bin/env python3
# ----------------------------------------------------------------
# clock_gate_domains.py : clock domain of every clock gate cell
# ----------------------------------------------------------------
import argparse
import re
import sys

from gate_banks import CLOCK_SOURCES, read_netlist, source

GATE_CELL = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlxtn)_\d+$")
CLOCK_PIN = {"sdlclkp": "CLK", "dlxtn": "GATE_N"}
DOMAINS = ("clk_tx", "clk_sys")
CONTROLLERS = {"u_occ_tx.": 0, "u_occ_sys.": 1}


# A controller's own cells belong to the domain of the tree it drives,
# whichever clock latches them. Every other gate is clocked from one
# controller output through the tree's buffers.
def domain_of(name, cell, pins, cells, drivers):
    for prefix, domain in CONTROLLERS.items():
        if name.startswith(prefix):
            return domain
    kind = GATE_CELL.match(cell).group(1)
    clock, _inversions = source(pins[CLOCK_PIN[kind]], cells, drivers)
    return CLOCK_SOURCES.get(clock)


def main():
    parser = argparse.ArgumentParser(description="Clock domain of every clock gate and gate latch")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells, drivers, _loads = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"clock_gate_domains: {error}", file=sys.stderr)
        return 2

    rows = []
    unknown = []
    for name, (cell, pins) in sorted(cells.items()):
        if not GATE_CELL.match(cell):
            continue
        domain = domain_of(name, cell, pins, cells, drivers)
        if domain is None:
            unknown.append(name)
        else:
            rows.append(f"{name}\t{DOMAINS[domain]}\n")
    if unknown:
        for name in unknown[:20]:
            print(f"clock_gate_domains: {name} is clocked from neither controller", file=sys.stderr)
        return 1
    if not rows:
        print(f"clock_gate_domains: no clock gate cells in {args.netlist}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.writelines(rows)
    counts = {domain: sum(row.endswith(f"\t{domain}\n") for row in rows) for domain in DOMAINS}
    print(f"{len(rows)} clock gate cells: {counts['clk_tx']} clk_tx, {counts['clk_sys']} clk_sys")
    return 0


if __name__ == "__main__":
    sys.exit(main())
