#!/usr/bin/env python3
# ----------------------------------------------------------------
# capture_states.py : scan states that open every bank gate
# ----------------------------------------------------------------
import argparse
import itertools
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

from gate_banks import REGISTER, find_gates, key, plain, read_netlist
from scan_chains import read_chains

# Port levels in capture, as the gated bank testbench drives them. The
# handshake inputs are chosen with each state, and every other input, the
# AXI read data among them, is taken as unknown.
PORTS = {"test_mode": 1, "scan_en": 0, "rst_tx_n": 1, "rst_sys_n": 1}
PORT_BUSES = {"ptp_time": 0}
CHOSEN_PORTS = ("axi_arready", "axi_rvalid", "sts_ready", "tx_ready")


def read_liberty(path):
    """Output functions and input pins of every combinational cell, and the
    names of the sequential ones"""
    text = open(path).read()
    functions = {}
    sequential = set()
    for match in re.finditer(r'\n    cell \("(\w+)"\) \{', text):
        name = match.group(1)
        end = text.find('\n    cell ("', match.end())
        body = text[match.end():end if end > 0 else len(text)]
        if re.search(r"\n        (ff|latch|statetable|clock_gating_integrated_cell)\b", body):
            sequential.add(name)
            continue
        outputs = {}
        for pin in re.finditer(r'\n        pin \("(\w+)"\) \{(.*?)\n        \}', body, re.S):
            function = re.search(r'\n            function : "([^"]*)";', pin.group(2))
            if re.search(r'\n            direction : "output";', pin.group(2)) and function:
                outputs[pin.group(1)] = function.group(1)
        functions[name] = outputs
    if not functions:
        raise ValueError(f"{path}: no cells read")
    return functions, sequential


def truth_table(function):
    """Input names and the output for every input combination"""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    expression = function.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    code = compile(expression, function, "eval")
    table = {}
    for values in itertools.product((0, 1), repeat=len(names)):
        table[values] = int(bool(eval(code, {}, dict(zip(names, values)))))
    return names, table


