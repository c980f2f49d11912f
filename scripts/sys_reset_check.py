#!/usr/bin/env python3
# ----------------------------------------------------------------
# sys_reset_check.py : clk_sys reset into clk_tx through one synchronizer
# ----------------------------------------------------------------

import argparse
import itertools
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Mission mode, in which clk_tx runs only while rst_tx_n is high
FIXED = {"rst_tx_n": 1, "test_mode": 0, "scan_en": 0}
FREE_LIMIT = 14

SEQUENTIAL = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
    "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
}
ASYNC_PINS = {
    "$adff": ("ARST",), "$adffe": ("ARST",), "$adlatch": ("ARST",), "$dffsr": ("SET", "CLR"),
    "$dffsre": ("SET", "CLR"), "$dlatchsr": ("SET", "CLR"), "$sr": ("SET", "CLR"),
    "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
}
CLOCK_PIN = {"$dlatch": "EN", "$adlatch": "EN", "$dlatchsr": "EN"}
DATA_PINS = ("D", "EN", "SRST", "CE")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------

def macro_stub(path):
    """Port list of a macro model, as an empty module that elaboration keeps as a black box."""
    with open(path) as source:
        text = source.read()
    found = re.search(r"^module\s+\w+\s*\(.*?\);", text, re.M | re.S)
    if not found:
        raise CheckError(f"{path}: no module header")
    return found.group(0) + "\nendmodule\n"


# The RTL is checked as elaborated rather than the synthesized netlist,
# because it needs no synthesis run and synthesis may merge or rename
# registers
def elaborate(out, rtl):
    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")

    stubs = os.path.join(out, "macros.v")
    with open(stubs, "w") as stub:
        for name in design["macros"]:
            stub.write(macro_stub(os.path.join(ROOT, "tb", "models", f"{name}.v")))
    cells = os.path.join(ROOT, "tb", "models", "sky130_cells.v")
    files = [cells, stubs] + [os.path.join(rtl, os.path.basename(f)) for f in design["files"]]

    netlist = os.path.join(out, "txe.json")
    script = os.path.join(out, "elaborate.ys")
    with open(script, "w") as ys:
        ys.write(f"read_slang --empty-blackboxes --top {design['top']} {' '.join(files)}\n")
        ys.write(f"hierarchy -top {design['top']}\n")
        ys.write("proc\nflatten\nopt_clean\n")
        ys.write(f"write_json {netlist}\n")
    log = os.path.join(out, "elaborate.log")
    with open(log, "w") as text:
        code = subprocess.run(["yosys", "-q", "-l", log, script], stdout=text, stderr=subprocess.STDOUT,
                              env=dict(os.environ, TMPDIR="/tmp")).returncode
    if code != 0 or not os.path.exists(netlist):
        raise CheckError(f"elaboration failed, see {log}")
    with open(netlist) as source:
        return design["top"], json.load(source)


# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------

