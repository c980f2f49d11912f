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
MACRO = re.compile(r"^ +(sky130_sram_\w+) (\\\S+ |\S+) *\(([^;]*?)\);$", re.M)
MACRO_CLOCK_PINS = {"clk0", "clk1"}

# Nets that reach an SRAM clock pin, which an open copy may drive
MACRO_CLOCK_NETS = set()
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.M)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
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
    for match in MACRO.finditer(text):
        for pin, net in PIN.findall(match.group(3)):
            if pin in MACRO_CLOCK_PINS:
                MACRO_CLOCK_NETS.add(plain(net))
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


CLOCK_SOURCES = {"u_occ_tx.clk_out": 0, "u_occ_sys.clk_out": 1}
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")


# Value of a net tied to a constant through buffers and inverters, or
# None for a net that logic drives
def constant(net, cells, drivers):
    net, inversions = source(net, cells, drivers)
    value = None
    if net in ("1'b1", "1'b0"):
        value = int(net[-1])
    elif net in drivers and TIE.match(cells[drivers[net][0]][0]):
        value = 1 if drivers[net][1] == "HI" else 0
    return None if value is None else value ^ (inversions % 2)


# Registers behind a gated clock net, through any buffers below the gate.
# An inverter there would clock them on the other edge, which is a fault.
def clocked_registers(net, cells, loads, faults, owner):
    registers = []
    pending = [(plain(net), 0)]
    while pending:
        net, inversions = pending.pop()
        for name, pin in loads[net]:
            cell, pins = cells[name]
            if REGISTER.match(cell) and pin == "CLK":
                if inversions % 2:
                    faults.append(f"{owner} clocks {name} through an odd number of inverters")
                registers.append(name)
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = "Y" if INVERTER.match(cell) else "X"
                pending.append((plain(pins[output]), inversions + (1 if INVERTER.match(cell) else 0)))
            else:
                faults.append(f"{owner} drives pin {pin} of {name}, a {cell}")
    return sorted(registers)


def copy_number(name):
    match = re.search(r"_copy(\d+)$", name)
    return int(match.group(1)) if match else -1


# Every latch-based gate cell clocked from a clock controller output,
# grouped by the gate instance of the RTL that its copies share. A group
# whose every copy has its enable tied high is an always-enabled gate,
# kept apart from the banks. Gates clocked from anywhere else (the
# controllers' own) are left out.
def find_gates(cells, drivers, loads):
    faults = []
    groups = defaultdict(list)
    for name, (cell, pins) in cells.items():
        if not cell.startswith("sky130_fd_sc_hd__sdlclkp"):
            continue
        clock, inversions = source(pins["CLK"], cells, drivers)
        if clock not in CLOCK_SOURCES:
            continue
        if inversions % 2:
            faults.append(f"{name} is clocked from {clock} through an odd number of inverters")
        group = re.sub(r"\.u_cell$", "", re.sub(r"_copy\d+$", "", name))
        groups[group].append((name, CLOCK_SOURCES[clock]))

    banks = []
    always = []
    for group, members in sorted(groups.items()):
        copies = sorted((copy for copy, _domain in members), key=copy_number)
        domains = {domain for _copy, domain in members}
        if len(domains) != 1:
            faults.append(f"{group}: copies in both domains")
            continue
        ties = {copy: constant(cells[copy][1]["GATE"], cells, drivers) for copy in copies}
        enables = {copy: source(cells[copy][1]["GATE"], cells, drivers) for copy in copies}
        registers = []
        for copy in copies:
            for register in clocked_registers(cells[copy][1]["GCLK"], cells, loads, faults, copy):
                registers.append((copy, register))
            drives_macro = plain(cells[copy][1]["GCLK"]) in MACRO_CLOCK_NETS
            if not any(copy == owner for owner, _register in registers) and not (drives_macro and ties[copy] == 1):
                faults.append(f"{copy} clocks no register")
        entry = {"name": group, "domain": domains.pop(), "copies": copies, "registers": registers,
                 "enables": {copy: (net, inversions % 2) for copy, (net, inversions) in enables.items()}}
        if all(value == 1 for value in ties.values()):
            always.append(entry)
        elif any(value is not None for value in ties.values()):
            faults.append(f"{group}: enables tied to {sorted(set(ties.values()), key=str)} on its copies")
        else:
            banks.append(entry)
    return banks, always, faults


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


CHOSEN_PORTS = ("axi_arready", "axi_rvalid", "sts_ready", "tx_ready")


