#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_units.py : sign-off workload power by unit
# ----------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWERS = COLUMNS[2:]

REPAIR_NAMES = re.compile(r"(rebuffer|hold|max_cap|load_slew|antbuf|antload|input|output)\d+$|\w+_port_buf$")
FILL_CELLS = re.compile(r"(fill|decap|tapvpwrvgnd|tap)(_\d+)?$")


def fail(message):
    print(f"power_units: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path}: empty file")

    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        fail(f"{path}: missing column {', '.join(missing)}")
    index = {name: header.index(name) for name in COLUMNS}

    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        instance = fields[index["instance"]].strip()
        cell = fields[index["cell"]].strip()
        if not instance or not cell:
            fail(f"{path}:{number}: no instance or cell name")
        try:
            values = [float(fields[index[name]]) for name in POWERS]
        except ValueError:
            fail(f"{path}:{number}: unparsed power value in '{line[:120]}'")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: power value is not finite")
        rows.append((instance, cell, values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_figures(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    groups = {name: value for name, value in figures.items() if name.endswith("power_mw")}
    if not isinstance(groups.get("power_mw"), (int, float)):
        fail(f"{path}: no power_mw figure")
    for name, value in groups.items():
        if not isinstance(value, (int, float)):
            fail(f"{path}: figure {name} is not a number")
    return groups


def clock_ports():
    with open(os.path.join(ROOT, "design.json")) as source:
        return [clock["port"] for clock in json.load(source)["clocks"]]


def group_of(instance, cell, tree_names):
    base = cell.split("__")[-1]
    if FILL_CELLS.match(base):
        return "tap, fill and decap cells"
    if base.startswith("diode"):
        return "antenna diodes"
    top = re.split(r"[./]", instance.lstrip("\\"), maxsplit=1)[0]
    if top.startswith("u_"):
        return top
    if tree_names.match(instance):
        return "clock tree"
    if REPAIR_NAMES.match(instance):
        return "repair and port buffers"
    return "logic without a unit name"


def table(headings, rows, aligns):
    widths = [max(len(str(row[i])) for row in [headings] + rows) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, from its instance table.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--out", help="reStructuredText file to write besides the printed table")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    groups = read_figures(args.report)

    ports = "|".join(re.escape(port) for port in clock_ports())
    tree_names = re.compile(rf"clkbuf_|({ports})_\w*buf")

    # Sums by unit
    units = {}
    for instance, cell, values in rows:
        name = group_of(instance, cell, tree_names)
        unit = units.setdefault(name, {"cells": 0, "flops": 0, "gates": 0, "power": [0.0] * len(POWERS)})
        base = cell.split("__")[-1]
        unit["cells"] += 1
        if "dlclkp" in base:
            unit["gates"] += 1
        elif "df" in base:
            unit["flops"] += 1
        unit["power"] = [total + value for total, value in zip(unit["power"], values)]

    special = ["clock tree", "repair and port buffers", "logic without a unit name", "antenna diodes",
               "tap, fill and decap cells"]
    order = sorted((name for name in units if name not in special), key=lambda name: -units[name]["power"][3])
    order += [name for name in special if name in units]

    report_mw = groups["power_mw"]

    def milliwatts(value):
        return f"{value * 1e3:.3f}"

    body = []
    for name in order:
        unit = units[name]
        internal, switching, leakage, total = unit["power"]
        body.append([name, unit["cells"], unit["flops"], unit["gates"], milliwatts(internal), milliwatts(switching),
                     milliwatts(leakage), milliwatts(total), f"{100.0 * total * 1e3 / report_mw:.1f}"])

    # Sum and what the report adds
    sums = [sum(unit["power"][i] for unit in units.values()) for i in range(len(POWERS))]
    body.append(["sum of instances", sum(unit["cells"] for unit in units.values()),
                 sum(unit["flops"] for unit in units.values()), sum(unit["gates"] for unit in units.values()),
                 milliwatts(sums[0]), milliwatts(sums[1]), milliwatts(sums[2]), milliwatts(sums[3]),
                 f"{100.0 * sums[3] * 1e3 / report_mw:.1f}"])
    rest = report_mw - sums[3] * 1e3
    body.append(["report total less sum", "", "", "", "", "", "", f"{rest:.3f}", f"{100.0 * rest / report_mw:.1f}"])
    body.append(["report total", "", "", "", "", "", "", f"{report_mw:.3f}", "100.0"])

    text = ["=========================", "Workload power by unit", "=========================", "",
            f"The table sums the instances of {os.path.abspath(args.instances)} by unit, with the",
            f"total of {os.path.abspath(args.report)}. Flops are cells whose name contains df,",
            "and clock gates (dlclkp) are counted apart.", ""]
    text += table(["Unit", "Cells", "Flops", "Gates", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                   "Share %"], body, "lrrrrrrrr")

    text += ["", "The report gives these group figures.", ""]
    figures = [[name, f"{value:.3f}"] for name, value in groups.items()]
    text += table(["Figure", "mW"], figures, "lr")

    output = "\n".join(text) + "\n"
    print(output, end="")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as target:
            target.write(output)


if __name__ == "__main__":
    main()