class Netlist:
    def __init__(self, top, data):
        module = data["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.boxes = {name for name, m in data["modules"].items()
                      if name != top and m.get("attributes", {}).get("blackbox")}
        self.names = {}
        for name, net in module["netnames"].items():
            for i, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{i}]"
                    hidden = net.get("hide_name", 0) or "$" in name
                    if bit not in self.names or (self.names[bit][0] and not hidden):
                        self.names[bit] = (hidden, label)
        self.port_of = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for i, bit in enumerate(port["bits"]):
                    self.port_of[bit] = name if len(port["bits"]) == 1 else f"{name}[{i}]"
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for i, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, i)
        for name in ("clk_tx", "clk_sys", "rst_tx_n", "rst_sys_n", "test_mode", "scan_en"):
            if name not in self.ports:
                raise CheckError(f"port {name} not found")
        self.rst_sys = self.ports["rst_sys_n"]["bits"][0]
        self.comb_memo = {}

    def label(self, bit):
        return self.names.get(bit, (True, f"net {bit}"))[1]

    def register_bits(self):
        """Every bit stored by a register or latch, with its cell and index."""
        for name, cell in self.cells.items():
            if cell["type"] in SEQUENTIAL:
                for i, bit in enumerate(cell["connections"]["Q"]):
                    yield name, cell, i, bit

    # structural reach through combinational cells only
    def comb_inputs(self, bit):
        """Input bits of the logic that drives this bit, with the mission-mode selects applied."""
        name, pin, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind == "$mux":
            select = pins["S"][0]
            fixed = self.port_of.get(select, "").split("[")[0]
            if fixed in FIXED:
                return [pins["B" if FIXED[fixed] else "A"][index]]
            return [pins["A"][index], pins["B"][index], select]
        if kind in ("$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"):
            return [pins[p][index] for p in ("A", "B") if p in pins and index < len(pins[p])]
        return [x for p, bits in pins.items() if cell["port_directions"].get(p) == "input" for x in bits]

    def comb_leaves(self, bit):
        """Input port bits and stored bits that reach this bit through logic alone."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.comb_memo:
            return self.comb_memo[bit]
        stack = [bit]
        order = []
        seen = set()
        while stack:
            b = stack.pop()
            if b in seen or b in self.comb_memo or not isinstance(b, int):
                continue
            seen.add(b)
            order.append(b)
            source = self.driver.get(b)
            if source and self.is_comb(source[0]):
                stack.extend(x for x in self.comb_inputs(b) if isinstance(x, int))
        for b in reversed(order):
            source = self.driver.get(b)
            if source is None or not self.is_comb(source[0]):
                self.comb_memo[b] = frozenset([b])
                continue
            leaves = set()
            for x in self.comb_inputs(b):
                if isinstance(x, int):
                    leaves |= self.comb_memo.get(x, frozenset([x]))
            self.comb_memo[b] = frozenset(leaves)
        return self.comb_memo[bit]

    def is_comb(self, name):
        kind = self.cells[name]["type"]
        return kind.startswith("$") and kind not in SEQUENTIAL and not kind.startswith("$mem")

    def clock_domain(self, cell):
        pin = CLOCK_PIN.get(cell["type"], "CLK")
        if pin not in cell["connections"]:
            return None
        ports = {self.port_of.get(b) for b in self.comb_leaves(cell["connections"][pin][0])}
        if "clk_tx" in ports:
            return "clk_tx"
        if "clk_sys" in ports:
            return "clk_sys"
        return None


# ----------------------------------------------------------------
# Evaluation of a cone with the async paths of registers
# ----------------------------------------------------------------

def extend(values, width, signed):
    fill = values[-1] if signed and values else 0
    return (values + [fill] * width)[:width]


def as_int(values):
    return sum(v << i for i, v in enumerate(values))


class Cone:
    """A net as a function of free variables: input ports and register states."""

    def __init__(self, netlist, bit):
        self.netlist = netlist
        self.root = bit
        self.free = []
        self.collect()

    def source_inputs(self, bit):
        """Bits that an async evaluation of this bit reads."""
        n = self.netlist
        if not isinstance(bit, int):
            return [], None
        if bit in n.port_of:
            return [], ("port", n.port_of[bit].split("[")[0])
        source = n.driver.get(bit)
        if source is None:
            raise CheckError(f"{n.label(bit)} has no driver")
        name, pin, index = source
        cell = n.cells[name]
        kind = cell["type"]
        if kind in n.boxes or kind.startswith("$mem"):
            return [], ("state", bit)
        if kind in SEQUENTIAL:
            pins = ASYNC_PINS.get(kind, ())
            if kind in CLOCK_PIN:
                pins = pins + ("EN", "D")
            bits = [x for p in pins for x in cell["connections"][p]]
            return bits, ("state", bit)
        if not kind.startswith("$"):
            raise CheckError(f"cell type {kind} of {name} is not known")
        inputs = [x for p, bits in cell["connections"].items()
                  if cell["port_directions"].get(p) == "input" for x in bits]
        return inputs, None

    def collect(self):
        stack = [self.root]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            inputs, leaf = self.source_inputs(bit)
            if leaf is not None:
                if leaf[0] == "port" and leaf[1] not in FIXED:
                    self.free.append(("port", bit))
                elif leaf[0] == "state":
                    self.free.append(("state", bit))
            stack.extend(inputs)
            if len(self.free) > FREE_LIMIT:
                raise CheckError(f"{self.netlist.label(self.root)}: more than {FREE_LIMIT} free inputs "
                                 "in the asynchronous cone, not decided")

    def value(self, bit, env, memo):
        if not isinstance(bit, int):
            if bit in ("0", "1"):
                return int(bit)
            raise CheckError(f"{self.netlist.label(self.root)}: constant {bit} in the asynchronous cone")
        if bit in memo:
            return memo[bit]
        n = self.netlist
        if bit in n.port_of:
            name = n.port_of[bit].split("[")[0]
            result = FIXED[name] if name in FIXED else env[("port", bit)]
            memo[bit] = result
            return result
        name, pin, index = n.driver[bit]
        cell = n.cells[name]
        kind = cell["type"]
        if kind in n.boxes or kind.startswith("$mem"):
            result = env[("state", bit)]
        elif kind in SEQUENTIAL:
            result = self.stored(cell, index, env[("state", bit)], env, memo)
        else:
            result = self.combine(cell, env, memo)[pin][index]
        memo[bit] = result
        return result

    def pin(self, cell, name, env, memo):
        return [self.value(b, env, memo) for b in cell["connections"][name]]

    def stored(self, cell, index, state, env, memo):
        """Value of a register bit between clock edges, with its asynchronous controls."""
        kind = cell["type"]
        p = cell["parameters"]

        def active(pin, polarity):
            bits = self.pin(cell, pin, env, memo)
            return bits[index if len(bits) > 1 else 0] == int(str(polarity), 2) & 1

        if kind in ("$adff", "$adffe", "$adlatch") and active("ARST", p["ARST_POLARITY"]):
            return int(str(p["ARST_VALUE"])[::-1][index]) if str(p["ARST_VALUE"]) else 0
        if kind in ("$dffsr", "$dffsre", "$dlatchsr", "$sr"):
            if active("CLR", p["CLR_POLARITY"]):
                return 0
            if active("SET", p["SET_POLARITY"]):
                return 1
        if kind in ("$aldff", "$aldffe") and active("ALOAD", p["ALOAD_POLARITY"]):
            return self.pin(cell, "AD", env, memo)[index]
        if kind in CLOCK_PIN and active("EN", p["EN_POLARITY"]):
            return self.pin(cell, "D", env, memo)[index]
        return state

    def combine(self, cell, env, memo):
        kind = cell["type"]
        p = cell["parameters"]
        width = int(str(p.get("Y_WIDTH", "1")), 2) if "Y_WIDTH" in p else None
        a_signed = int(str(p.get("A_SIGNED", "0")), 2)
        b_signed = int(str(p.get("B_SIGNED", "0")), 2)
        a = self.pin(cell, "A", env, memo) if "A" in cell["connections"] else []
        b = self.pin(cell, "B", env, memo) if "B" in cell["connections"] else []
        if kind in ("$not", "$pos", "$buf"):
            a = extend(a, width, a_signed)
            return {"Y": [1 - v for v in a] if kind == "$not" else a}
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a, b = extend(a, width, a_signed), extend(b, width, b_signed)
            op = {"$and": lambda x, y: x & y, "$or": lambda x, y: x | y,
                  "$xor": lambda x, y: x ^ y, "$xnor": lambda x, y: 1 - (x ^ y)}[kind]
            return {"Y": [op(x, y) for x, y in zip(a, b)]}
        if kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor",
                    "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne"):
            if kind == "$reduce_and":
                bit = int(all(a))
            elif kind in ("$reduce_or", "$reduce_bool"):
                bit = int(any(a))
            elif kind == "$reduce_xor":
                bit = sum(a) & 1
            elif kind == "$reduce_xnor":
                bit = 1 - (sum(a) & 1)
            elif kind == "$logic_not":
                bit = int(not any(a))
            elif kind == "$logic_and":
                bit = int(any(a) and any(b))
            elif kind == "$logic_or":
                bit = int(any(a) or any(b))
            else:
                size = max(len(a), len(b))
                same = as_int(extend(a, size, a_signed)) == as_int(extend(b, size, b_signed))
                bit = int(same if kind == "$eq" else not same)
            return {"Y": extend([bit], width, False)}
        if kind == "$mux":
            s = self.pin(cell, "S", env, memo)[0]
            return {"Y": b if s else a}
        if kind == "$pmux":
            s = self.pin(cell, "S", env, memo)
            size = len(a)
            for k, sel in enumerate(s):
                if sel:
                    return {"Y": b[k * size:(k + 1) * size]}
            return {"Y": a}
        raise CheckError(f"{self.netlist.label(self.root)}: cell type {kind} in the asynchronous cone "
                         "is not evaluated")

    def depends(self, variable):
        """Whether some value of the other free inputs lets this variable change the net."""
        if variable not in self.free:
            return False
        others = [v for v in self.free if v != variable]
        for values in itertools.product((0, 1), repeat=len(others)):
            env = dict(zip(others, values))
            results = set()
            for flip in (0, 1):
                env[variable] = flip
                results.add(self.value(self.root, env, {}))
            if len(results) > 1:
                return True
        return False


# ----------------------------------------------------------------
# Rules
# ----------------------------------------------------------------

def check(netlist):
    problems = []
    domains = {}
    for name, cell, index, bit in netlist.register_bits():
        domains[bit] = netlist.clock_domain(cell)
    tx_bits = [item for item in netlist.register_bits() if domains[item[3]] == "clk_tx"]
    sys_bits = [item for item in netlist.register_bits() if domains[item[3]] == "clk_sys"]
    if not tx_bits or not sys_bits:
        raise CheckError(f"{len(tx_bits)} clk_tx and {len(sys_bits)} clk_sys register bits found")

    # Asynchronous controls of clk_tx registers while clk_tx runs
    rst_sys = ("port", netlist.rst_sys)
    controlled = 0
    cones = {}
    for name, cell, index, bit in tx_bits:
        pins = ASYNC_PINS.get(cell["type"], ())
        if not pins:
            continue
        controlled += 1
        for pin in pins:
            bits = cell["connections"][pin]
            control = bits[index if len(bits) > 1 else 0]
            if control not in cones:
                cones[control] = Cone(netlist, control)
            cone = cones[control]
            if cone.depends(rst_sys):
                problems.append(f"{netlist.label(bit)}: {pin} follows rst_sys_n while clk_tx runs, "
                                "with no synchronizer")
            for kind, source in cone.free:
                if kind == "state" and domains.get(source) == "clk_sys" and cone.depends((kind, source)):
                    problems.append(f"{netlist.label(bit)}: {pin} follows clk_sys register "
                                    f"{netlist.label(source)} with no synchronizer")

    # Registers that hold the clk_sys reset state: reset by rst_sys_n, and
    # loading constants or one another
    resetting = set()
    for name, cell, index, bit in sys_bits:
        pins = ASYNC_PINS.get(cell["type"], ())
        for pin in pins:
            bits = cell["connections"][pin]
            control = bits[index if len(bits) > 1 else 0]
            if Cone(netlist, control).depends(rst_sys):
                resetting.add(bit)
    state = set()
    changed = True
    while changed:
        changed = False
        for name, cell, index, bit in sys_bits:
            if bit in state or bit not in resetting:
                continue
            leaves = set()
            for pin in DATA_PINS:
                if pin in cell["connections"]:
                    bits = cell["connections"][pin]
                    leaves |= netlist.comb_leaves(bits[index if len(bits) > 1 else 0])
            if leaves <= state | {bit}:
                state.add(bit)
                changed = True
    state.add(netlist.rst_sys)

    # clk_tx registers that sample it, and the stage after each
    first = []
    for name, cell, index, bit in tx_bits:
        bits = cell["connections"].get("D", [])
        if bits and netlist.comb_leaves(bits[index]) & state:
            first.append(bit)
    second = {}
    for name, cell, index, bit in tx_bits:
        bits = cell["connections"].get("D", [])
        if bits and bits[index] in first:
            second.setdefault(bits[index], []).append(bit)
    if not first:
        problems.append("no clk_tx register samples the clk_sys reset, so clk_tx has no sys_in_reset synchronizer")
    if len(first) > 1:
        problems.append("the clk_sys reset enters clk_tx at more than one register: " +
                        ", ".join(netlist.label(b) for b in first))
    for bit in first:
        if bit not in second:
            problems.append(f"{netlist.label(bit)} samples the clk_sys reset with no second stage")

    summary = (f"{len(tx_bits)} clk_tx and {len(sys_bits)} clk_sys register bits, {controlled} clk_tx bits "
               f"with asynchronous controls, {len(cones)} control nets, {len(state) - 1} clk_sys reset "
               f"state bits, synchronizer first stages: "
               f"{', '.join(netlist.label(b) for b in first) or 'none'}")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Check that clk_tx takes the clk_sys reset from one synchronizer.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that holds the RTL files")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sys_reset_check"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        top, data = elaborate(args.out, os.path.abspath(args.rtl))
        problems, summary = check(Netlist(top, data))
    except CheckError as error:
        print(f"sys_reset_check: FAIL, not decided: {error}")
        sys.exit(1)
    print(f"sys_reset_check: {summary}")
    for line in problems:
        print(f"  {line}")
    if problems:
        print(f"sys_reset_check: FAIL, {len(problems)} problems")
        sys.exit(1)
    print("sys_reset_check: PASS")


if __name__ == "__main__":
    main()
