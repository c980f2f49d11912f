#!/usr/bin/env python3
# ----------------------------------------------------------------
# handoff_sdc.py : self-contained mode constraints for integration
# ----------------------------------------------------------------
"""Join one mode's resolved constraints of every corner into one SDC.

Each input is the constraint set as the timer held it on the routed
block at one corner, with the port budgets still counted from a
reference register, and the early and late clock arrival at that
register. The output gives each budget as a number and the arrival of
the corner named by txe_corner, so that it needs nothing of the project
and no register inside the block.
"""

import argparse
import re
import sys
from collections import OrderedDict

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

# Reasons given with each mode's case analysis and disabled arcs
MODE_REASONS = {
    "func": [
        "Mission mode holds every test pin low, and both clock controllers",
        "pass their functional clock.",
    ],
    "shift": [
        "Shift runs in test mode with scan_en timed on scan_clk. Both clock",
        "controllers pass scan_clk. Their functional gates stay closed, and",
        "the case value 0 on u_occ_*.u_func_nand.u_cell/B below stops clk_tx",
        "and clk_sys at those NAND cells. A chip-level mode that drops this",
        "case value puts two clocks on every register.",
    ],
    "capture": [
        "Capture runs in test mode with shift off and the scan inputs held.",
        "Both clock controllers pass their capture pulses. Their scan gates",
        "stay closed, and the case value 0 on u_occ_*.u_scan_nand.u_cell/B",
        "below stops scan_clk at those NAND cells. A chip-level mode that",
        "drops this case value puts two clocks on every register.",
    ],
}

DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^}]+)\}\] (.*?)"
    r"(?:-reference_pin \[get_pins \{([^}]+)\}\] )?\[get_ports \{([^}]+)\}\]$"
)


class Failure(Exception):
    pass


def commands(path):
    """The SDC's commands, each with its continuation lines joined."""
    joined = []
    current = ""
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                current += line[:-1].rstrip() + " "
                continue
            current += line.strip() if current else line
            if current.strip() and not current.startswith("#"):
                joined.append(re.sub(r"\s+", " ", current.strip()))
            current = ""
    if current:
        raise Failure(f"{path}: ends inside a continued line")
    return joined


def tidy(text):
    """Numbers as written by the timer, without float noise or trailing zeros."""

    def number(match):
        value = round(float(match.group(0)), 5)
        return f"{value:.5f}".rstrip("0").rstrip(".") if value != int(value) else f"{int(value)}"

    return re.sub(r"(?<![\w.\[])-?\d+\.\d{6}(?![\w.])", number, text)


def read_arrivals(path, corner):
    arrivals = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Failure(f"{path}: cannot read line {line.strip()!r}")
            clock, pin, early, late = fields
            arrivals[(clock, pin)] = (float(early), float(late))
    if not arrivals:
        raise Failure(f"{path}: no reference arrival for {corner}")
    return arrivals


def split_delay(command, path):
    """(kind, value, clock, flags, reference, port) of one port delay."""
    match = DELAY.match(command)
    if not match:
        raise Failure(f"{path}: cannot read port delay {command[:120]!r}")
    kind, value, clock, flags, reference, port = match.groups()
    flags = flags.split()
    unknown = [flag for flag in flags if flag not in ("-min", "-max", "-rise", "-fall", "-add_delay")]
    if unknown:
        raise Failure(f"{path}: port delay with {' '.join(unknown)}: {command[:120]!r}")
    return kind, float(value), clock, flags, reference, port


def read_corner(sdc_path, arrival_path, corner):
    """Port delays, their clocks' arrivals and every other command of one corner."""
    arrivals = read_arrivals(arrival_path, corner)
    delays = []
    others = []
    clock_pins = {}
    for command in commands(sdc_path):
        if command.startswith(("set_input_delay ", "set_output_delay ")):
            kind, value, clock, flags, reference, port = split_delay(command, sdc_path)
            sides = [flag for flag in flags if flag in ("-min", "-max")] or ["-min", "-max"]
            rest = [flag for flag in flags if flag not in ("-min", "-max", "-add_delay")]
            for side in sides:
                delays.append((kind, port, clock, side, tuple(rest), value, reference is not None))
            if reference is not None:
                if (clock, reference) not in arrivals:
                    raise Failure(f"{arrival_path}: no arrival of {clock} at {reference}")
                if clock_pins.setdefault(clock, reference) != reference:
                    raise Failure(f"{sdc_path}: {clock} budgets count from two registers, "
                                  f"{clock_pins[clock]} and {reference}")
        else:
            others.append(tidy(command))
    clock_arrivals = {clock: arrivals[(clock, pin)] for clock, pin in clock_pins.items()}
    return delays, others, clock_arrivals