class Model:
    """Three-valued view of the logic between the flops: a net is 0, 1 or
    unknown. Chain flops are free but known, the other flops, the SRAM
    outputs and undriven inputs unknown, and the ports as in PORTS."""

    def __init__(self, cells, drivers, functions, sequential, chain_names):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions
        self.sequential = sequential
        self.chain_names = chain_names
        self.tables = {}
        self.variables = {}
        self.clauses = {}
        self.inputs = {}

    def table(self, cell, pin):
        if (cell, pin) not in self.tables:
            self.tables[cell, pin] = truth_table(self.functions[cell][pin])
        return self.tables[cell, pin]

    def port_value(self, net):
        if net in PORTS:
            return PORTS[net]
        base = re.sub(r"\[\d+\]$", "", net)
        return PORT_BUSES.get(base)

    def kind(self, net):
        """What drives a net: ('constant', v), ('flop', name), ('unknown',)
        or ('cell', name, pin)"""
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        if net not in self.drivers:
            if net in CHOSEN_PORTS:
                return ("port", net)
            value = self.port_value(net)
            return ("constant", value) if value is not None else ("unknown",)
        name, pin = self.drivers[net]
        cell = self.cells[name][0]
        if REGISTER.match(cell) or cell in self.sequential:
            if REGISTER.match(cell) and key(name) in self.chain_names and pin in ("Q", "Q_N"):
                return ("flop", name, pin)
            return ("unknown",)
        if cell.startswith("sky130_fd_sc_hd__conb"):
            return ("constant", 1 if pin == "HI" else 0)
        if cell in self.functions and pin in self.functions[cell]:
            return ("cell", name, pin)
        return ("unknown",)

    # Each net has two variables, one true when the net is surely 1 and
    # one when it is surely 0. An unknown net has neither.
    def variable(self, net, value):
        if (net, value) not in self.variables:
            self.variables[net, value] = len(self.variables) + 1
        return self.variables[net, value]

    def state_variable(self, name):
        return self.variable("state:" + key(name), 1)

    def encode(self, net):
        """Clauses of a net and of the nets that it depends on"""
        pending = [plain(net)]
        while pending:
            net = pending.pop()
            if net in self.clauses:
                continue
            one, zero = self.variable(net, 1), self.variable(net, 0)
            clauses = [[-one, -zero]]
            inputs = []
            kind = self.kind(net)
            if kind[0] == "constant":
                clauses += [[one if kind[1] else zero], [-(zero if kind[1] else one)]]
            elif kind[0] == "unknown":
                clauses += [[-one], [-zero]]
            elif kind[0] == "port":
                clauses += [[one, zero]]
            elif kind[0] == "flop":
                state = self.state_variable(kind[1])
                true = one if kind[2] == "Q" else zero
                false = zero if kind[2] == "Q" else one
                clauses += [[-state, true], [state, false]]
                # The flop keeps its loaded value only while its asynchronous
                # reset and set pins are inactive
                pins = self.cells[kind[1]][1]
                for pin in ("RESET_B", "SET_B"):
                    if pin in pins:
                        inactive = plain(pins[pin])
                        clauses.append([self.variable(inactive, 1)])
                        inputs.append(inactive)
            else:
                _kind, name, pin = kind
                cell, pins = self.cells[name]
                names, table = self.table(cell, pin)
                inputs = [plain(pins[input_pin]) for input_pin in names]
                # Surely 1 needs every input pattern that gives 0 ruled out by
                # an input known to differ from it, and the same for 0
                for values, result in table.items():
                    rule = [-(one if result == 0 else zero)]
                    for input_net, value in zip(inputs, values):
                        rule.append(self.variable(input_net, 0 if value else 1))
                    clauses.append(rule)
            self.clauses[net] = clauses
            self.inputs[net] = inputs
            pending += inputs

    def cone(self, nets):
        """Every net that the given nets depend on"""
        seen = set()
        pending = [plain(net) for net in nets]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            self.encode(net)
            pending += self.inputs[net]
        return seen

    def evaluate(self, net, state, memo):
        """Three-valued value (0, 1 or None) of a net for a loaded state"""
        stack = [plain(net)]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            kind = self.kind(net)
            if kind[0] == "constant":
                memo[net] = kind[1]
            elif kind[0] == "unknown":
                memo[net] = None
            elif kind[0] == "port":
                memo[net] = state.get("port:" + net, 0)
            elif kind[0] == "flop":
                pins = self.cells[kind[1]][1]
                waiting = [plain(pins[pin]) for pin in ("RESET_B", "SET_B") if pin in pins
                           and plain(pins[pin]) not in memo]
                if waiting:
                    stack += waiting
                    continue
                if any(memo[plain(pins[pin])] != 1 for pin in ("RESET_B", "SET_B") if pin in pins):
                    memo[net] = None
                else:
                    value = state.get(key(kind[1]), 0)
                    memo[net] = value if kind[2] == "Q" else 1 - value
            else:
                _kind, name, pin = kind
                cell, pins = self.cells[name]
                inputs, table = self.table(cell, pin)
                nets = [plain(pins[input_pin]) for input_pin in inputs]
                waiting = [input_net for input_net in nets if input_net not in memo]
                if waiting:
                    stack += waiting
                    continue
                known = [memo[input_net] for input_net in nets]
                results = {table[tuple(value if value is not None else choice for value, choice in
                                       zip(known, choices))]
                           for choices in itertools.product((0, 1), repeat=len(nets))
                           if all(value is None or value == choice for value, choice in zip(known, choices))}
                memo[net] = results.pop() if len(results) == 1 else None
            stack.pop()
        return memo[plain(net)]


