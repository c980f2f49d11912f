#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_case.py : clock controller faults in a netlist copy
# ----------------------------------------------------------------

# Two faults, one in each controller, that the clock controller
# simulation must report. In u_occ_tx the functional gate's latch is held
# open and takes its enable from ahead of the falling edge flop, so an
# enable that changes just after a rising clk_tx edge cuts or starts a
# pulse part way. In u_occ_sys the low bit of the capture pulse counter is
# held at 0, so a trigger gives one pulse instead of two. With
# --overlap, a second copy has the functional latch of u_occ_tx held at 1,
# so that both branches of that controller are open in shift. With
# --reset-stop, a third copy feeds the functional gate of u_occ_tx from
# ahead of the falling edge flop, so that a reset changes the latch input
# at any phase of clk_tx.
#
# The netlist may be synthesis' or the layout's, whose instances keep
# their pins on the first line. With --sdf, a delay file of the layout is
# copied without the wire into the held latch input, the wires from the
# bypassed flop and the wire into the held counter bit, so that it still
# annotates the faulty copy whole.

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


def bypass_fall(text):
    """The loads of the falling edge flop moved to the net on its D pin,
    and the flop's name."""
    names = [m.group(2).strip().lstrip("\\") for m in INSTANCE.finditer(text)]
    flops = [n for n in names if n.startswith(FALL)]
    if len(flops) != 1:
        sys.exit(f"make_case: {len(flops)} flops of {FALL}")
    flop, pins = find(text, flops[0])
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
    return "".join(parts), flops[0]


def sdf_name(name):
    return re.sub(r"([.\[\]$])", r"\\\1", name)


def copy_sdf(source, target, latch, counter, fall):
    text = open(source).read()
    wires = (f" {sdf_name(latch)}.GATE_N ", f" {sdf_name(counter)}.D ")
    fall_pin = f"{sdf_name(fall)}.Q"
    lines = []
    dropped = [0, 0]
    from_fall = 0
    for line in text.split("\n"):
        if line.lstrip().startswith("(INTERCONNECT"):
            hits = [wire in line for wire in wires]
            if any(hits):
                dropped = [count + hit for count, hit in zip(dropped, hits)]
                continue
            if line.split()[1] == fall_pin:
                from_fall += 1
                continue
        lines.append(line)
    if dropped != [1, 1]:
        sys.exit(f"make_case: {dropped[0]} wires into {latch}.GATE_N and {dropped[1]} into {counter}.D "
                 f"in {source}, one of each expected")
    if from_fall == 0:
        sys.exit(f"make_case: no wire from {fall}.Q in {source}")
    with open(target, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdf", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
    parser.add_argument("--overlap", metavar="OUT", help="copy with both branches of u_occ_tx open in shift")
    parser.add_argument("--reset-stop", metavar="OUT", help="copy whose u_occ_tx gate takes a reset at any phase")
    args = parser.parse_args()
    source = open(args.netlist).read()

    latch, latch_pins = find(source, LATCH)
    if not latch.group(1).startswith("sky130_fd_sc_hd__dlxtn"):
        sys.exit(f"make_case: {LATCH} is a {latch.group(1)}")

    # Functional latch of u_occ_tx held open, behind the falling edge flop
    text = replace(source, latch, latch.group(1), LATCH, dict(latch_pins, GATE_N="1'b0"))
    text, fall = bypass_fall(text)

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
        copy_sdf(sdf, target, LATCH, counter[0], fall)

    # Functional latch of u_occ_tx held at 1
    if args.overlap:
        with open(args.overlap, "w") as out:
            out.write("// generated by python3 tests/cases/occ_bad/make_case.py --overlap from " + args.netlist + "\n")
            out.write(replace(source, latch, latch.group(1), LATCH, dict(latch_pins, D="1'b1")))

    # Functional gate of u_occ_tx fed from ahead of the falling edge flop
    if args.reset_stop:
        with open(args.reset_stop, "w") as out:
            out.write("// generated by python3 tests/cases/occ_bad/make_case.py --reset-stop from "
                      + args.netlist + "\n")
            out.write(bypass_fall(source)[0])


if __name__ == "__main__":
    main()
