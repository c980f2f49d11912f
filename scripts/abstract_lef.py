#!/usr/bin/env python3
# ----------------------------------------------------------------
# abstract_lef.py : L-shaped abstract view of the routed block
# ----------------------------------------------------------------
"""Write the block's abstract LEF from the routed DEF and the floorplan.

The outline is the L of the floorplan, given as OVERLAP rectangles. Every
layer that the block uses is obstructed over the L, with a cut-out of one
track pitch around each pin, so that a wire reaches the pin from outside
and no other wire fits beside it. The notch stays free for the MAC and
PCS. Each pin carries the gate and diffusion area of the cells on its net,
from their LEF, for the chip's antenna check.
"""

import argparse
import json
import re
import sys

OBSTRUCTED = ("li1", "met1", "met2", "met3", "met4", "met5")

# DEF orientation: the pin shape's offset as rotated about its origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


# ================================================================
# Inputs
# ================================================================


def read_pitches(path):
    """Track pitch of each routing layer of the technology LEF, in um."""
    pitches = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^LAYER (\w+)", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"^\s+PITCH ([0-9.]+)", line)
            if found and layer:
                pitches[layer] = float(found.group(1))
    missing = [name for name in OBSTRUCTED if name not in pitches]
    if missing:
        raise Failure(f"{path}: no pitch for {', '.join(missing)}")
    return pitches


def def_sections(path, wanted):
    """Units, and the statements of the wanted DEF sections, each as a token list.

    A NETS statement keeps only its connections, up to its first '+'.
    """
    units = None
    statements = {section: [] for section in wanted}
    section = None
    current = []
    skipping = False
    with open(path) as stream:
        for line in stream:
            if section is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"^([A-Z]+)\s+\d+\s*;", line)
                if found and found.group(1) in wanted:
                    section = found.group(1)
                continue
            if line.startswith(f"END {section}"):
                section = None
                continue
            for token in line.split():
                if token == ";":
                    statements[section].append(current)
                    current = []
                    skipping = False
                elif skipping:
                    continue
                elif section == "NETS" and token == "+":
                    skipping = True
                else:
                    current.append(token)
    if units is None:
        raise Failure(f"{path}: no UNITS line")
    for name, found in statements.items():
        if not found:
            raise Failure(f"{path}: no {name} section")
    return units, statements


def point(tokens, at):
    """The point '( x y )' that starts at tokens[at]."""
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise Failure(f"cannot read a point at {' '.join(tokens[at:at + 4])}")
    return int(tokens[at + 1]), int(tokens[at + 2])


def read_pins(path, units, statements):
    """Every pin: name, direction, use and its shapes in um by layer."""
    pins = []
    for tokens in statements:
        if tokens[0] != "-":
            raise Failure(f"{path}: cannot read pin statement {' '.join(tokens[:6])}")
        pin = {"name": tokens[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports = []
        port = None
        at = 2
        while at < len(tokens):
            word = tokens[at]
            if word == "DIRECTION":
                pin["direction"] = tokens[at + 1]
                at += 2
            elif word == "USE":
                pin["use"] = tokens[at + 1]
                at += 2
            elif word == "PORT":
                port = {"shapes": [], "place": None}
                ports.append(port)
                at += 1
            elif word == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                layer = tokens[at + 1]
                at += 2
                while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                low = point(tokens, at)
                high = point(tokens, at + 4)
                port["shapes"].append((layer, low, high))
                at += 8
            elif word in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    raise Failure(f"{path}: pin {pin['name']} is placed before any shape")
                origin = point(tokens, at + 1)
                orientation = tokens[at + 5]
                if orientation not in ORIENTATIONS:
                    raise Failure(f"{path}: pin {pin['name']} has orientation {orientation}")
                port["place"] = (origin, orientation)
                at += 6
            elif word in ("POLYGON", "VIA"):
                raise Failure(f"{path}: pin {pin['name']} has a {word} shape, which this script does not read")
            else:
                at += 1
        for port in ports:
            if port["place"] is None:
                raise Failure(f"{path}: pin {pin['name']} has an unplaced port")
            (origin_x, origin_y), orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, low, high in port["shapes"]:
                corners = [turn(*low), turn(*high)]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                pin["shapes"].append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        if not pin["shapes"]:
            raise Failure(f"{path}: pin {pin['name']} has no shape")
        pins.append(pin)
    if not pins:
        raise Failure(f"{path}: no pins")
    return pins


def read_antenna(paths):
    """{(macro, pin): [gate area, diffusion area]} of the cells' LEF, in um2."""
    areas = {}
    macro = pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                    areas.setdefault((macro, pin), [0.0, 0.0])
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif pin and words and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    areas[(macro, pin)][0 if words[0] == "ANTENNAGATEAREA" else 1] += float(words[1])
    return areas


def pin_antenna(pins, components, nets, areas):
    """Gate and diffusion area on each port's net, from the cells it meets."""
    masters = {}
    for tokens in components:
        if len(tokens) < 3 or tokens[0] != "-":
            raise Failure(f"cannot read component statement {' '.join(tokens[:4])}")
        masters[tokens[1]] = tokens[2]
    port_nets = {}
    for tokens in nets:
        connections = [(tokens[at + 1], tokens[at + 2]) for at in range(len(tokens) - 3)
                       if tokens[at] == "(" and tokens[at + 3] == ")"]
        ports = [pin for owner, pin in connections if owner == "PIN"]
        for port in ports:
            port_nets[port] = [(owner, pin) for owner, pin in connections if owner != "PIN"]
    for pin in pins:
        gate = diffusion = 0.0
        for instance, terminal in port_nets.get(pin["name"], []):
            if instance not in masters:
                raise Failure(f"net of {pin['name']} meets {instance}, which is no component")
            if (masters[instance], terminal) not in areas:
                raise Failure(f"no LEF pin {terminal} of {masters[instance]}")
            cell_gate, cell_diffusion = areas[(masters[instance], terminal)]
            gate += cell_gate
            diffusion += cell_diffusion
        pin["antenna"] = (gate, diffusion)


# ================================================================
# Geometry
# ================================================================


def subtract(region, holes):
    """Rectangles of the region less the holes, merged into vertical runs."""
    ys = sorted({y for rect in region + holes for y in (rect[1], rect[3])})
    bands = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        covered = [(rect[0], rect[2]) for rect in region if rect[1] <= middle <= rect[3]]
        cut = sorted((rect[0], rect[2]) for rect in holes if rect[1] <= middle <= rect[3])
        pieces = []
        for left, right in covered:
            start = left
            for cut_left, cut_right in cut:
                if cut_right <= start or cut_left >= right:
                    continue
                if cut_left > start:
                    pieces.append((start, cut_left))
                start = max(start, cut_right)
            if start < right:
                pieces.append((start, right))
        bands.append((low, high, pieces))

    # A piece that continues unchanged into the band above grows upward
    done = []
    open_runs = {}
    for low, high, pieces in bands:
        next_runs = {}
        for piece in pieces:
            if piece in open_runs and open_runs[piece][1] == low:
                next_runs[piece] = (open_runs.pop(piece)[0], high)
            else:
                next_runs[piece] = (low, high)
        for piece, (bottom, top) in open_runs.items():
            done.append((piece[0], bottom, piece[1], top))
        open_runs = next_runs
    for piece, (bottom, top) in open_runs.items():
        done.append((piece[0], bottom, piece[1], top))
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


def inside(shape, region):
    """Whether a pin rectangle lies within the region (touching its edge counts)."""
    _, left, bottom, right, top = shape
    return any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3] for rect in region)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect_line(rect, indent="        "):
    return indent + "RECT " + " ".join(number(value) for value in rect) + " ;"


