#!/usr/bin/env python3
# ----------------------------------------------------------------
# bank_duty.py : clock gate duty and register activity in the testbench
# ----------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre"}
BUFFER_CELLS = re.compile(r"(clk)?(buf|inv|bufinv|dlygate|clkdlybuf)")
SAIF_NET = re.compile(r"\((\S+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)")
SAIF_HEADER = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|VENDOR|VERSION|DIVIDER|TIMESCALE|DATE)\b")
BIT_NAME = re.compile(r"^(.*)\[(\d+)\]$")
SLICE_NAME = re.compile(r"^(.*)\[(\d+):(\d+)\]$")
ELEMENT_NAME = re.compile(r"^(.*)\[(\d+)\]$")
INDEX_TAIL = re.compile(r"(\[\d+(:\d+)?\])+$")

RUN_TIMEOUT_S = 900

ACTIVITY_TOP = """\
// ----------------------------------------------------------------
// duty_top.sv : testbench top that records switching activity
// ----------------------------------------------------------------
module duty_top;

  {bench} tb ();

  initial begin
    string path;
    if (!$value$plusargs("activity=%s", path)) path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, tb.{instance});
  end

endmodule
"""

# The bench's own memories and history arrays make the trace many times
# larger, so tracing is kept to the design
TRACE_SCOPE = """\
`verilator_config
tracing_off -scope "duty_top.tb"
tracing_on -scope "duty_top.tb.{instance}*"
"""


class TraceError(Exception):
    pass


def fail(message):
    print(f"bank_duty: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=ROOT, env=None, timeout=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout} s\n")
            return -1


# ================================================================
# Clock tracing on an elaborated or synthesized netlist
# ================================================================