def port_order(name):
    """Bus name, then bit as a number."""
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def wrap_names(names, indent, width=96):
    """Names inside braces, wrapped onto continuation lines."""
    lines = []
    line = ""
    for name in names:
        if line and len(indent) + len(line) + len(name) + 1 > width:
            lines.append(line)
            line = name
        else:
            line = f"{line} {name}" if line else name
    lines.append(line)
    if len(lines) == 1:
        return "{" + lines[0] + "}"
    return "{\n" + "\n".join(indent + "  " + text for text in lines) + "\n" + indent + "}"


def port_delay_lines(delays):
    """Port budgets grouped by command, clock, side and value."""
    groups = OrderedDict()
    for kind, port, clock, side, rest, value, referenced in delays:
        groups.setdefault((kind, clock, side, rest, value, referenced), []).append(port)
    for ports in groups.values():
        ports.sort(key=port_order)
    lines = []
    for (kind, clock, side, rest, value, referenced), ports in groups.items():
        budget = tidy(f"{value:.6f}")
        edge = "late" if side == "-max" else "early"
        if referenced and kind == "set_input_delay":
            amount = f"[expr {{{budget} + $txe_arrival({clock},{edge})}}]"
        elif referenced:
            amount = f"[expr {{{budget} - $txe_arrival({clock},{edge})}}]"
        else:
            amount = budget
        options = " ".join([f"-clock [get_clocks {{{clock}}}]", side, *rest, "-add_delay"])
        lines.append(f"{kind} {amount} {options} [get_ports {wrap_names(ports, '')}]")
    return lines


def grouped(others, command):
    """Commands that differ only in their port list, joined into one."""
    pattern = re.compile(rf"^{command} (.*)\[get_ports \{{([^}}]+)\}}\]$")
    groups = OrderedDict()
    for line in others:
        match = pattern.match(line)
        if match:
            groups.setdefault(match.group(1), []).append(match.group(2))
    for ports in groups.values():
        ports.sort(key=port_order)
    return [f"{command} {options}[get_ports {wrap_names(ports, '  ')}]" for options, ports in groups.items()]


def split_lists(line):
    """A command with an object list as write_sdc gives it, one object per line."""
    pieces = re.split(r" (?=\[get_(?:cells|pins|ports|clocks|nets) )", line)
    if len(pieces) < 3:
        return line
    return " \\\n    ".join(pieces)