def read_states(path):
    """Capture states of scripts/capture_states.py: the banks that none
    opens, and for each state its port levels, enables and set flops"""
    closed = []
    states = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "closed" and len(fields) == 2:
                closed.append(fields[1])
            elif fields[0] == "state" and len(fields) == 2 and int(fields[1]) == len(states) + 1:
                states.append({"ports": {}, "enables": {}, "flops": []})
            elif states and fields[0] == "port" and len(fields) == 3 and fields[1] in CHOSEN_PORTS:
                states[-1]["ports"][fields[1]] = int(fields[2])
            elif states and fields[0] == "enable" and len(fields) == 3 and fields[2] in ("0", "1", "x"):
                states[-1]["enables"][fields[1]] = fields[2]
            elif states and fields[0] == "set" and len(fields) == 2:
                states[-1]["flops"].append(fields[1])
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not states:
        raise ValueError(f"{path}: no states")
    return closed, states


def main():
    parser = argparse.ArgumentParser(description="Gate copies, registers and chain positions of gated banks")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--chains", required=True, help="chain list (chain, clock, position, instance)")
    parser.add_argument("--def", dest="layout", help="routed DEF, for the copies' places")
    parser.add_argument("--include", required=True, help="testbench include to write")
    parser.add_argument("--names", required=True, help="list of the banks' instances to write")
    parser.add_argument("--states", required=True, help="capture states of scripts/capture_states.py")
    parser.add_argument("--watched", required=True, help="list of the watched copy of each gate to write")
    args = parser.parse_args()

    try:
        cells, drivers, loads = read_netlist(args.netlist)
        chains, clocks = read_chains(args.chains)
        closed, states = read_states(args.states)
    except (OSError, ValueError) as error:
        print(f"gate_banks: {error}", file=sys.stderr)
        return 2

    # Chain positions by register name
    faults = []
    positions = {}
    for chain, members in chains.items():
        for position, instance in members.items():
            name = key(instance)
            if name in positions:
                faults.append(f"{name} is listed twice in the chains")
            positions[name] = (chain, position)

    banks, always, found = find_gates(cells, drivers, loads)
    faults += found
    groups = banks + always
    for group in always:
        group["always"] = True
    for group in banks:
        group["always"] = False
    places = read_places(args.layout, [copy for group in groups for copy in group["copies"]]) if args.layout else {}

    # The testbench watches one copy of each gate, the one with the most
    # registers, since every watched clock pin slows the whole simulation.
    # Every copy is still listed for the timing check filter.
    for group in groups:
        counts = {copy: 0 for copy in group["copies"]}
        for copy, _register in group["registers"]:
            counts[copy] += 1
        group["all_copies"] = group["copies"]
        group["all_registers"] = group["registers"]
        watched = max(group["copies"], key=lambda copy: (counts[copy], -group["copies"].index(copy)))
        group["copies"] = [watched]
        group["registers"] = [(copy, register) for copy, register in group["registers"] if copy == watched]

    # Include
    copy_count = sum(len(group["copies"]) for group in groups)
    register_count = sum(len(group["registers"]) for group in groups)
    with open(args.include, "w") as out:
        out.write(f"// Generated by scripts/gate_banks.py from {args.netlist} and {args.chains}\n")
        out.write(f"localparam int BANKS     = {len(groups)};\n")
        out.write(f"localparam int COPIES    = {copy_count};\n")
        out.write(f"localparam int REGISTERS = {register_count};\n\n")

        out.write("task automatic describe_banks();\n")
        copy_index = 0
        register_index = 0
        for index, group in enumerate(groups):
            out.write(f'  bank_name[{index}] = "{group["name"]}"; bank_domain[{index}] = {group["domain"]}; '
                      f'bank_always[{index}] = {int(group["always"])};\n')
            numbers = {}
            for copy in group["copies"]:
                numbers[copy] = copy_index
                out.write(f'  copy_name[{copy_index}] = "{copy}"; copy_bank[{copy_index}] = {index};\n')
                copy_index += 1
            for copy, register in group["registers"]:
                match = re.fullmatch(r"(.*)\[(\d+)\]", key(register))
                base, bit = (match.group(1), int(match.group(2))) if match else (key(register), -1)
                out.write(f'  register_name[{register_index}] = "{base}"; register_bit[{register_index}] = {bit}; '
                          f"register_copy[{register_index}] = {numbers[copy]};\n")
                register_index += 1
        out.write("endtask\n\n")

        # Capture states: handshake inputs, the enable of each gate at the
        # first pulse as the state gives it, and the flops set to 1
        names = [group["name"] for group in groups]
        out.write(f"localparam int STATES = {len(states)};\n\n")
        out.write("task automatic describe_states();\n")
        for number, state in enumerate(states, 1):
            unknown = sorted(set(names) - set(state["enables"]) - {group["name"] for group in always})
            stale = sorted(set(state["enables"]) - set(names))
            if unknown or stale:
                faults.append(f"state {number} does not match the netlist's banks: "
                              f"{(unknown + stale)[0]} and {len(unknown + stale) - 1} more")
            ports = "".join(str(state["ports"].get(port, 0)) for port in CHOSEN_PORTS)
            predicted = "".join("1" if group["always"] else state["enables"].get(group["name"], "x")
                                for group in groups)
            out.write(f"  state_ports[{number}] = 4'b{ports};\n")
            out.write(f'  state_predicted[{number}] = "{predicted}";\n')
        out.write("endtask\n\n")
        out.write("task automatic set_state_flops(int number);\n  case (number)\n")
        for number, state in enumerate(states, 1):
            out.write(f"    {number}: begin\n")
            for flop in state["flops"]:
                if flop not in positions:
                    faults.append(f"state {number} sets {flop}, which is in no chain")
                out.write(f'      state_bits["{flop}"] = 1\'b1;\n')
            out.write("    end\n")
        out.write("    default: ;\n  endcase\nendtask\n\n")

        out.write("task automatic describe_chains();\n")
        for name, (chain, position) in sorted(positions.items()):
            out.write(f'  flop_chain["{name}"] = {chain}; flop_position["{name}"] = {position};\n')
        for chain in sorted(chains):
            out.write(f"  chain_length[{chain}] = {len(chains[chain])};\n")
        out.write("endtask\n\n")

        # Enable of each copy as the design's logic drives it, ahead of the
        # buffers that fan it out to the copies' GATE pins
        out.write("function automatic logic copy_enable(int copy);\n  case (copy)\n")
        copy_index = 0
        for group in groups:
            for copy in group["copies"]:
                if group["always"]:
                    out.write(f"    {copy_index}: return 1'b1;\n")
                else:
                    net, inversion = group["enables"][copy]
                    out.write(f"    {copy_index}: return {'!' if inversion else ''}dut.{reference(net)};\n")
                copy_index += 1
        out.write("    default: return 1'bx;\n  endcase\nendfunction\n\n")

        out.write("function automatic logic register_value(int register);\n  case (register)\n")
        register_index = 0
        for group in groups:
            for _copy, register in group["registers"]:
                out.write(f"    {register_index}: return dut.{reference(register)}.Q;\n")
                register_index += 1
        out.write("    default: return 1'bx;\n  endcase\nendfunction\n\n")

        copy_index = 0
        for group in groups:
            for copy in group["copies"]:
                out.write(f"always @(dut.{reference(copy)}.CLK) if (watching) "
                          f"copy_clock({copy_index}, dut.{reference(copy)}.CLK);\n")
                copy_index += 1
        register_index = 0
        for group in groups:
            for _copy, register in group["registers"]:
                out.write(f"always @(dut.{reference(register)}.CLK) if (watching) "
                          f"register_clock({register_index}, dut.{reference(register)}.CLK);\n")
                register_index += 1

    # Instances for the timing check filter, the watched copies, and a
    # summary
    with open(args.names, "w") as out:
        for group in groups:
            for copy in group["all_copies"]:
                out.write(copy + "\n")
            for _copy, register in group["all_registers"]:
                out.write(register + "\n")
    with open(args.watched, "w") as out:
        for group in groups:
            registers = [key(register) for _copy, register in group["registers"]]
            out.write(f"{group['name']} {group['copies'][0]} {' '.join(registers)}\n")

    for group in groups:
        spread = 0.0
        located = [places[copy] for copy in group["all_copies"] if copy in places]
        for first in located:
            for second in located:
                spread = max(spread, math.dist(first, second))
        unloaded = [register for _copy, register in group["all_registers"] if key(register) not in positions]
        if unloaded:
            faults.append(f"{group['name']}: {len(unloaded)} registers outside the chains, such as {unloaded[0]}")
        if group["always"]:
            enable = "tied high"
        else:
            nets = sorted({f"{'!' if inversion else ''}{net}" for net, inversion in group["enables"].values()})
            enable = " ".join(nets)
        print(f"{'always ' if group['always'] else 'bank   '} {group['name']:45s} "
              f"{('clk_tx', 'clk_sys')[group['domain']]:7s} copies {len(group['all_copies']):3d}  "
              f"registers {len(group['all_registers']):4d}  watched {group['copies'][0].split('.')[-1]} with "
              f"{len(group['registers']):3d}  enable {enable}  spread {spread:7.1f} um")
    print(f"{len(banks)} banks and {len(always)} always-enabled gates, "
          f"{sum(len(group['all_copies']) for group in groups)} gate copies, "
          f"{sum(len(group['all_registers']) for group in groups)} registers; "
          f"{copy_count} copies and their {register_count} registers watched")
    for fault in faults:
        print(f"gate_banks: {fault}", file=sys.stderr)
    for name in closed:
        print(f"open in no capture state: {name}")
    return 1 if faults or not banks else 0


if __name__ == "__main__":
    sys.exit(main())