def solve(clauses, count, solver):
    """Satisfying assignment as a set of true variables, or None"""
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as out:
        out.write(f"p cnf {count} {len(clauses)}\n")
        for rule in clauses:
            out.write(" ".join(map(str, rule)) + " 0\n")
        path = out.name
    try:
        result = subprocess.run([solver, "-dimacs", path], capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(path)
    lines = result.stdout.split("\n")
    if any(line.startswith("s UNSATISFIABLE") for line in lines):
        return None
    if not any(line.startswith("s SATISFIABLE") for line in lines):
        raise RuntimeError(f"{solver}: no verdict: {result.stdout[:200]} {result.stderr[:200]}")
    true = set()
    for line in lines:
        if line.startswith("v "):
            true.update(int(value) for value in line.split()[1:] if int(value) > 0)
    return true


def main():
    parser = argparse.ArgumentParser(description="Capture states that open every bank gate at the first pulse")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--chains", required=True, help="chain list (chain, clock, position, instance)")
    parser.add_argument("--liberty", required=True, help="cell library, for the cells' functions")
    parser.add_argument("--out", required=True, help="state list to write")
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS with -dimacs")
    args = parser.parse_args()

    try:
        cells, drivers, loads = read_netlist(args.netlist)
        chains, _clocks = read_chains(args.chains)
        functions, sequential = read_liberty(args.liberty)
    except (OSError, ValueError) as error:
        print(f"capture_states: {error}", file=sys.stderr)
        return 2
    chain_names = {key(instance) for members in chains.values() for instance in members.values()}
    banks, _always, faults = find_gates(cells, drivers, loads)
    if faults or not banks:
        for fault in faults:
            print(f"capture_states: {fault}", file=sys.stderr)
        return 1

    # One enable net per bank, as its copies share it
    targets = {}
    for bank in banks:
        enables = set(bank["enables"].values())
        if len(enables) != 1:
            print(f"capture_states: {bank['name']}: copies take {len(enables)} enables", file=sys.stderr)
            return 1
        targets[bank["name"]] = enables.pop()

    model = Model(cells, drivers, functions, sequential, chain_names)
    cones = {name: model.cone([net]) for name, (net, _inversion) in targets.items()}

    def attempt(names):
        nets = set().union(*(cones[name] for name in names))
        clauses = [rule for net in nets for rule in model.clauses[net]]
        for name in names:
            net, inversion = targets[name]
            clauses.append([model.variable(plain(net), 0 if inversion else 1)])
        return solve(clauses, len(model.variables), args.solver)

    # Banks that no state opens on their own
    closed = [name for name in targets if attempt([name]) is None]

    # States by first fit: each bank joins the first state that can open
    # it together with the banks already there. The banks of one FIFO or
    # register file exclude each other, so they spread over the states.
    groups = []
    answers = []
    for name in targets:
        if name in closed:
            continue
        for number, group in enumerate(groups):
            result = attempt(group + [name])
            if result is not None:
                group.append(name)
                answers[number] = result
                break
        else:
            groups.append([name])
            answers.append(attempt([name]))

    states = []
    for group, answer in zip(groups, answers):
        state = {}
        for (net, value), number in model.variables.items():
            if net.startswith("state:") and number in answer:
                state[net[len("state:"):]] = 1
            if net in CHOSEN_PORTS and value == 1 and number in answer:
                state["port:" + net] = 1

        # Enable of every bank at the first pulse, as the loaded state gives it
        memo = {}
        predicted = {}
        for name, (net, inversion) in targets.items():
            value = model.evaluate(net, state, memo)
            predicted[name] = None if value is None else value ^ inversion
        missed = [name for name in group if predicted[name] != 1]
        if missed:
            print(f"capture_states: state {len(states) + 1} does not open {missed[0]}", file=sys.stderr)
            return 1
        states.append((state, predicted))
        print(f"state {len(states)}: {sum(1 for value in predicted.values() if value == 1)} banks open, "
              f"{sum(1 for value in predicted.values() if value is None)} unknown, "
              f"{sum(1 for name in state if not name.startswith('port:'))} flops set")

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/capture_states.py from {os.path.basename(args.netlist)}, "
                  f"{os.path.basename(args.chains)} and {os.path.basename(args.liberty)}\n")
        for name in closed:
            out.write(f"closed {name}\n")
        for number, (state, predicted) in enumerate(states, 1):
            out.write(f"state {number}\n")
            for name in targets:
                value = predicted[name]
                out.write(f"enable {name} {'x' if value is None else value}\n")
            for port in CHOSEN_PORTS:
                out.write(f"port {port} {state.get('port:' + port, 0)}\n")
            for flop in sorted(name for name in state if not name.startswith("port:")):
                out.write(f"set {flop}\n")
    print(f"{len(states)} states open {len(targets) - len(closed)} of {len(targets)} banks; "
          f"{len(closed)} open in no state")
    for name in closed:
        print(f"open in no state: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
