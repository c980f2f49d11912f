#!/usr/bin/env python3
# ----------------------------------------------------------------
# handoff_check.py : hand-off read-back slack against sign-off
# ----------------------------------------------------------------
"""Compare the read-back of the hand-off views with sign-off's slack.

Each mode and corner has a result file and a log of a fresh timing
session on the hand-off netlist, Liberty, SPEF and constraints. A case
fails on any warning or error in its log, on a loaded net without
parasitics, or on a slack further than the tolerance from sign-off's:
the worst setup and hold slack of its report, and of its endpoint list
the worst at an output port and the worst of the endpoints whose worst
path starts at an input port. With a view tolerance, the worst slack to
the outputs and from the inputs through each timing view, in a wrapper,
must also match the flat session's. Exit 1 on such a fault, 2 on an input
that cannot be read.
"""

import argparse
import csv
import json
import os
import re
import sys

MODES = ("func", "shift", "capture")
KINDS = ("all", "output", "input")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


class Unreadable(Exception):
    pass


def read_result(path, kinds):
    """{(check, kind): slack or None} of one session."""
    slacks = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) not in (2, 3) or fields[0] not in ("setup", "hold"):
                    raise Unreadable(f"{path}: cannot read {line.strip()!r}")
                slacks[(fields[0], fields[1])] = float(fields[2]) if len(fields) == 3 else None
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    expected = {(check, kind) for check in ("setup", "hold") for kind in kinds}
    if set(slacks) != expected:
        raise Unreadable(f"{path}: missing {sorted(expected - set(slacks))}")
    return slacks


def read_endpoints(path):
    """The same worst slacks from sign-off's endpoint list."""
    slacks = {(check, kind): None for check in ("setup", "hold") for kind in KINDS}
    try:
        with open(path, newline="") as stream:
            for row in csv.reader(stream, delimiter="\t"):
                if not row or row[0] != "slack":
                    continue
                side, _, is_port, slack, _, start = row[1:7]
                check = "setup" if side == "max" else "hold"
                kinds = ["all"] + (["output"] if is_port == "1" else []) + (["input"] if "/" not in start else [])
                for kind in kinds:
                    known = slacks[(check, kind)]
                    slacks[(check, kind)] = float(slack) if known is None else min(known, float(slack))
    except (OSError, ValueError, IndexError) as error:
        raise Unreadable(f"{path}: {error}")
    if slacks[("setup", "all")] is None:
        raise Unreadable(f"{path}: no endpoint slack")
    return slacks


def read_log(path):
    """Faults that the session's log shows."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(str(error))
    faults = []
    for line in text.splitlines():
        if re.match(r"^\s*(\[?WARNING|Warning|\[?ERROR|Error)", line):
            faults.append(line.strip())
    annotation = re.findall(r"Found (\d+) (unannotated loaded|partially unannotated) drivers", text)
    if len(annotation) != 2:
        raise Unreadable(f"{path}: no parasitic annotation report")
    for count, kind in annotation:
        if int(count):
            faults.append(f"{count} {kind} drivers")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of check_MODE_CORNER.txt and .log")
    parser.add_argument("--reference", required=True, help="report.json of sign-off on the same layout")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--cases", nargs="*", help="MODE:CORNER pairs, default every one")
    parser.add_argument("--view-tolerance", type=float,
                        help="ns; also compare port slack through each timing view (view_MODE_CORNER.txt)")
    options = parser.parse_args()

    cases = [tuple(case.split(":")) for case in options.cases] if options.cases else \
        [(mode, corner) for mode in MODES for corner in CORNERS]

    try:
        with open(options.reference) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff_check: cannot read {options.reference}: {error}", file=sys.stderr)
        return 2

    timing = os.path.join(os.path.dirname(os.path.abspath(options.reference)), "timing")
    rows = []
    view_rows = []
    faults = []
    try:
        for mode, corner in cases:
            stem = f"{options.work}/check_{mode}_{corner}"
            slacks = read_result(f"{stem}.txt", KINDS + ("worst", "from_inputs"))
            for line in read_log(f"{stem}.log"):
                faults.append(f"{mode} {corner}: {line}")
            reference = read_endpoints(f"{timing}/{mode}/{corner}/sta.tsv")
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise Unreadable(f"{options.reference}: no figure {key}")
                reference[(check, "worst")] = figures[key]
            for check in ("setup", "hold"):
                for kind in ("worst",) + KINDS:
                    mine, theirs = slacks[(check, kind)], reference[(check, kind)]
                    if (mine is None) != (theirs is None):
                        faults.append(f"{mode} {corner}: {check} {kind} slack {mine} ns, sign-off {theirs} ns")
                        continue
                    if mine is None:
                        continue
                    if abs(mine - theirs) > options.tolerance:
                        faults.append(f"{mode} {corner}: {check} {kind} slack {mine:.4f} ns, sign-off {theirs:.4f} ns")
                    rows.append((mode, corner, check, kind, mine, theirs))
            if options.view_tolerance is not None:
                view = read_result(f"{options.work}/view_{mode}_{corner}.txt", ("output", "from_inputs"))
                for check in ("setup", "hold"):
                    for kind in ("output", "from_inputs"):
                        through, flat = view[(check, kind)], slacks[(check, kind)]
                        if (through is None) != (flat is None):
                            faults.append(f"{mode} {corner}: {check} {kind} through the view {through} ns, flat {flat} ns")
                            continue
                        if through is None:
                            continue
                        if abs(through - flat) > options.view_tolerance:
                            faults.append(f"{mode} {corner}: {check} {kind} through the view {through:.4f} ns, "
                                          f"flat {flat:.4f} ns")
                        view_rows.append((mode, corner, check, kind, through, flat))
    except Unreadable as error:
        print(f"handoff_check: {error}", file=sys.stderr)
        return 2

    print(f"{'mode':<8} {'corner':<13} {'check':<6} {'paths':<7} {'read-back':>9} {'sign-off':>9} {'diff':>8}")
    for mode, corner, check, kind, mine, theirs in rows:
        print(f"{mode:<8} {corner:<13} {check:<6} {kind:<7} {mine:9.4f} {theirs:9.4f} {mine - theirs:8.4f}")
    if view_rows:
        print()
        print(f"{'mode':<8} {'corner':<13} {'check':<6} {'paths':<12} {'view':>9} {'flat':>9} {'diff':>8}")
        for mode, corner, check, kind, through, flat in view_rows:
            print(f"{mode:<8} {corner:<13} {check:<6} {kind:<12} {through:9.4f} {flat:9.4f} {through - flat:8.4f}")
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if faults:
        print(f"handoff_check: FAIL, {len(faults)} faults (tolerance {options.tolerance} ns)")
        return 1
    print(f"handoff_check: pass, {len(rows)} slacks of {len(cases)} cases within {options.tolerance} ns of sign-off")
    if view_rows:
        print(f"handoff_check: pass, {len(view_rows)} port slacks through the views within "
              f"{options.view_tolerance} ns of flat")
    return 0


if __name__ == "__main__":
    sys.exit(main())
