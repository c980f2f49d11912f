#!/usr/bin/env python3
# ----------------------------------------------------------------
# gate_bank_cover.py : bank enables seen open and closed in capture
# ----------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

from gate_banks import read_states

CAPTURE = re.compile(r"^capture +(\d+) +(\S+) +(clk_tx|clk_sys) +(bank|always) +enables (\S*) of (\S+) ")


def main():
    parser = argparse.ArgumentParser(description="Every bank gate's enable seen true and false at the capture "
                                                 "pulses over a set of gated bank runs")
    parser.add_argument("--states", required=True, help="capture states of scripts/capture_states.py")
    parser.add_argument("--label", default="", help="name of the run set for the report")
    parser.add_argument("logs", nargs="+", help="logs of the gated bank testbench")
    args = parser.parse_args()

    try:
        closed, states = read_states(args.states)
    except (OSError, ValueError) as error:
        print(f"gate_bank_cover: {error}", file=sys.stderr)
        return 2

    seen = defaultdict(set)
    kinds = {}
    captured = set()
    for path in args.logs:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"gate_bank_cover: {error}", file=sys.stderr)
            return 2
        found = 0
        for line in lines:
            match = CAPTURE.match(line)
            if not match:
                if line.startswith("capture "):
                    print(f"gate_bank_cover: {path}: unparsed line: {line}", file=sys.stderr)
                    return 2
                continue
            found += 1
            number, gate, _clock, kind, pattern, _intended = match.groups()
            captured.add(int(number))
            kinds[gate] = kind
            for pulse, value in enumerate(pattern):
                seen[gate].add((value, int(number), pulse + 1))
        if found == 0:
            print(f"gate_bank_cover: {path}: no capture lines", file=sys.stderr)
            return 2

    # Banks that must be seen with the enable true and false, and
    # always-enabled gates, which must never be seen closed
    faults = []
    never_open = []
    never_closed = []
    for gate in sorted(kinds):
        values = {value for value, _number, _pulse in seen[gate]}
        if kinds[gate] == "always":
            if values != {"1"}:
                faults.append(f"{gate}: always-enabled gate seen closed")
            continue
        if "1" not in values:
            never_open.append(gate)
            if gate not in closed:
                faults.append(f"{gate}: enable never true at a capture pulse")
        if "0" not in values:
            never_closed.append(gate)
            faults.append(f"{gate}: enable never false at a capture pulse")
    missing = sorted(set(range(len(states) + 1)) - captured)
    if missing:
        faults.append(f"states never captured: {' '.join(map(str, missing))}")

    banks = sum(1 for kind in kinds.values() if kind == "bank")
    always = len(kinds) - banks
    print(f"{args.label}{len(args.logs)} runs, states {len(captured)} of {len(states) + 1}: "
          f"{banks - len(never_open)} of {banks} banks seen open, {banks - len(never_closed)} seen closed, "
          f"{always} always-enabled gates")
    for gate in closed:
        print(f"{args.label}open in no capture state: {gate}")
    for fault in faults:
        print(f"{args.label}{fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
