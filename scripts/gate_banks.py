#!/usr/bin/env python3
# ----------------------------------------------------------------
# gate_banks.py : gated bank tables for the bank clock testbench
# ----------------------------------------------------------------
import argparse
import math
import re
import sys
from collections import defaultdict

from scan_chains import read_chains

INSTANCE = re.compile(r"^ +(sky130_fd_sc_hd__\w+) (\\\S+ |\S+) *\(([^;]*?)\);$", re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.M)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|clkdlybuf|dlymetal)\w*$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\w+$")
REGISTER = re.compile(r"sky130_fd_sc_hd__s?e?df\w+$")


def plain(name):
    return name.strip().lstrip("\\")


def reference(name):
    name = plain(name)
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def key(name):
    return plain(name).split("$")[0]


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[plain(net)] = (name, pin)
            else:
                loads[plain(net)].append((name, pin))
    if not cells:
        raise ValueError(f"{path}: no cell instances found")
    return cells, drivers, loads


# Walks back over buffers and inverters to the net that the design's
# logic drives, and gives the number of inversions on the way
def source(net, cells, drivers):
    inversions = 0
    net = plain(net)
    for _ in range(64):
        if net not in drivers:
            return net, inversions
        name, _pin = drivers[net]
        cell, pins = cells[name]
        if BUFFER.match(cell):
            net = plain(pins["A"])
        elif INVERTER.match(cell):
            net = plain(pins["A"])
            inversions += 1
        else:
            return net, inversions
    raise ValueError(f"no end to the buffer chain at {net}")