def compose(mode, corner_data):
    reference = corner_data[CORNERS[0]]
    for corner in CORNERS[1:]:
        delays, others, _ = corner_data[corner]
        if others != reference[1]:
            changed = next(line for line in others if line not in reference[1]) if any(
                line not in reference[1] for line in others) else "an order or count"
            raise Failure(f"{mode}: constraints of {corner} differ from {CORNERS[0]} in {changed[:160]!r}")
        if [entry[:6] for entry in delays] != [entry[:6] for entry in reference[0]]:
            raise Failure(f"{mode}: port budgets of {corner} differ from {CORNERS[0]}")

    delays, others, _ = reference
    handled = ("current_design", "set_load", "set_driving_cell", "set_case_analysis", "create_clock",
               "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate", "set_max_transition",
               "set_disable_timing", "set_max_delay", "set_false_path")

    def pick(*names):
        return [line for line in others if line.split()[0] in names]

    clocks = sorted({clock for data in corner_data.values() for clock in data[2]})
    out = []
    add = out.append
    rule = "# " + "-" * 64
    title = "# " + "=" * 64

    def section(name):
        out.extend(["", title, f"# {name}", title, ""])

    add(rule)
    add(f"# txe_{mode}.sdc : {mode} mode constraints of the txe block")
    add("#")
    add("# Generated by make handoff: scripts/handoff_sdc.py joins the sets")
    add("# that flow/handoff_constraints.tcl resolved on the routed database,")
    add("# one session per corner. Do not edit.")
    add(rule)
    add("")
    add("current_design txe")

    section("Corner")
    add("# Port budgets count from the mean clock arrival at the block's port")
    add("# registers, which differs by corner, so set txe_corner before reading")
    add("# this file.")
    add(f"if {{![info exists ::txe_corner] || $::txe_corner ni {{{' '.join(CORNERS)}}}}} {{")
    add(f"  error \"txe_{mode}.sdc: set txe_corner to one of {' '.join(CORNERS)}\"")
    add("}")
    add("")
    add("# corner        clock      early (ns)  late (ns)")
    add("set txe_arrivals {")
    for corner in CORNERS:
        for clock in clocks:
            if clock not in corner_data[corner][2]:
                raise Failure(f"{mode}: no arrival of {clock} at {corner}")
            early, late = corner_data[corner][2][clock]
            add(f"  {corner:<14}{clock:<11}{early:<12.6f}{late:.6f}")
    add("}")
    add("")
    add("# The lookup runs in a scope of its own, so that the reading session's")
    add("# own variables stay as they are.")
    add("array unset txe_arrival")
    add("apply {{} {")
    add("  foreach {corner clock early late} $::txe_arrivals {")
    add("    if {$corner eq $::txe_corner} {")
    add("      set ::txe_arrival($clock,early) $early")
    add("      set ::txe_arrival($clock,late)  $late")
    add("    }")
    add("  }")
    add("}}")

    section("Clocks")
    add("set_operating_conditions -analysis_type on_chip_variation")
    for line in pick("create_clock", "set_clock_uncertainty", "set_propagated_clock"):
        add(line)

    section("Mode")
    add("# " + "\n# ".join(MODE_REASONS[mode]))
    for line in grouped(others, "set_case_analysis"):
        add(line)
    for line in pick("set_case_analysis"):
        if "[get_ports " not in line:
            add(line)
    for line in pick("set_disable_timing"):
        add(line)

    section("Port budgets")
    add("# Each budget counts from the clock arrival at the port registers. An")
    add("# input adds that arrival and an output subtracts it, the late one for")
    add("# -max and the early one for -min, as the timer does for a budget with")
    add("# a reference pin on such a register.")
    for line in port_delay_lines(delays):
        add(line)

    section("Port drivers and loads")
    add("# The timing views are written without the drivers, because the chip's")
    add("# own cells drive the ports there: set txe_without_drivers to leave")
    add("# them out.")
    add("if {![info exists ::txe_without_drivers]} {")
    for line in grouped(others, "set_driving_cell"):
        add("  " + line.replace("\n", "\n  "))
    add("}")
    for line in grouped(others, "set_load"):
        add(line)

    section("Derates and slew")
    add("# The SRAMs have a typical view only, so their arcs and checks get")
    add("# twice the derate of the cells.")
    for line in pick("set_timing_derate", "set_max_transition"):
        add(line)

    exceptions = pick("set_max_delay", "set_false_path")
    if exceptions:
        section("Crossings")
        add("# Paths between asynchronous clocks end at a synchronizer's first")
        add("# stage, start at FIFO storage that is read under a synchronized")
        add("# pointer, or start at a reset port. Each is held to one clk_sys")
        add("# period without clock latency and has no hold check.")
        for line in exceptions:
            add(split_lists(line))

    remaining = [line for line in others if line.split()[0] not in handled]
    if remaining:
        section("Other constraints")
        add("# Constraints of the mode that fit no section above. Their reasons")
        add("# stand beside them in the block's own constraints.")
        for line in remaining:
            add(split_lists(line))
    return "\n".join(out) + "\n"


def boundary(mode, text):
    """The constraints that name ports and clocks alone, for timing a view in a wrapper."""
    kept = [
        "# " + "-" * 64,
        f"# txe_{mode}_boundary.sdc : {mode} port constraints of a timing view",
        "#",
        "# Generated by scripts/handoff_sdc.py from the mode's hand-off",
        "# constraints. Do not edit.",
        "# " + "-" * 64,
    ]
    command = ""
    body = text.split("\ncurrent_design txe\n", 1)
    if len(body) != 2:
        raise Failure(f"{mode}: no current_design line")
    for line in body[1].splitlines():
        command += line + "\n"
        if line.endswith("\\") or command.count("{") != command.count("}") or \
                command.count("[") != command.count("]"):
            continue
        if not re.search(r"get_pins|get_cells|get_lib_cells|^current_design", command):
            kept.append(command.rstrip("\n"))
        command = ""
    if command:
        raise Failure(f"{mode}: constraints end inside a command")
    return "\n".join(kept) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, choices=sorted(MODE_REASONS))
    parser.add_argument("--work", required=True, help="folder of MODE_CORNER.raw.sdc and .arrivals")
    parser.add_argument("--out", required=True)
    parser.add_argument("--boundary-out", help="also the port constraints alone, for a timing view in a wrapper")
    options = parser.parse_args()

    try:
        corner_data = {}
        for corner in CORNERS:
            stem = f"{options.work}/{options.mode}_{corner}"
            corner_data[corner] = read_corner(f"{stem}.raw.sdc", f"{stem}.arrivals", corner)
        text = compose(options.mode, corner_data)
    except (Failure, OSError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    with open(options.out, "w") as stream:
        stream.write(text)
    if options.boundary_out:
        try:
            with open(options.boundary_out, "w") as stream:
                stream.write(boundary(options.mode, text))
        except (Failure, OSError) as error:
            print(f"handoff_sdc: {error}", file=sys.stderr)
            return 1
    print(f"handoff_sdc: {options.out}, {len(corner_data[CORNERS[0]][0])} port budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