class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            design = json.load(source)
        if top not in design.get("modules", {}):
            raise TraceError(f"{path}: no module {top}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.memories = {name.lstrip("\\"): memory for name, memory in module.get("memories", {}).items()}
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.inputs[bit] = name
        self.driver = {}
        self.readers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise TraceError(f"{path}: cell {name} of type {cell['type']} has no port directions")
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = name
                    else:
                        self.readers.setdefault(bit, []).append((name, port))
        self.positions = {}
        for name, net in module.get("netnames", {}).items():
            if not net.get("hide_name"):
                self.positions[name.lstrip("\\")] = {bit: index for index, bit in enumerate(net["bits"])
                                                     if isinstance(bit, int)}
        self.traced = {}

    @staticmethod
    def base(cell):
        return cell["type"].split("__")[-1]

    # A clock is followed back through buffers, the functional input of a
    # clock mux and the clock pin of each gate. The first gate before any
    # mux is the bank gate, the first after one the controller gate.
    def clock_source(self, bit):
        if bit in self.traced:
            return self.traced[bit]
        start = bit
        gate = None
        controller = None
        after_mux = False
        for _ in range(10000):
            if not isinstance(bit, int):
                result = (f"constant {bit}", gate, controller)
                break
            if bit in self.inputs:
                result = (self.inputs[bit], gate, controller)
                break
            if bit not in self.driver:
                raise TraceError(f"clock net bit {bit} has no driver")
            name = self.driver[bit]
            cell = self.cells[name]
            base = self.base(cell)
            connections = cell["connections"]
            if "dlclkp" in base:
                if after_mux:
                    controller = controller or name
                elif gate is None:
                    gate = name
                bit = connections["CLK"][0]
            elif base.startswith("mux2"):
                after_mux = True
                bit = connections["A0"][0]
            elif (BUFFER_CELLS.match(base) or cell["type"] in ("$buf", "$pos")) and "A" in connections:
                bit = connections["A"][0]
            else:
                raise TraceError(f"clock passes cell {name} of type {cell['type']}")
        else:
            raise TraceError("clock trace does not end")
        self.traced[start] = result
        return result

    def gates(self):
        return sorted(name for name, cell in self.cells.items() if "dlclkp" in self.base(cell))

    def feeds_mux(self, name):
        for bit in self.cells[name]["connections"]["GCLK"]:
            for reader, _ in self.readers.get(bit, []):
                if self.base(self.cells[reader]).startswith("mux2"):
                    return True
        return False

    # Registers of the elaborated RTL: one entry per register name with
    # its clock net bit and width, memories included
    def registers(self):
        found = {}
        for name, cell in self.cells.items():
            if cell["type"] in FLOP_TYPES:
                if not name.startswith("$driver$"):
                    raise TraceError(f"register cell {name} carries no register name")
                register = name[len("$driver$"):]
                clock = cell["connections"]["CLK"][0]
                width = len(cell["connections"]["Q"])
                bits = cell["connections"]["Q"]
            elif cell["type"].startswith("$memwr"):
                register = cell["parameters"]["MEMID"].lstrip("\\")
                memory = self.memories.get(register)
                if memory is None:
                    raise TraceError(f"write port {name} names no memory")
                clock = cell["connections"]["CLK"][0]
                width = memory["width"] * memory["size"]
                bits = []
                if register in found:
                    continue
            else:
                continue
            entry = found.setdefault(register, {"clock": clock, "width": 0, "bits": []})
            if entry["clock"] != clock:
                raise TraceError(f"register {register} has parts on two clocks")
            entry["width"] += width
            entry["bits"] += bits
        return found

    # Flops of a synthesized netlist, one entry per cell
    def netlist_flops(self):
        flops = {}
        for name, cell in self.cells.items():
            base = self.base(cell)
            if "df" not in base:
                continue
            pins = [pin for pin in ("CLK", "CLK_N") if pin in cell["connections"]]
            if not pins:
                raise TraceError(f"flop {name} has no clock pin")
            flops[name] = cell["connections"][pins[0]][0]
        return flops


def elaborate(out, sources, libraries, netlist=None):
    script = [f"read_liberty -lib {library}" for library in libraries]
    if netlist:
        script += [f"read_verilog {netlist}", "hierarchy -top txe", "flatten"]
    else:
        script += ["read_slang --top txe " + " ".join(sources), "hierarchy -top txe", "proc", "flatten", "opt_clean"]
    name = "netlist" if netlist else "rtl"
    target = os.path.join(out, f"{name}.json")
    script.append(f"write_json {target}")
    with open(os.path.join(out, f"{name}.ys"), "w") as text:
        text.write("\n".join(script) + "\n")
    log = os.path.join(out, f"{name}_read.log")
    env = dict(os.environ, TMPDIR="/tmp")
    if run(["yosys", "-q", "-l", log, "-s", os.path.join(out, f"{name}.ys")], log + ".out", env=env) \
            or not os.path.exists(target):
        fail(f"reading the {name} failed, see {log}")
    return target


# ================================================================
# Activity trace
# ================================================================

def read_saif(path, scope):
    counts = {}
    stack = []
    duration = None
    try:
        source = open(path)
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):].replace("\\", ""))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif SAIF_HEADER.match(text):
                continue
            else:
                match = SAIF_NET.match(text)
                if not match:
                    raise TraceError(f"{path}:{number}: unparsed line '{text[:100]}'")
                names = [name for name in stack if name is not None]
                if names[:len(scope)] != scope:
                    continue
                key = ".".join(names[len(scope):] + [match.group(1).replace("\\", "")])
                counts[key] = int(match.group(2))
    if duration is None or not counts:
        raise TraceError(f"{path}: no duration or no net of {'.'.join(scope)}")
    return counts, duration