def read_places(path, names):
    places = {}
    units = 1000.0
    inside = False
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if fields[1] in wanted and "(" in fields:
                    start = fields.index("(")
                    places[wanted[fields[1]]] = (float(fields[start + 1]) / units, float(fields[start + 2]) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description="Gate copies, registers and chain positions of gated banks")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--chains", required=True, help="chain list (chain, clock, position, instance)")
    parser.add_argument("--def", dest="layout", help="routed DEF, for the copies' places")
    parser.add_argument("--bank", action="append", required=True, help="gate instance of a bank in the RTL")
    parser.add_argument("--include", required=True, help="testbench include to write")
    parser.add_argument("--names", required=True, help="list of the banks' instances to write")
    args = parser.parse_args()

    try:
        cells, drivers, loads = read_netlist(args.netlist)
        chains, clocks = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"gate_banks: {error}", file=sys.stderr)
        return 2

    faults = []

    # Chain positions by register name
    positions = {}
    for chain, members in chains.items():
        for position, instance in members.items():
            name = key(instance)
            if name in positions:
                faults.append(f"{name} is listed twice in the chains")
            positions[name] = (chain, position)

    # Copies, enable source and registers of each bank
    banks = []
    for bank in args.bank:
        copies = sorted((name for name in cells
                         if re.fullmatch(re.escape(bank) + r"\.u_cell(_copy\d+)?", name)),
                        key=lambda name: int(re.sub(r"\D", "", name.split("u_cell")[1]) or -1))
        if not copies:
            faults.append(f"{bank}: no gate in the netlist")
            continue
        enables = set()
        domains = set()
        members = []
        for copy in copies:
            cell, pins = cells[copy]
            if not cell.startswith("sky130_fd_sc_hd__sdlclkp"):
                faults.append(f"{copy} is a {cell}")
                continue
            net, inversions = source(pins["GATE"], cells, drivers)
            enables.add((net, inversions % 2))
            clock, inversions = source(pins["CLK"], cells, drivers)
            domains.add((clock, inversions % 2))
            registers = sorted(name for name, pin in loads[plain(pins["GCLK"])] if pin == "CLK")
            if not registers:
                faults.append(f"{copy} drives no register")
            for register in registers:
                if not REGISTER.match(cells[register][0]):
                    faults.append(f"{copy} drives {register}, a {cells[register][0]}")
                members.append((copy, register))
        if len(enables) != 1:
            faults.append(f"{bank}: copies take {len(enables)} enables: {sorted(enables)}")
            continue
        if len(domains) != 1 or list(domains)[0][1] != 0:
            faults.append(f"{bank}: copies are clocked from {sorted(domains)}")
            continue
        clock = list(domains)[0][0]
        domain = {"u_occ_tx.clk_out": 0, "u_occ_sys.clk_out": 1}.get(clock)
        if domain is None:
            faults.append(f"{bank}: clocked from {clock}, not from a clock controller")
            continue
        banks.append((bank, domain, list(enables)[0], copies, members))

    places = read_places(args.layout, [copy for bank in banks for copy in bank[3]]) if args.layout else {}

    # Include
    copy_count = sum(len(bank[3]) for bank in banks)
    register_count = sum(len(bank[4]) for bank in banks)
    with open(args.include, "w") as out:
        out.write(f"// Generated by scripts/gate_banks.py from {args.netlist} and {args.chains}\n")
        out.write(f"localparam int BANKS     = {len(banks)};\n")
        out.write(f"localparam int COPIES    = {copy_count};\n")
        out.write(f"localparam int REGISTERS = {register_count};\n\n")

        out.write("task automatic describe_banks();\n")
        copy_index = 0
        register_index = 0
        for index, (bank, domain, _enable, copies, members) in enumerate(banks):
            out.write(f'  bank_name[{index}] = "{bank}";\n')
            out.write(f"  bank_domain[{index}] = {domain};\n")
            numbers = {}
            for copy in copies:
                numbers[copy] = copy_index
                x, y = places.get(copy, (-1.0, -1.0))
                out.write(f'  copy_name[{copy_index}] = "{copy}"; copy_bank[{copy_index}] = {index}; '
                          f"copy_x[{copy_index}] = {x:.2f}; copy_y[{copy_index}] = {y:.2f};\n")
                copy_index += 1
            for copy, register in members:
                match = re.fullmatch(r"(.*)\[(\d+)\]", key(register))
                base, bit = (match.group(1), int(match.group(2))) if match else (key(register), -1)
                out.write(f'  register_name[{register_index}] = "{base}"; register_bit[{register_index}] = {bit}; '
                          f"register_copy[{register_index}] = {numbers[copy]};\n")
                register_index += 1
        out.write("endtask\n\n")

        out.write("task automatic describe_chains();\n")
        for name, (chain, position) in sorted(positions.items()):
            out.write(f'  flop_chain["{name}"] = {chain}; flop_position["{name}"] = {position};\n')
        for chain in sorted(chains):
            out.write(f"  chain_length[{chain}] = {len(chains[chain])};\n")
        out.write("endtask\n\n")

        # Enable as the design's logic drives it, ahead of the buffers that
        # fan it out to the copies
        out.write("function automatic logic bank_enable(int bank);\n  case (bank)\n")
        for index, (_bank, _domain, (net, inversions), _copies, _members) in enumerate(banks):
            invert = "!" if inversions % 2 else ""
            out.write(f"    {index}: return {invert}dut.{reference(net)};\n")
        out.write("    default: return 1'bx;\n  endcase\nendfunction\n\n")

        out.write("function automatic logic register_value(int register);\n  case (register)\n")
        register_index = 0
        for _bank, _domain, _enable, _copies, members in banks:
            for _copy, register in members:
                out.write(f"    {register_index}: return dut.{reference(register)}.Q;\n")
                register_index += 1
        out.write("    default: return 1'bx;\n  endcase\nendfunction\n\n")

        copy_index = 0
        for _bank, _domain, _enable, copies, _members in banks:
            for copy in copies:
                out.write(f"always @(dut.{reference(copy)}.CLK) copy_clock({copy_index}, dut.{reference(copy)}.CLK);\n")
                copy_index += 1
        register_index = 0
        for _bank, _domain, _enable, _copies, members in banks:
            for _copy, register in members:
                out.write(f"always @(dut.{reference(register)}.CLK) "
                          f"register_clock({register_index}, dut.{reference(register)}.CLK);\n")
                register_index += 1

    # Instances for the timing check filter, and a summary
    with open(args.names, "w") as out:
        for _bank, _domain, _enable, copies, members in banks:
            for copy in copies:
                out.write(copy + "\n")
            for _copy, register in members:
                out.write(register + "\n")

    for bank, domain, (net, inversions), copies, members in banks:
        spread = 0.0
        located = [places[copy] for copy in copies if copy in places]
        for first in located:
            for second in located:
                spread = max(spread, math.dist(first, second))
        unloaded = [register for _copy, register in members if key(register) not in positions]
        if unloaded:
            faults.append(f"{bank}: {len(unloaded)} registers outside the chains, such as {unloaded[0]}")
        print(f"{bank:45s} {('clk_tx', 'clk_sys')[domain]:7s} copies {len(copies):3d}  registers {len(members):3d}  "
              f"enable {'!' if inversions % 2 else ''}{net}  spread {spread:7.1f} um")
    for fault in faults:
        print(f"gate_banks: {fault}", file=sys.stderr)
    return 1 if faults or not banks else 0


if __name__ == "__main__":
    sys.exit(main())
