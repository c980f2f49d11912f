#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_case.py : clock controller faults in a netlist copy
# ----------------------------------------------------------------

# Two faults, one in each controller, that the clock controller
# simulation must report. In u_occ_tx the functional gate's latch is held
# open and takes the enable flop's output ahead of the falling edge flop,
# so an enable that a reset clears or a rising edge changes while clk_tx
# is high cuts or starts a pulse part way. Behind the falling edge flop
# every change would fall in the low phase, where an open latch does no
# harm. In u_occ_sys the low bit of the capture pulse counter is
# held at 0, so a trigger gives one pulse instead of two. With
# --overlap, a second copy has the functional latch of u_occ_tx held at 1,
# so that both branches of that controller are open in shift. With
# --reset-stop, a third copy feeds the functional gate of u_occ_tx from its
# enable flop instead of the falling edge flop behind it, so that a reset
# changes the latch input at any phase of clk_tx. With --test-cut, a fourth
# copy clears the functional latch input of u_occ_tx straight from the
# test_mode pin, so that a rising test_mode changes it at any phase.
#
# The netlist may be synthesis' or the layout's, whose instances keep
# their pins on the first line. With --sdf, a delay file of the layout is
# copied without the wires into the two moved latch inputs and the wire
# into the held counter bit, so that it still annotates the faulty copy
# whole.

import argparse
import re
import sys

INSTANCE = re.compile(r"^ +(\S+) (\\\S+ |\S+) *\(([^;]*?)\);$", re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.M)

LATCH = "u_occ_tx.u_func_latch.u_cell"
COUNTER = "u_occ_sys.pulses_left[0]"
FALL = "u_occ_tx.func_enable_fall"


def find(text, name):
    found = [m for m in INSTANCE.finditer(text) if m.group(2).strip().lstrip("\\") == name]
    if len(found) != 1:
        sys.exit(f"make_case: {len(found)} instances named {name}")
    match = found[0]
    pins = {}
    for pin, net in PIN.findall(match.group(3)):
        net = net.strip()
        # An escaped name ends at white space
        pins[pin] = net + " " if net.startswith("\\") else net
    return match, pins


def replace(text, match, cell, name, pins):
    body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    block = f"  {cell} \\{name}  (\n{body}\n  );"
    return text[:match.start()] + block + text[match.end():]


def fall_flop(text):
    names = [m.group(2).strip().lstrip("\\") for m in INSTANCE.finditer(text)]
    flops = [n for n in names if n.startswith(FALL)]
    if len(flops) != 1:
        sys.exit(f"make_case: {len(flops)} flops of {FALL}")
    return find(text, flops[0])


def bypass_fall(text):
    """The loads of the falling edge flop moved to the net on its D pin."""
    flop, pins = fall_flop(text)
    moved = 0
    parts = []
    last = 0
    for match in INSTANCE.finditer(text):
        if match.start() == flop.start():
            continue
        body = match.group(3)
        if f"({pins['Q']})" in body:
            body = body.replace(f"({pins['Q']})", f"({pins['D']})")
            moved += 1
            parts.append(text[last:match.start(3)] + body)
            last = match.end(3)
    parts.append(text[last:])
    if moved == 0:
        sys.exit(f"make_case: nothing reads {pins['Q'].strip()}")
    return "".join(parts)


def test_cut(text, latch, pins):
    """The latch input of u_occ_tx taken through an AND with the inverted test_mode pin."""
    net = "occ_bad_test_cut"
    cell = (f"  wire {net};\n"
            f"  sky130_fd_sc_hd__and2b_1 \\u_occ_tx.occ_bad_test_cut  (\n"
            f"    .A_N(test_mode),\n"
            f"    .B({pins['D']}),\n"
            f"    .X({net})\n"
            f"  );\n")
    text = replace(text, latch, latch.group(1), LATCH, dict(pins, D=net))
    return text[:latch.start()] + cell + text[latch.start():]


def sdf_name(name):
    return re.sub(r"([.\[\]$])", r"\\\1", name)


def copy_sdf(source, target, latch, counter):
    text = open(source).read()
    wires = (f" {sdf_name(latch)}.GATE_N ", f" {sdf_name(latch)}.D ", f" {sdf_name(counter)}.D ")
    lines = []
    dropped = [0, 0, 0]
    for line in text.split("\n"):
        if line.lstrip().startswith("(INTERCONNECT"):
            hits = [wire in line for wire in wires]
            if any(hits):
                dropped = [count + hit for count, hit in zip(dropped, hits)]
                continue
        lines.append(line)
    if dropped != [1, 1, 1]:
        sys.exit(f"make_case: {dropped[0]} wires into {latch}.GATE_N, {dropped[1]} into {latch}.D and "
                 f"{dropped[2]} into {counter}.D in {source}, one of each expected")
    with open(target, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdf", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
    parser.add_argument("--overlap", metavar="OUT", help="copy with both branches of u_occ_tx open in shift")
    parser.add_argument("--reset-stop", metavar="OUT", help="copy whose u_occ_tx gate takes a reset at any phase")
    parser.add_argument("--test-cut", metavar="OUT", help="copy whose u_occ_tx latch input takes test_mode at any phase")
    args = parser.parse_args()
    source = open(args.netlist).read()

    latch, latch_pins = find(source, LATCH)
    if not latch.group(1).startswith("sky130_fd_sc_hd__dlxtn"):
        sys.exit(f"make_case: {LATCH} is a {latch.group(1)}")

    # Functional latch of u_occ_tx held open, behind the enable flop
    _, fall_pins = fall_flop(source)
    text = replace(source, latch, latch.group(1), LATCH, dict(latch_pins, GATE_N="1'b0", D=fall_pins["D"]))

    # Low bit of the u_occ_sys pulse counter held at 0
    names = [m.group(2).strip().lstrip("\\") for m in INSTANCE.finditer(text)]
    counter = [n for n in names if n.startswith(COUNTER)]
    if len(counter) != 1:
        sys.exit(f"make_case: {len(counter)} flops of {COUNTER}")
    match, pins = find(text, counter[0])
    pins["D"] = "1'b0"
    text = replace(text, match, match.group(1), counter[0], pins)

    with open(args.out, "w") as out:
        out.write("// generated by python3 tests/cases/occ_bad/make_case.py from " + args.netlist + "\n")
        out.write(text)

    for sdf, target in args.sdf:
        copy_sdf(sdf, target, LATCH, counter[0])

    # Functional latch of u_occ_tx held at 1
    if args.overlap:
        with open(args.overlap, "w") as out:
            out.write("// generated by python3 tests/cases/occ_bad/make_case.py --overlap from " + args.netlist + "\n")
            out.write(replace(source, latch, latch.group(1), LATCH, dict(latch_pins, D="1'b1")))

    # Functional gate of u_occ_tx fed from the enable flop
    if args.reset_stop:
        with open(args.reset_stop, "w") as out:
            out.write("// generated by python3 tests/cases/occ_bad/make_case.py --reset-stop from "
                      + args.netlist + "\n")
            out.write(bypass_fall(source))

    # Functional latch input of u_occ_tx cut by the test_mode pin
    if args.test_cut:
        if not re.search(r"^\s*input\s+test_mode\s*;", source, re.M):
            sys.exit("make_case: no input test_mode in the netlist")
        with open(args.test_cut, "w") as out:
            out.write("// generated by python3 tests/cases/occ_bad/make_case.py --test-cut from "
                      + args.netlist + "\n")
            out.write(test_cut(source, latch, latch_pins))


if __name__ == "__main__":
    main()
