#!/usr/bin/env python3
# ----------------------------------------------------------------
# port_wires_spef.py : input port wires without their resistance
# ----------------------------------------------------------------
"""Write the nets of a SPEF that an input port drives, resistance shorted.

The timing view writer reads this file after the corner's own SPEF, so
that each input port's net keeps its capacitance but passes the pin's
edge to its loads unchanged. The name map is copied for the names that
these nets use. Exit 1 on a file that cannot be read or has no such net.
"""

import argparse
import re
import sys


class Failure(Exception):
    pass


def read_spef(path):
    """Header lines, name map and the input port nets of one SPEF."""
    header = []
    names = {}
    nets = []
    section = "header"
    net = None
    with open(path) as stream:
        for line in stream:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                header.append(line)
                continue
            if section == "names":
                found = re.match(r"^(\*\d+)\s+(\S+)", line)
                if found:
                    names[found.group(1)] = line
                    continue
                if line.strip() == "":
                    continue
                section = "body"
            if line.startswith("*D_NET"):
                net = {"lines": [line], "port": False}
                continue
            if net is None:
                continue
            net["lines"].append(line)
            fields = line.split()
            if line.startswith("*P ") and len(fields) >= 3 and fields[2] == "I":
                net["port"] = True
            if line.startswith("*END"):
                if net["port"]:
                    nets.append(net["lines"])
                net = None
    if not header or not header[0].startswith("*SPEF"):
        raise Failure(f"{path}: no SPEF header")
    if net is not None:
        raise Failure(f"{path}: ends inside a net")
    if not nets:
        raise Failure(f"{path}: no net driven by an input port")
    return header, names, nets


def shorted(lines):
    """One net with every resistor set to zero ohms."""
    out = []
    section = None
    resistors = 0
    for line in lines:
        if line.startswith("*"):
            section = line.split()[0]
            out.append(line)
            continue
        fields = line.split()
        if section == "*RES" and len(fields) == 4:
            out.append(f"{fields[0]} {fields[1]} {fields[2]} 0\n")
            resistors += 1
        else:
            out.append(line)
    return out, resistors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        header, names, nets = read_spef(options.spef)
    except (Failure, OSError) as error:
        print(f"port_wires_spef: {error}", file=sys.stderr)
        return 1

    body = []
    used = set()
    resistors = 0
    for lines in nets:
        net_lines, count = shorted(lines)
        resistors += count
        body.extend(net_lines)
        body.append("\n")
        for line in lines:
            used.update(re.findall(r"\*\d+", line))

    missing = sorted(name for name in used if name not in names)
    if missing:
        print(f"port_wires_spef: {options.spef}: no name map entry for {missing[0]}", file=sys.stderr)
        return 1

    with open(options.out, "w") as stream:
        stream.writelines(header)
        stream.write("*NAME_MAP\n")
        for name in sorted(used, key=lambda text: int(text[1:])):
            stream.write(names[name])
        stream.write("\n")
        stream.writelines(body)
    print(f"port_wires_spef: {options.out}, {len(nets)} input port nets, {resistors} resistors shorted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