class Activity:
    def __init__(self, counts, registers=()):
        self.counts = counts
        self.element_widths = {}
        for register in registers:
            match = SLICE_NAME.match(register)
            if match and ELEMENT_NAME.match(match.group(1)):
                element = match.group(1)
                self.element_widths[element] = max(self.element_widths.get(element, 0), int(match.group(2)) + 1)
        # every element of one packed array has the widest element's width
        parents = {}
        for element, width in self.element_widths.items():
            parent = ELEMENT_NAME.match(element).group(1)
            parents[parent] = max(parents.get(parent, 0), width)
        for element in self.element_widths:
            self.element_widths[element] = parents[ELEMENT_NAME.match(element).group(1)]
        self.bits = {}
        for key, toggles in counts.items():
            match = BIT_NAME.match(key)
            if match:
                self.bits.setdefault(match.group(1), {})[int(match.group(2))] = toggles

    # Toggle counts of every bit of a register or memory, or None where
    # the trace does not hold exactly its width. An element of a packed
    # array is found by its bits' places in the whole vector.
    def register(self, name, width, memory=None, bits=(), positions=None):
        if memory is not None:
            words = [self.bits.get(f"{name}[{index}]", {}) for index in
                     range(memory.get("start_offset", 0), memory.get("start_offset", 0) + memory["size"])]
            values = [toggles for word in words for toggles in word.values()]
            return values if len(values) == width else None
        match = SLICE_NAME.match(name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            offset = 0
            element = ELEMENT_NAME.match(base)
            if base not in self.bits and element and element.group(1) in self.bits and base in self.element_widths:
                # a slice of one element of a packed array, which the trace
                # holds as the whole flattened vector
                offset = int(element.group(2)) * self.element_widths[base]
                base = element.group(1)
            vector = self.bits.get(base, {})
            values = [vector.get(offset + index) for index in range(min(low, high), max(low, high) + 1)]
            return values if None not in values and len(values) == width else None
        vector = self.bits.get(name)
        if vector is not None and len(vector) == width:
            return list(vector.values())
        if width == 1 and name in self.counts:
            return [self.counts[name]]
        match = BIT_NAME.match(name)
        if match and positions and match.group(1) in positions and match.group(1) in self.bits:
            places = positions[match.group(1)]
            vector = self.bits[match.group(1)]
            if len(vector) == len(places) and all(bit in places for bit in bits):
                low = min(vector)
                values = [vector.get(low + places[bit]) for bit in bits]
                return values if None not in values and len(values) == width else None
        return None


# ================================================================
# Tables
# ================================================================

def table(headings, rows, aligns):
    widths = [max(len(str(row[i])) for row in [headings] + rows) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule]


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "txe"


def local_name(name):
    return name.split(".", 1)[1] if "." in name else name


def gate_instance(cell_name):
    return cell_name[:-len(".u_cell")] if cell_name.endswith(".u_cell") else cell_name


def main():
    parser = argparse.ArgumentParser(description="Duty of every clock gate and activity of every other register "
                                                 "in testbench runs of an RTL copy.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that holds the RTL files")
    parser.add_argument("--netlist", help="synthesized netlist, for the flops behind each gate")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "gate_duty"))
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("names", nargs="*", default=["workload", "long_after_short"], help="testbench runs")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    bench = design["bench"]
    known = [entry.split("=", 1)[1] for entry in bench["plusargs"]]
    unknown = sorted(set(args.names) - set(known))
    if unknown:
        fail(f"runs not in design.json: {' '.join(unknown)}")
    period_ns = design["clocks"][0]["period_ns"]

    out = os.path.abspath(args.out)
    rtl = os.path.abspath(args.rtl)
    os.makedirs(out, exist_ok=True)
    sources = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        fail(f"missing RTL files: {' '.join(missing)}")
    netlist = os.path.abspath(args.netlist) if args.netlist else None
    if netlist:
        if not os.path.exists(netlist):
            fail(f"no netlist {netlist}")
        newer = [path for path in sources if os.path.getmtime(path) > os.path.getmtime(netlist)]
        if newer:
            fail(f"netlist {netlist} is older than {os.path.basename(newer[0])}; synthesize again or leave it out")

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    libraries = [os.path.join(kit, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")]
    libraries += [os.path.join(kit, "sky130_sram_macros", "lib", f"{macro}_TT_1p8V_25C.lib")
                  for macro in design["macros"]]

    # Registers and clock gates of the RTL
    try:
        elaborated = Netlist(elaborate(out, sources, libraries), design["top"])
        registers = elaborated.registers()
        for entry in registers.values():
            entry["root"], entry["gate"], entry["controller"] = elaborated.clock_source(entry["clock"])
        gates = elaborated.gates()
        gate_roots = {gate: elaborated.clock_source(elaborated.cells[gate]["connections"]["CLK"][0])[0]
                      for gate in gates}
        controllers = {gate for gate in gates if elaborated.feeds_mux(gate)}
    except TraceError as error:
        fail(f"RTL: {error}")
    rtl_widths = {gate: sum(entry["width"] for entry in registers.values() if entry["gate"] == gate)
                  for gate in gates}

    # Flops behind each gate in the netlist
    netlist_widths = None
    if netlist:
        try:
            synthesized = Netlist(elaborate(out, sources, libraries, netlist), design["top"])
            flops = synthesized.netlist_flops()
            netlist_gates = synthesized.gates()
        except TraceError as error:
            fail(f"netlist: {error}")
        absent = sorted(set(gates) ^ set(netlist_gates))
        if absent:
            fail(f"clock gates differ between RTL and netlist: {' '.join(absent)}")
        netlist_widths = {gate: 0 for gate in gates}
        try:
            for clock in flops.values():
                gate = synthesized.clock_source(clock)[1]
                if gate is not None:
                    netlist_widths[gate] += 1
        except TraceError as error:
            fail(f"netlist: {error}")

    # Testbench with the activity top
    bench_file = os.path.join(ROOT, bench["files"][0])
    with open(bench_file) as text:
        match = re.search(rf"^\s*{design['top']}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text.read(), flags=re.M | re.S)
    if not match:
        fail(f"{bench_file}: no instance of {design['top']}")
    instance = match.group(1)
    with open(os.path.join(out, "duty_top.sv"), "w") as text:
        text.write(ACTIVITY_TOP.format(bench=bench["top"], instance=instance))
    with open(os.path.join(out, "trace.vlt"), "w") as text:
        text.write(TRACE_SCOPE.format(instance=instance))

    cases = os.path.join(out, "cases")
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)
    env = dict(os.environ, TXE_RTL_TOP=os.path.join(rtl, "txe.sv"))
    if run([sys.executable, "model/gen_cases.py", "--out", cases], os.path.join(logs, "cases.log"), env=env):
        fail(f"case generation failed, see {logs}/cases.log")

    models = [os.path.join(ROOT, "tb", "models", f"{name}.v") for name in
              ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_cells")]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-j", str(args.jobs), "--Mdir", os.path.join(out, "obj"), "--top-module", "duty_top",
             "-o", "bench", "--trace-saif", "--trace-underscore", "--trace-max-array", "4096",
             "--trace-max-width", "4096", "-I" + rtl, os.path.join(out, "trace.vlt")] + models + sources + \
            [os.path.join(ROOT, path) for path in bench["files"]] + [os.path.join(out, "duty_top.sv")]
    if run(build, os.path.join(logs, "build.log")):
        fail(f"testbench build failed, see {logs}/build.log")
    binary = os.path.join(out, "obj", "bench")

    # Runs
    def one(name):
        saif = os.path.join(out, f"{name}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        log = os.path.join(logs, f"{name}.log")
        code = run([binary, f"+test={name}", f"+cases={cases}", f"+activity={saif}", f"+period_ns={period_ns}"],
                   log, timeout=RUN_TIMEOUT_S)
        with open(log) as text:
            lines = text.read().splitlines()
        verdict = [line for line in lines if line.startswith("BENCH ")]
        passed = code == 0 and verdict and verdict[-1] == "BENCH PASS" and \
            not any(line.startswith("BENCH FAIL") for line in lines)
        if not passed:
            return name, f"run failed ({verdict[-1] if verdict else f'no verdict, exit {code}'}), see {log}", None
        try:
            counts, duration = read_saif(saif, ["duty_top", "tb", instance])
        except TraceError as error:
            return name, str(error), None
        return name, None, (Activity(counts, registers), duration)

    with concurrent.futures.ThreadPoolExecutor(max(1, min(args.jobs, len(args.names)))) as pool:
        results = list(pool.map(one, args.names))
    errors = [f"{name}: {error}" for name, error, _ in results if error]
    if errors:
        fail("; ".join(errors))

    # Tables
    used = {entry["root"] for entry in registers.values()} | set(gate_roots.values())
    order = [clock["port"] for clock in design["clocks"]]
    roots = [port for port in order if port in used] + sorted(used - set(order))
    text = ["===========================================", "Clock gate duty and register activity",
            "===========================================", "",
            f"RTL {rtl}, testbench runs {', '.join(args.names)} at clk_tx period {period_ns} ns.",
            "Duty is the share of its clock's cycles in which a gated clock pulsed. For a",
            "register without a gate it is the toggle share of its busiest bit, the least",
            "duty that a gate of that register could have, and Saved is then an upper",
            "bound. Toggle is the mean toggle share per flop. Saved is in flop-cycles",
            "per cycle, width x (1 - duty)."]
    if netlist:
        text += [f"Gate widths are the flops behind each gate in {netlist}."]
    text += [""]
    text += ["1 Clock cycles", "==============", "", "The runs gave these cycle counts.", ""]
    cycle_rows = []
    cycles_by_run = {}
    for name, _, (activity, duration) in results:
        cycles = {}
        for root in roots:
            if root not in activity.counts:
                fail(f"{name}: trace has no clock {root}")
            cycles[root] = activity.counts[root] / 2.0
            if cycles[root] <= 0:
                fail(f"{name}: clock {root} never toggles")
        cycles_by_run[name] = cycles
        cycle_rows.append([name] + [f"{cycles[root]:.0f}" for root in roots] + [f"{duration / 1e6:.3f}"])
    text += table(["Run"] + [f"{root} cycles" for root in roots] + ["Time us"], cycle_rows,
                  "l" + "r" * (len(roots) + 1))

    missing_bits = []
    for section, (name, _, (activity, _)) in enumerate(results, 2):
        cycles = cycles_by_run[name]

        def share(toggles, root):
            return toggles / cycles[root]

        def gate_duty(gate):
            pulses = activity.counts.get(f"{gate}.GCLK")
            if pulses is None:
                fail(f"{name}: trace has no net {gate}.GCLK")
            return pulses / 2.0 / cycles[gate_roots[gate]]

        toggles = {}
        for register, entry in registers.items():
            values = activity.register(register, entry["width"], elaborated.memories.get(register), entry["bits"],
                                       elaborated.positions)
            if values is None:
                missing_bits.append(register)
                continue
            toggles[register] = values
        if missing_bits:
            fail(f"{name}: trace lacks the bits of {len(missing_bits)} registers, first {missing_bits[:5]}")

        rows = []
        banks = [gate for gate in gates if gate not in controllers]
        groups = {}
        for register, entry in registers.items():
            if entry["gate"] is not None:
                continue
            key = (INDEX_TAIL.sub("", register), entry["root"])
            groups.setdefault(key, []).extend(toggles[register])
        totals = {root: {"flops": 0, "gated": 0, "saved": 0.0, "bound": 0.0} for root in roots}
        for unit in sorted({unit_of(gate_instance(gate)) for gate in banks} | {unit_of(key[0]) for key in groups}):
            for gate in banks:
                if unit_of(gate_instance(gate)) != unit:
                    continue
                root = gate_roots[gate]
                width = netlist_widths[gate] if netlist_widths else rtl_widths[gate]
                behind = [value for register, entry in registers.items() if entry["gate"] == gate
                          for value in toggles[register]]
                duty = gate_duty(gate)
                mean = share(sum(behind), root) / len(behind) if behind else 0.0
                saved = width * (1.0 - duty)
                totals[root]["flops"] += width
                totals[root]["gated"] += width
                totals[root]["saved"] += saved
                rows.append([unit, local_name(gate_instance(gate)), root, "gate", width, f"{duty:.4f}",
                             f"{mean:.4f}", f"{saved:.1f}"])
            for (group, root), values in sorted(groups.items()):
                if unit_of(group) != unit:
                    continue
                width = len(values)
                busiest = share(max(values), root)
                mean = share(sum(values), root) / width
                bound = width * (1.0 - busiest)
                totals[root]["flops"] += width
                totals[root]["bound"] += bound
                rows.append([unit, local_name(group), root, "register", width, f"{busiest:.4f}", f"{mean:.4f}",
                             f"{bound:.1f}"])

        title = f"{section} Run {name}"
        text += ["", title, "=" * len(title), "",
                 "The table gives every bank gate and every register without one, by unit.", ""]
        text += table(["Unit", "Bank", "Clock", "Kind", "Width", "Duty", "Toggle", "Saved"], rows, "llllrrrr")

        text += ["", "The clock controllers' gates feed the clock mux, whose functional input alone",
                 "is followed. Flops behind counts every flop that the gate clocks in mission",
                 "mode, those behind bank gates included.", ""]
        controller_rows = []
        for gate in sorted(controllers):
            behind = sum(entry["width"] for entry in registers.values() if entry["controller"] == gate)
            controller_rows.append([gate_instance(gate), gate_roots[gate], behind, f"{gate_duty(gate):.4f}"])
        text += table(["Gate", "Clock", "Flops behind", "Duty"], controller_rows, "llrr")

        text += ["", "The totals by clock follow. Gated counts the flops behind bank gates, and",
                 "Register bound adds up the upper bounds of the registers without a gate.", ""]
        total_rows = [[root, f"{cycles[root]:.0f}", totals[root]["flops"], totals[root]["gated"],
                       f"{totals[root]['saved']:.1f}", f"{totals[root]['bound']:.1f}"] for root in roots]
        text += table(["Clock", "Cycles", "Flops", "Gated", "Saved by gates", "Register bound"], total_rows,
                      "lrrrrr")

    if netlist_widths:
        text += ["", f"{len(results) + 2} Gate widths", "=" * len(f"{len(results) + 2} Gate widths"), "",
                 "The flops behind each gate are counted in the RTL and in the netlist.", ""]
        text += table(["Gate", "RTL", "Netlist"],
                      [[gate_instance(gate), rtl_widths[gate], netlist_widths[gate]] for gate in gates], "lrr")

    report = os.path.join(out, "gate_duty.rst")
    with open(report, "w") as target:
        target.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"\nreport in {report}")


if __name__ == "__main__":
    main()