# ================================================================
# Abstract
# ================================================================


def abstract(top, pins, outline, die, pitches):
    lines = [
        "# " + "-" * 64,
        f"# {top}.lef : abstract of the {top} block",
        "#",
        "# Generated by make handoff: scripts/abstract_lef.py from the routed",
        "# DEF and the floorplan. Do not edit.",
        "# " + "-" * 64,
        "",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {top}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {top} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {number(die[2])} BY {number(die[3])} ;",
    ]
    for pin in pins:
        lines.append(f"  PIN {pin['name']}")
        lines.append(f"    DIRECTION {pin['direction']} ;")
        lines.append(f"    USE {pin['use']} ;")
        lines.append("    PORT")
        by_layer = {}
        for layer, *rect in pin["shapes"]:
            by_layer.setdefault(layer, []).append(rect)
        for layer, rects in by_layer.items():
            lines.append(f"      LAYER {layer} ;")
            lines.extend(rect_line(rect) for rect in rects)
        lines.append("    END")
        gate, diffusion = pin.get("antenna", (0.0, 0.0))
        if gate > 0:
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        lines.append(f"  END {pin['name']}")

    lines.append("  OBS")
    lines.append("    LAYER OVERLAP ;")
    lines.extend(rect_line(rect, "      ") for rect in outline)
    for layer in OBSTRUCTED:
        margin = pitches[layer]
        holes = [(left - margin, bottom - margin, right + margin, top + margin)
                 for name, left, bottom, right, top in (shape for pin in pins for shape in pin["shapes"])
                 if name == layer]
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect_line(rect, "      ") for rect in subtract(outline, holes))
    lines.append("  END")
    lines.append(f"END {top}")
    lines.append("")
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of flow/floorplan.py")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEF of the cells and macros, for pin antenna areas")
    parser.add_argument("--top", default="txe")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        with open(options.floorplan) as stream:
            plan = json.load(stream)
        die = plan["die_um"]
        notch_x, notch_y = plan["corner_um"]
        if die[0] != 0 or die[1] != 0 or not (0 < notch_x < die[2] and 0 < notch_y < die[3]):
            raise Failure(f"{options.floorplan}: notch corner {notch_x}, {notch_y} is not inside die {die}")

        # The L: the full-width south arm and the west arm beside the notch
        outline = [(0.0, 0.0, die[2], notch_y), (0.0, notch_y, notch_x, die[3])]

        pitches = read_pitches(options.tech_lef)
        units, sections = def_sections(options.def_file, ("COMPONENTS", "PINS", "NETS"))
        pins = read_pins(options.def_file, units, sections["PINS"])
        signal_pins = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        pin_antenna(signal_pins, sections["COMPONENTS"], sections["NETS"], read_antenna(options.cell_lefs))
        outside = [f"{pin['name']} ({shape[0]})" for pin in pins for shape in pin["shapes"]
                   if not inside(shape, outline)]
        if outside:
            raise Failure(f"{len(outside)} pin shapes lie outside the L, first {outside[0]}")
        unknown = sorted({shape[0] for pin in pins for shape in pin["shapes"]} - set(OBSTRUCTED))
        if unknown:
            raise Failure(f"pins on layers that the abstract does not obstruct: {', '.join(unknown)}")
        text = abstract(options.top, pins, outline, die, pitches)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1

    with open(options.out, "w") as stream:
        stream.write(text)
    shapes = sum(len(pin["shapes"]) for pin in pins)
    gated = sum(1 for pin in signal_pins if pin["antenna"][0] > 0)
    print(f"abstract_lef: {options.out}, {len(pins)} pins with {shapes} shapes, L of "
          f"{number(die[2])} x {number(die[3])} um with the notch from {number(notch_x)}, {number(notch_y)}, "
          f"{gated} pins with a gate area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
