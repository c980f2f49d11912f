#!/usr/bin/env python3
# ----------------------------------------------------------------
# merge_gate_copies.py : a layout netlist with each clock gate copy
#                        folded back into its bank gate
# ----------------------------------------------------------------
"""Fold the layout's clock gate copies back into their bank gates.

The layout copies each bank clock gate once per cluster of its registers
(gate NAME gets copies NAME_copy1, NAME_copy2, ...). A copy is the same
cell as its gate and takes the same clock, enable and test enable, so
its gated clock equals the gate's. The synthesized netlist has one gate
per bank, and the equivalence proof of the layout netlist against the RTL
matches gates one to one, so this script writes a copy of the netlist in
which every copy's loads hang on its gate's output and the copy is gone.

It folds a copy only where that equality follows from the netlist itself:
the copy and its gate are both the kit's gate cell (of any drive), and each of its inputs CLK, GATE and SCE
traces back through buffers and inverters to the same net as the gate's,
with the same parity. Anything else is an error, and nothing is written.

The layout also puts an open copy of the gate cell (NAME_open_gateN)
ahead of registers that have no bank gate. Its enable is tied high and
its test enable low by a tie cell, so its gated clock equals its clock,
and its loads are moved to its clock net. An open copy whose enable or
test enable is not such a constant is an error.

Usage: merge_gate_copies.py NETLIST COPY
"""

import re
import sys

COPY_NAME = re.compile(r"^(.*)_copy(\d+)$")
OPEN_NAME = re.compile(r"^.*_open_gate\d+$")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
INPUTS = ("CLK", "GATE", "SCE")
OUTPUT = "GCLK"
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
TOKEN = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|'[^,}\s]*)")
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(" + IDENT + r")\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "assign"}


def fail(message):
    print(f"merge_gate_copies: {message}", file=sys.stderr)
    sys.exit(1)


def key(token):
    """One spelling per net: escaped names without their blank, no blanks in a bit select."""
    return re.sub(r"\s+", "", token)


def statements(text):
    """The body's statements with their spans, split at semicolons outside escaped names."""
    spans = []
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            spans.append((start, index + 1))
            start = index + 1
        index += 1
    return spans, start


def read(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(" + IDENT + ")", text, re.M)
    if modules != ["txe"]:
        fail(f"the netlist must hold the one flat module txe, not {modules}")
    spans, tail = statements(text)
    instances = {}
    order = []
    drivers = {}
    for start, end in spans:
        body = text[start : end - 1].strip()
        if not body:
            continue
        word = body.split(None, 1)[0]
        if word in KEYWORDS:
            if word == "assign":
                match = ASSIGN.match(body)
                if not match:
                    fail(f"unparsed assign: {body[:80]}")
                left, right = key(match.group(1)), key(match.group(2))
                if TOKEN.fullmatch(match.group(2).strip()):
                    drivers[left] = ("assign", right, 0)
            continue
        match = INSTANCE.match(body)
        if not match:
            fail(f"unparsed statement: {body[:80]}")
        cell, name, connections = match.group(1), key(match.group(2)), match.group(3)
        pins = {pin: key(net) for pin, net in PIN.findall(connections)}
        if not pins and connections.strip():
            fail(f"unparsed connections of {name}")
        if name in instances:
            fail(f"instance {name} twice")
        instances[name] = (cell, pins, (start, end))
        order.append(name)
        if TIE.match(cell):
            if "HI" in pins:
                drivers[pins["HI"]] = ("tie", "1'b1", 0)
            if "LO" in pins:
                drivers[pins["LO"]] = ("tie", "1'b0", 0)
        elif BUFFER.match(cell) and "A" in pins and "X" in pins:
            drivers[pins["X"]] = (name, pins["A"], 0)
        elif INVERTER.match(cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (name, pins["A"], 1)
    return text, instances, drivers


def root(net, drivers):
    """The net behind buffers and inverters, and the number of inversions mod 2."""
    parity = 0
    seen = set()
    while net in drivers:
        if net in seen:
            fail(f"loop of buffers at {net}")
        seen.add(net)
        _, net, inverted = drivers[net]
        parity ^= inverted
    return net, parity


def fold(text, instances, drivers):
    renames = {}
    removed = set()
    opened = set()
    gates = set()
    for name, (cell, pins, _) in instances.items():
        if OPEN_NAME.match(name.lstrip("\\")):
            if not CLOCK_GATE.match(cell):
                fail(f"open copy {name} is a {cell}")
            for pin in INPUTS + (OUTPUT,):
                if pin not in pins:
                    fail(f"open copy {name} has no pin {pin}")
            for pin, value in (("GATE", "1'b1"), ("SCE", "1'b0")):
                source = root(pins[pin], drivers)
                if source != (value, 0):
                    fail(f"open copy {name} pin {pin} comes from {source[0]} (parity {source[1]}), "
                         f"not the constant {value}")
            renames[pins[OUTPUT]] = pins["CLK"]
            removed.add(name)
            opened.add(name)
            continue
        match = COPY_NAME.match(name.lstrip("\\"))
        if not match or not CLOCK_GATE.match(cell):
            continue
        original = ("\\" if name.startswith("\\") else "") + match.group(1)
        if original not in instances:
            fail(f"copy {name} has no gate {original}")
        gate_cell, gate_pins, _ = instances[original]
        if not CLOCK_GATE.match(gate_cell):
            fail(f"copy {name} is a {cell}, its gate a {gate_cell}")
        for pin in INPUTS + (OUTPUT,):
            if pin not in pins or pin not in gate_pins:
                fail(f"copy {name} or its gate has no pin {pin}")
        for pin in INPUTS:
            copy_root = root(pins[pin], drivers)
            gate_root = root(gate_pins[pin], drivers)
            if copy_root != gate_root:
                fail(f"copy {name} pin {pin} comes from {copy_root[0]} (parity {copy_root[1]}), "
                     f"its gate's from {gate_root[0]} (parity {gate_root[1]})")
        renames[pins[OUTPUT]] = gate_pins[OUTPUT]
        removed.add(name)
        gates.add(original)

    pieces = []
    last = 0
    for name, (cell, pins, (start, end)) in sorted(instances.items(), key=lambda item: item[1][2][0]):
        pieces.append(text[last:start])
        last = end
        if name in removed:
            pieces.append("\n")
            continue
        statement = text[start:end]
        if any(net in renames for net in pins.values()) or renames.keys() & _tokens(statement):
            statement = PIN.sub(lambda match: _rename(match, renames), statement)
        pieces.append(statement)
    pieces.append(text[last:].rstrip() + "\n")
    return "".join(pieces), len(removed) - len(opened), len(gates), len(opened)


def _tokens(statement):
    return {key(token) for token in TOKEN.findall(statement)}


def _rename(match, renames):
    pin, expression = match.group(1), match.group(2)
    def replace(token):
        net = renames.get(key(token.group(0)))
        if net is None:
            return token.group(0)
        return net + " " if net.startswith("\\") else net

    expression = TOKEN.sub(replace, expression)
    return f".{pin}({expression})"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, copy = sys.argv[1], sys.argv[2]
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {source}: {error}")
    text, instances, drivers = read(text)
    if not instances:
        fail(f"no instances in {source}")
    merged, copies, gates, opened = fold(text, instances, drivers)
    with open(copy, "w") as handle:
        handle.write(merged)
    print(f"merge_gate_copies: folded {copies} copies into {gates} gates and removed {opened} open copies; "
          f"{len(instances) - copies - opened} instances remain")


if __name__ == "__main__":
    main()
