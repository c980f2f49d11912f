#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_floorplan.py : placed txe against its floorplan targets
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

# ================================================================
# Targets
# ================================================================

UTILIZATION           = 46.0
UTILIZATION_TOLERANCE = 1.0
PLAN_WIDTH            = 2900.0
PLAN_HEIGHT           = 2320.0
NOTCH_BAND            = 1.0
TIE_GAP               = 30.0
MACRO_GAP             = 50.0
CHANNEL_WIDTH         = 100.0
TOP_GRID              = 6.9
TOP_OFFSET            = 0.8
TOP_TOLERANCE         = 0.05
MANUFACTURING_GRID    = 0.005
REACH                 = 2000.0
CHAINS                = 16
CLK_TX_CHAINS         = 13
SIGNAL_LAYERS         = ("met1", "met2", "met3", "met4")
PIN_LAYERS            = ("met2", "met3")

# Sides of each interface, with ranges in um of the plan's outline, from
# the core origin (west) or from the inner corner C (wall and floor)
INTERFACES = (
    ("fabric", r"^(axi_|sts_)|^clk_sys$|^rst_sys_n$", "west", (200.0, 1450.0)),
    ("MAC stream", r"^tx_", "wall", (10.0, 340.0)),
    ("PTP time", r"^ptp_", "floor", (20.0, 750.0)),
    ("line clock", r"^(clk_tx|rst_tx_n)$", "corner", (0.0, 10.0)),
    ("scan clock", r"^scan_clk$", "below C", (0.0, 1.0)),
    ("test", r"^(scan_in|scan_out|scan_en|test_mode)", "south", None),
)

MACRO_ROLES = (
    ("frame buffer", r"(^|[./])u_fb_ram\d+([./]|$)"),
    ("gate list", r"(^|[./])u_gcl_ram\d+([./]|$)"),
    ("descriptor cache", r"(^|[./])u_desc_ram\d+([./]|$)"),
)

PASS_CELLS = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATES = re.compile(r"__(dlclkp|sdlclkp)_\d+$")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode|diode)_\d+$")
CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1")
CLOCK_OF_ROOT = {"u_occ_tx": "clk_tx", "u_occ_sys": "clk_sys"}


class InputError(Exception):
    pass


# ================================================================
# LEF
# ================================================================

def lef_pins(body):
    # Pin names hold brackets, so each END line is matched literally
    for start in re.finditer(r"^\s*PIN\s+(\S+)\s*$", body, re.M):
        name = start.group(1)
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$", re.M).search(body, start.end())
        if end is None:
            raise InputError(f"LEF pin {name} has no END")
        yield name, body[start.end():end.start()]


def read_lef(path, views):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error}")
    found = 0
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        if not size:
            raise InputError(f"{path}: macro {name} has no SIZE")
        pins = {}
        for pin_name, pin_body in lef_pins(body):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            rects = [tuple(float(v) for v in r) for r in
                     re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
            pins[pin_name] = {
                "direction": direction.group(1) if direction else "INOUT",
                "use": use.group(1) if use else "SIGNAL",
                "rects": rects,
            }
        views[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1) if kind else "",
            "pins": pins,
        }
        found += 1
    if found == 0:
        raise InputError(f"{path} holds no MACRO")


# ================================================================
# DEF
# ================================================================

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    result = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|SCANCHAINS|VIAS)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.S | re.M):
        result[match.group(1)] = match.group(2)
    return result


def statements(body):
    for chunk in body.split(";"):
        tokens = chunk.split()
        if tokens and tokens[0] == "-":
            yield tokens[1:]


def point(tokens, index, previous=None):
    # "( x y [ext] )" with "*" for a repeated coordinate
    if tokens[index] != "(":
        raise InputError(f"expected '(' at {' '.join(tokens[index:index + 4])}")
    x, y = tokens[index + 1], tokens[index + 2]
    x = previous[0] if x == "*" else int(x)
    y = previous[1] if y == "*" else int(y)
    end = tokens.index(")", index)
    return (x, y), end + 1


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
    design = {"path": path}
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [c[0] for c in corners]
    ys = [c[1] for c in corners]
    design["die"] = (min(xs), min(ys), max(xs), max(ys))

    rows = []
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        count_x, count_y = int(match.group(6)), int(match.group(7))
        step_x, step_y = int(match.group(8)) / scale, int(match.group(9)) / scale
        rows.append((match.group(1), match.group(2), x, y, count_x, count_y, step_x, step_y))
    design["rows"] = rows

    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise InputError(f"{path} has no {name} section")

    components = {}
    for tokens in statements(parts["COMPONENTS"]):
        name, master = unescape(tokens[0]), tokens[1]
        status, location, orient = "UNPLACED", None, "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                status = token
                location, after = point(tokens, index + 1)
                location = (location[0] / scale, location[1] / scale)
                orient = tokens[after]
        components[name] = {"master": master, "status": status, "location": location, "orient": orient}
    design["components"] = components

    pins = {}
    for tokens in statements(parts["PINS"]):
        name = unescape(tokens[0])
        pin = {"net": None, "special": False, "use": "SIGNAL", "direction": None, "shapes": [], "placed": False}
        ports = []
        current = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin["net"] = unescape(tokens[index + 1])
            elif token == "SPECIAL":
                pin["special"] = True
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "PORT" or (token == "LAYER" and current is None):
                current = {"rects": [], "at": None, "orient": "N"}
                ports.append(current)
            if token == "LAYER":
                layer = tokens[index + 1]
                start = tokens.index("(", index)
                low, after = point(tokens, start)
                high, after = point(tokens, after)
                current["rects"].append((layer, low, high))
                index = after
                continue
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                if current is None:
                    raise InputError(f"pin {name} is placed before any shape")
                current["at"], after = point(tokens, index + 1)
                current["orient"] = tokens[after]
                pin["placed"] = True
                index = after + 1
                continue
            index += 1
        for port in ports:
            if port["at"] is None:
                continue
            for layer, low, high in port["rects"]:
                a = transform_point(low, port["at"], port["orient"])
                b = transform_point(high, port["at"], port["orient"])
                pin["shapes"].append((layer, (min(a[0], b[0]) / scale, min(a[1], b[1]) / scale,
                                              max(a[0], b[0]) / scale, max(a[1], b[1]) / scale)))
        pins[name] = pin
    design["pins"] = pins

    blockages = []
    for tokens in statements(parts.get("BLOCKAGES", "")):
        kind = tokens[0]
        layer = tokens[1] if kind == "LAYER" else None
        soft = "SOFT" in tokens
        index = 0
        while "RECT" in tokens[index:]:
            index = tokens.index("RECT", index)
            low, after = point(tokens, index + 1)
            high, after = point(tokens, after)
            blockages.append({"kind": kind, "layer": layer, "soft": soft,
                              "box": (low[0] / scale, low[1] / scale, high[0] / scale, high[1] / scale)})
            index = after
    design["blockages"] = blockages

    design["special_shapes"] = wires(parts.get("SPECIALNETS", ""), scale, special=True)
    nets = {}
    for tokens in statements(parts["NETS"]):
        name = unescape(tokens[0])
        connections = []
        index = 1
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            connections.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
            index = end + 1
        use = "SIGNAL"
        if "USE" in tokens:
            use = tokens[tokens.index("USE") + 1]
        nets[name] = {"connections": connections, "use": use}
    design["nets"] = nets
    design["net_shapes"] = wires(parts["NETS"], scale, special=False)
    design["scanchains"] = parts.get("SCANCHAINS")
    return design


def transform_point(offset, at, orient):
    x, y = offset
    rotation = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
                "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orient not in rotation:
        raise InputError(f"unknown orientation {orient}")
    dx, dy = rotation[orient]
    return at[0] + dx, at[1] + dy


def wires(body, scale, special):
    # Every wire segment and via of a NETS or SPECIALNETS section, as
    # (net, layer, box), with a via as a box of no size
    shapes = []
    pairs = ("SHAPE", "MASK", "STYLE", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
             "TAPERRULE", "NONDEFAULTRULE", "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "PROPERTY")
    for tokens in statements(body):
        net = unescape(tokens[0])
        layer = None
        width = 0
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            starts = token == "NEW" or (token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+")
            if starts:
                layer = tokens[index + 1]
                index += 2
                if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    width = int(tokens[index])
                    index += 1
                previous = None
            elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in pairs:
                index += 3
            elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                index += 3
                corners = []
                while index < len(tokens) and tokens[index] == "(":
                    here, index = point(tokens, index, corners[-1] if corners else None)
                    corners.append(here)
                xs = [c[0] / scale for c in corners]
                ys = [c[1] / scale for c in corners]
                shapes.append((net, layer, (min(xs), min(ys), max(xs), max(ys))))
                previous = None
            elif token == "RECT" and previous is not None and tokens[index + 1] == "(":
                end = tokens.index(")", index)
                dx0, dy0, dx1, dy1 = (int(v) for v in tokens[index + 2:end])
                box = (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1)
                shapes.append((net, layer, tuple(v / scale for v in box)))
                index = end + 1
            elif token == "(" and layer is not None:
                here, index = point(tokens, index, previous)
                if previous is not None:
                    half = width / 2.0
                    x0, x1 = sorted((previous[0], here[0]))
                    y0, y1 = sorted((previous[1], here[1]))
                    if x0 == x1:
                        box = (x0 - half, y0, x1 + half, y1)
                    else:
                        box = (x0, y0 - half, x1, y1 + half)
                    shapes.append((net, layer, tuple(v / scale for v in box)))
                previous = here
            elif layer is not None and previous is not None and token not in ORIENTS and token != "+":
                shapes.append((net, "via:" + token, (previous[0] / scale, previous[1] / scale) * 2))
                index += 1
            else:
                index += 1
    return shapes


# ================================================================
# Flow settings
# ================================================================

def read_settings(paths):
    values = {}
    for path in paths:
        try:
            lines = open(path).read().replace("\\\n", " ").splitlines()
        except OSError as error:
            raise InputError(f"cannot read settings {path}: {error}")
        for line in lines:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^(?:export\s+|override\s+)*([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), os.environ.get(m.group(1), m.group(0))), value)
            if operator == "?=" and name in values:
                continue
            if operator == "+=" and name in values:
                value = values[name] + " " + value
            values[name] = value.strip()
    return values


def numbers(values, name, count=None):
    if name not in values:
        raise InputError(f"{name} is not set in the flow settings")
    try:
        result = [float(v) for v in values[name].split()]
    except ValueError:
        raise InputError(f"{name} = {values[name]} is not a list of numbers")
    if count is not None and len(result) not in count:
        raise InputError(f"{name} has {len(result)} numbers")
    return result


# ================================================================
# Geometry
# ================================================================

EPSILON = 1e-4


def overlap(a, b):
    return (a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and
            a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON)


def contains(outer, inner, slack=EPSILON):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def inside(box, region):
    # A shape or a via point that reaches into a region
    if box[0] == box[2] and box[1] == box[3]:
        return (region[0] + EPSILON < box[0] < region[2] - EPSILON and
                region[1] + EPSILON < box[1] < region[3] - EPSILON)
    return overlap(box, region)


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def cell_box(component, view):
    x, y = component["location"]
    width, height = view["width"], view["height"]
    if ORIENTS.get(component["orient"], "R0") in ("R90", "R270", "MYR90", "MXR90"):
        width, height = height, width
    return (x / 1.0, y / 1.0, x + width, y + height)


def placed_point(component, view, point):
    # A point of the unrotated macro, after placement
    x, y = component["location"]
    px, py = point
    orient = ORIENTS.get(component["orient"], "R0")
    if orient in ("MY", "R180"):
        px = view["width"] - px
    if orient in ("MX", "R180"):
        py = view["height"] - py
    return x + px, y + py


FACE_TURNS = {
    "R0": {"S": "S", "N": "N", "W": "W", "E": "E"},
    "MX": {"S": "N", "N": "S", "W": "W", "E": "E"},
    "MY": {"S": "S", "N": "N", "W": "E", "E": "W"},
    "R180": {"S": "N", "N": "S", "W": "E", "E": "W"},
}


def face_of(rect, view):
    x0, y0, x1, y1 = rect
    distances = {"W": x0, "E": view["width"] - x1, "S": y0, "N": view["height"] - y1}
    return min(distances, key=distances.get)


# ================================================================
# Report
# ================================================================

class Report:
    def __init__(self, listed=()):
        self.failures = 0
        self.open = 0
        self.listed = set(listed)

    # A failed item stays a failure unless signoff/pending lists it under
    # floorplan_NAME, and it is then reported as open
    def item(self, name, ok, text, details=()):
        verdict = "PASS" if ok else "OPEN" if f"floorplan_{name}" in self.listed else "FAIL"
        print(f"{verdict}  {name:<16} {text}")
        for line in list(details)[:12]:
            print(f"      {line}")
        if len(details) > 12:
            print(f"      and {len(details) - 12} more")
        if verdict == "FAIL":
            self.failures += 1
        elif verdict == "OPEN":
            self.open += 1


def pending_keys(path):
    keys = set()
    try:
        with open(path) as text:
            for line in text:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    except OSError as error:
        raise InputError(f"cannot read pending list {path}: {error}")
    return keys


# ================================================================
# Outline
# ================================================================

def outline(values, design):
    die = numbers(values, "DIE_AREA", (4, 8))
    core = numbers(values, "CORE_AREA", (12,))
    points = list(zip(core[0::2], core[1::2]))
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    if len(xs) != 3 or len(ys) != 3:
        raise InputError("CORE_AREA is not an L of six corners")
    box = (xs[0], ys[0], xs[2], ys[2])
    if (xs[2], ys[2]) in points:
        raise InputError("CORE_AREA has its notch away from the northeast")
    corner = (xs[1], ys[1])
    if corner not in points:
        raise InputError("CORE_AREA has no inner corner")
    die_box = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
    if any(abs(a - b) > 1e-3 for a, b in zip(die_box, design["die"])):
        raise InputError(f"DIE_AREA {die_box} differs from the DEF's {design['die']}")
    return {"die": die_box, "core": box, "corner": corner, "area": polygon_area(points),
            "notch": (corner[0], corner[1], die_box[2], die_box[3])}


def check_outline(report, geometry):
    core = geometry["core"]
    cx, cy = geometry["corner"]
    half_x = (core[0] + core[2]) / 2
    half_y = (core[1] + core[3]) / 2
    ok = abs(cx - half_x) <= 0.5 and abs(cy - half_y) <= 1.4
    report.item("outline", ok,
                f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, L {geometry['area'] / 1e6:.3f} mm2, "
                f"C at {cx:.2f} {cy:.2f} (quarter notch {'kept' if ok else 'not kept'})")


def check_utilization(report, geometry, design, views, netlist):
    if netlist is None:
        report.item("utilization", False, "no synthesized netlist given, so the floorplan figure is unknown")
        return
    try:
        text = open(netlist).read()
    except OSError as error:
        raise InputError(f"cannot read netlist {netlist}: {error}")
    cells = 0
    area = 0.0
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in views:
            cells += 1
            area += views[master]["width"] * views[master]["height"]
    if cells == 0:
        raise InputError(f"{netlist} holds no cell of the LEF views")
    floorplan = 100.0 * area / geometry["area"]
    placed = 0.0
    for name, component in design["components"].items():
        view = views.get(component["master"])
        if view is None:
            raise InputError(f"no LEF view of {component['master']}")
        if not PHYSICAL.search(component["master"]):
            placed += view["width"] * view["height"]
    placed = 100.0 * placed / geometry["area"]
    ok = abs(floorplan - UTILIZATION) <= UTILIZATION_TOLERANCE
    report.item("utilization", ok,
                f"{floorplan:.2f}% of the L at the floorplan ({cells} cells and macros, target "
                f"{UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}), {placed:.2f}% as placed without taps")


# ================================================================
# Keep-outs
# ================================================================

def check_notch(report, geometry, design, views):
    notch = geometry["notch"]
    inner = (notch[0] + NOTCH_BAND, notch[1] + NOTCH_BAND, notch[2], notch[3])
    faults = []

    hard = [b["box"] for b in design["blockages"] if b["kind"] == "PLACEMENT" and not b["soft"]]
    if not any(contains(box, notch) for box in hard):
        faults.append("no hard placement blockage covers the notch")
    for layer in ("met1", "met2", "met3", "met4", "met5"):
        boxes = [b["box"] for b in design["blockages"] if b["kind"] == "LAYER" and b["layer"] == layer]
        if not any(contains(box, inner) for box in boxes):
            faults.append(f"no {layer} routing blockage covers the notch")

    for name, site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in views:
            raise InputError(f"row {name} has an unknown site {site}")
        box = (x, y, x + max(count_x - 1, 0) * step_x + views[site]["width"],
               y + max(count_y - 1, 0) * step_y + views[site]["height"])
        if overlap(box, notch):
            faults.append(f"row {name} enters the notch")
    for name, component in design["components"].items():
        if component["location"] is None:
            continue
        if overlap(cell_box(component, views[component["master"]]), notch):
            faults.append(f"{name} lies in the notch")
    for net, layer, box in design["special_shapes"] + design["net_shapes"]:
        if inside(box, inner):
            faults.append(f"{net} has a {layer} shape in the notch at {box[0]:.2f} {box[1]:.2f}")
    for name, pin in design["pins"].items():
        for layer, box in pin["shapes"]:
            if overlap(box, notch):
                faults.append(f"pin {name} lies in the notch")
    report.item("notch", not faults,
                f"{notch[0]:.2f} {notch[1]:.2f} to {notch[2]:.2f} {notch[3]:.2f}: "
                f"{'free of cells, rows, wires and grid' if not faults else f'{len(faults)} faults'}", faults)


def macros_of(design, views):
    found = []
    for name, component in design["components"].items():
        view = views.get(component["master"])
        if view and view["class"] == "BLOCK":
            if component["location"] is None:
                raise InputError(f"macro {name} is not placed")
            found.append((name, component, view, cell_box(component, view)))
    if not found:
        raise InputError("the DEF has no macro")
    return found


def check_keepouts(report, design, views, macros, halo):
    faults = []
    hard = [b["box"] for b in design["blockages"] if b["kind"] == "PLACEMENT" and not b["soft"]]
    soft = [b["box"] for b in design["blockages"] if b["kind"] == "PLACEMENT" and b["soft"]]
    for name, component, view, box in macros:
        ring = grow(box, halo)
        samples = []
        steps = 20
        for i in range(steps):
            t = (i + 0.5) / steps
            samples += [(ring[0] + t * (ring[2] - ring[0]), ring[1] + halo / 2),
                        (ring[0] + t * (ring[2] - ring[0]), ring[3] - halo / 2),
                        (ring[0] + halo / 2, ring[1] + t * (ring[3] - ring[1])),
                        (ring[2] - halo / 2, ring[1] + t * (ring[3] - ring[1]))]
        bare = [p for p in samples if not any(b[0] <= p[0] <= b[2] and b[1] <= p[1] <= b[3] for b in hard)]
        if bare:
            faults.append(f"{name} keep-out of {halo:.1f} um is open at {bare[0][0]:.1f} {bare[0][1]:.1f}")
        for other, cell in design["components"].items():
            cell_view = views[cell["master"]]
            if cell_view["class"] == "BLOCK" or cell["location"] is None:
                continue
            if overlap(cell_box(cell, cell_view), ring):
                faults.append(f"{other} stands within {halo:.1f} um of {name}")

    channels = 0
    for i, (name_a, _, _, a) in enumerate(macros):
        for name_b, _, _, b in macros[i + 1:]:
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if not (gap_y < 0 < gap_x < CHANNEL_WIDTH or gap_x < 0 < gap_y < CHANNEL_WIDTH):
                continue
            middle = ((min(a[2], b[2]) + max(a[0], b[0])) / 2, (min(a[3], b[3]) + max(a[1], b[1])) / 2)
            channels += 1
            if not any(s[0] <= middle[0] <= s[2] and s[1] <= middle[1] <= s[3] for s in soft):
                faults.append(f"channel between {name_a} and {name_b} has no soft blockage")
    report.item("keep-outs", not faults,
                f"{len(macros)} macros with {halo:.1f} um hard rings, {channels} channels under soft blockages"
                if not faults else f"{len(faults)} faults", faults)


# ================================================================
# Macros
# ================================================================

def core_edge(geometry, box, face):
    core = geometry["core"]
    cx, cy = geometry["corner"]
    if face == "W":
        return box[0] - core[0]
    if face == "S":
        return box[1] - core[1]
    if face == "E":
        return (core[2] if box[3] <= cy else cx) - box[2]
    return (core[3] if box[2] <= cx else cy) - box[3]


def check_macros(report, geometry, macros):
    faults = []
    cx, cy = geometry["corner"]
    lines = []
    for name, component, view, box in macros:
        orient = ORIENTS.get(component["orient"], "R0")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
        if orient not in FACE_TURNS:
            faults.append(f"{name} is turned to {orient}")
            continue
        turn = FACE_TURNS[orient]
        role = next((r for r, pattern in MACRO_ROLES if re.search(pattern, name)), None)
        if role is None:
            faults.append(f"{name} belongs to no macro group of the plan")
            continue

        # Port 0 uses the south and west faces of the unrotated macro
        data = turn["S"]
        control = turn["W"]
        toward_c = "W" if box[0] >= cx else "E"
        if control != toward_c:
            faults.append(f"{name} turns its control face {control}, away from C")
        if role == "gate list" and data != "S":
            faults.append(f"{name} turns its data face {data}, not south toward C")
        if role == "descriptor cache" and data != "N":
            faults.append(f"{name} turns its data face {data}, not north")
        if role == "frame buffer":
            column = [other for other_name, _, _, other in macros
                      if other_name != name and re.search(MACRO_ROLES[0][1], other_name)
                      and other[0] < box[2] and box[0] < other[2]]
            outward = "S" if all(other[1] > box[1] for other in column) else "N"
            if data != outward:
                faults.append(f"{name} turns its data face {data}, not out ({outward})")

        # Faces that hold port 1's tie pins
        tie_faces = set()
        for pin, data_pin in view["pins"].items():
            if re.fullmatch(r"(csb1|web1|clk1|addr1\[\d+\]|din1\[\d+\]|wmask1\[\d+\])", pin):
                for rect in data_pin["rects"][:1]:
                    tie_faces.add(turn[face_of(rect, view)])
        for face in sorted(tie_faces):
            gap = core_edge(geometry, box, face)
            if gap < TIE_GAP - 1e-6:
                faults.append(f"{name} tie face {face} stands {gap:.2f} um from a core edge")
        for face in (data, control):
            if core_edge(geometry, box, face) < TIE_GAP - 1e-6:
                faults.append(f"{name} port-0 face {face} stands against a core edge")

        # Grid and top edge
        x, y = component["location"]
        for value in (x, y):
            if abs(value / MANUFACTURING_GRID - round(value / MANUFACTURING_GRID)) > 1e-6:
                faults.append(f"{name} is off the manufacturing grid at {x} {y}")
                break
        offset = (box[3] - TOP_OFFSET) % TOP_GRID
        if min(offset, TOP_GRID - offset) > TOP_TOLERANCE:
            faults.append(f"{name} top edge {box[3]:.3f} is {offset:.2f} um off the 6.9 um grid plus 0.8")
        if not contains(geometry["core"], box) or overlap(box, geometry["notch"]):
            faults.append(f"{name} leaves the L core")
        lines.append(f"{name:<24} {orient:<5} data {data} control {control} ties {''.join(sorted(tie_faces))}")

    for i, (name_a, _, _, a) in enumerate(macros):
        for name_b, _, _, b in macros[i + 1:]:
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < MACRO_GAP - 1e-6:
                faults.append(f"{name_a} and {name_b} stand {gap:.2f} um apart")
    report.item("macros", not faults,
                f"{len(macros)} macros, orientation, tie faces {TIE_GAP:.0f} um from core edges, "
                f"{MACRO_GAP:.0f} um apart, top edges on the 6.9 um grid" if not faults else f"{len(faults)} faults",
                faults or lines)


# ================================================================
# Pins
# ================================================================

def side_of(box, geometry):
    die = geometry["die"]
    cx, cy = geometry["corner"]
    touch = 0.01
    if abs(box[0] - die[0]) < touch:
        return "west"
    if abs(box[1] - die[1]) < touch:
        return "south"
    if abs(box[2] - cx) < touch and box[1] >= cy - touch:
        return "wall"
    if abs(box[3] - cy) < touch and box[0] >= cx - touch:
        return "floor"
    if abs(box[2] - die[2]) < touch:
        return "east"
    if abs(box[3] - die[3]) < touch:
        return "north"
    return "inside"


def check_pins(report, geometry, design):
    core = geometry["core"]
    cx, cy = geometry["corner"]
    scale_y = (core[3] - core[1]) / PLAN_HEIGHT
    scale_x = (core[2] - core[0]) / PLAN_WIDTH
    slack = 1.5
    faults = []
    counts = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["placed"] or not pin["shapes"]:
            faults.append(f"{name} is not placed")
            continue
        layer, box = pin["shapes"][0]
        if layer not in PIN_LAYERS:
            faults.append(f"{name} is on {layer}")
        side = side_of(box, geometry)
        counts[side] = counts.get(side, 0) + 1
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        match = next(((label, kind, span) for label, pattern, kind, span in INTERFACES if re.search(pattern, name)), None)
        if match is None:
            faults.append(f"{name} belongs to no interface of the plan")
            continue
        label, kind, span = match
        if kind == "west":
            low, high = (core[1] + v * scale_y for v in span)
            ok = side == "west" and low - slack <= y <= high + slack
        elif kind == "wall":
            low, high = (cy + v * scale_y for v in span)
            ok = side == "wall" and low - slack <= y <= high + slack
        elif kind == "floor":
            low, high = (cx + v * scale_x for v in span)
            ok = side == "floor" and low - slack <= x <= high + slack
        elif kind == "corner":
            ok = side in ("wall", "floor") and abs(x - cx) + abs(y - cy) <= span[1]
        elif kind == "below C":
            ok = side == "south" and abs(x - cx) <= span[1]
        else:
            ok = side == "south"
        if not ok:
            faults.append(f"{name} ({label}) sits on the {side} side at {x:.2f} {y:.2f}")
    summary = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
    report.item("pins", not faults, f"{sum(counts.values())} signal pins: {summary}", faults)


def check_feeds(report, geometry, design):
    die = geometry["die"]
    faults = []
    counts = {}
    for name, pin in design["pins"].items():
        if not (pin["special"] or pin["use"] in ("POWER", "GROUND")):
            continue
        for layer, box in pin["shapes"]:
            if abs(box[0] - die[0]) < 0.01 and layer == "met5":
                side = "west"
            elif abs(box[1] - die[1]) < 0.01 and layer == "met4":
                side = "south"
            else:
                side = None
                faults.append(f"{name} has a {layer} pin at {box[0]:.2f} {box[1]:.2f}, off the feed edges")
            if side:
                counts[(name, side)] = counts.get((name, side), 0) + 1
    for net in ("VPWR", "VGND"):
        for side in ("west", "south"):
            if not counts.get((net, side)):
                faults.append(f"{net} has no pin on the {side} edge")
    summary = ", ".join(f"{net} {side} {count}" for (net, side), count in sorted(counts.items()))
    report.item("supply feeds", not faults, summary or "no supply pin", faults)


# ================================================================
# Connectivity
# ================================================================

class Netlist:
    def __init__(self, design, views):
        self.design = design
        self.views = views
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        for net, data in design["nets"].items():
            for inst, pin in data["connections"]:
                if inst == "PIN":
                    direction = design["pins"].get(pin, {}).get("direction") or "INPUT"
                    driving = direction == "INPUT"
                else:
                    component = design["components"].get(inst)
                    if component is None:
                        raise InputError(f"net {net} names no component {inst}")
                    view = views.get(component["master"])
                    if view is None:
                        raise InputError(f"no LEF view of {component['master']}")
                    lef_pin = view["pins"].get(pin)
                    if lef_pin is None:
                        raise InputError(f"{component['master']} has no pin {pin}")
                    driving = lef_pin["direction"] == "OUTPUT"
                self.pin_net[(inst, pin)] = net
                (self.drivers if driving else self.loads).setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def outputs(self, inst):
        view = self.views[self.master(inst)]
        return [p for p, d in view["pins"].items() if d["direction"] == "OUTPUT" and (inst, p) in self.pin_net]


def in_unit(inst, unit):
    return re.match(rf"^{re.escape(unit)}[./]", inst) is not None


def clock_sinks(netlist, roots):
    # Sinks reached from each root net through buffers, inverters and clock
    # gates, as {(inst, pin): root}. A port's trace stops at the clock
    # controllers, whose outputs are roots of their own.
    sinks = {}
    for root, nets in roots.items():
        seen = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in netlist.loads.get(net, []):
                if inst == "PIN":
                    continue
                master = netlist.master(inst)
                if not root.startswith("u_occ") and (in_unit(inst, "u_occ_tx") or in_unit(inst, "u_occ_sys")):
                    continue
                if PASS_CELLS.search(master) or (CLOCK_GATES.search(master) and pin == "CLK"):
                    queue += [netlist.pin_net[(inst, out)] for out in netlist.outputs(inst)]
                elif pin in CLOCK_PINS:
                    sinks.setdefault((inst, pin), root)
    return sinks


def clock_roots(netlist, design):
    roots = {}
    for unit in ("u_occ_tx", "u_occ_sys"):
        members = [i for i in design["components"] if in_unit(i, unit)]
        if not members:
            raise InputError(f"no cell of {unit} in the DEF")
        outputs = []
        for inst in members:
            for pin in netlist.outputs(inst):
                net = netlist.pin_net[(inst, pin)]
                if any(i != "PIN" and not in_unit(i, unit) for i, _ in netlist.loads.get(net, [])):
                    outputs.append(net)
        if not outputs:
            raise InputError(f"{unit} drives nothing outside itself")
        roots[unit] = outputs
    for port in ("clk_tx", "clk_sys", "scan_clk"):
        net = netlist.pin_net.get(("PIN", port))
        if net is None:
            raise InputError(f"port {port} has no net")
        roots[port] = [net]
    return roots


def check_reach(report, geometry, design, views, netlist, sinks):
    cx, cy = geometry["corner"]
    worst = (0.0, None)
    count = 0
    faults = []
    for (inst, pin), root in sinks.items():
        if root != "u_occ_tx":
            continue
        component = design["components"][inst]
        view = views[component["master"]]
        if component["location"] is None:
            faults.append(f"{inst} is not placed")
            continue
        if view["class"] == "BLOCK":
            rect = view["pins"][pin]["rects"][0]
            x, y = placed_point(component, view, ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
        else:
            box = cell_box(component, view)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = abs(x - cx) + abs(y - cy)
        count += 1
        if distance > worst[0]:
            worst = (distance, f"{inst}/{pin}")
        if distance > REACH:
            faults.append(f"{inst}/{pin} at {x:.1f} {y:.1f} is {distance:.1f} um from C")
    if count == 0:
        faults.append("no register is clocked through u_occ_tx")
    report.item("clock reach", not faults,
                f"{count} clk_tx sinks, farthest {worst[1]} at {worst[0]:.1f} um from C (limit {REACH:.0f})",
                faults)


# ================================================================
# Scan chains
# ================================================================

def scan_flops(netlist):
    return {inst for inst, component in netlist.design["components"].items()
            if "SCD" in netlist.views[component["master"]]["pins"]
            and "SCE" in netlist.views[component["master"]]["pins"]}


def follow(netlist, net, seen):
    # Loads behind a net through buffers and inverters
    found = []
    queue = [net]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if inst != "PIN" and PASS_CELLS.search(netlist.master(inst)):
                queue += [netlist.pin_net[(inst, out)] for out in netlist.outputs(inst)]
            else:
                found.append((inst, pin))
    return found


def driver_flop(netlist, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            return None
        inst, pin = drivers[0]
        master = netlist.master(inst)
        if PASS_CELLS.search(master):
            net = netlist.pin_net.get((inst, "A"))
            continue
        return inst if "CLK" in netlist.views[master]["pins"] else None
    return None


def gated_outputs(netlist, loads):
    # Scan outputs that a chain's last flop reaches through one logic cell
    found = []
    for inst, pin in loads:
        if inst == "PIN" or "CLK" in netlist.views[netlist.master(inst)]["pins"]:
            continue
        for output in netlist.outputs(inst):
            for load, port in follow(netlist, netlist.pin_net[(inst, output)], set()):
                if load == "PIN" and port.startswith("scan_out"):
                    found.append((port, inst))
    return found


def check_scan(report, design, netlist, sinks):
    flops = scan_flops(netlist)
    domain = {}
    for (inst, pin), root in sinks.items():
        domain.setdefault(inst, CLOCK_OF_ROOT.get(root, root))
    chains = []
    faults = []
    missing = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = netlist.pin_net.get(("PIN", port))
        if net is None:
            missing.append(port)
            continue
        chain = []
        seen = set()
        end = None
        while True:
            loads = follow(netlist, net, seen)
            next_flops = [i for i, p in loads if p == "SCD" and i in flops]
            outputs = [p for i, p in loads if i == "PIN" and p.startswith("scan_out")]
            if outputs and not next_flops:
                end = outputs[0]
                break
            if chain and not next_flops:
                for port, gate in gated_outputs(netlist, loads)[:1]:
                    end = port
                    faults.append(f"chain {index} reaches {port} through {gate} ({netlist.master(gate)})")
                break
            if len(next_flops) > 1:
                faults.append(f"chain {index} branches after {len(chain)} flops")
            if len(next_flops) != 1:
                break
            flop = next_flops[0]
            if flop in chain:
                faults.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            outputs = [p for p in ("Q", "Q_N") if (flop, p) in netlist.pin_net]
            if not outputs:
                break
            net = netlist.pin_net[(flop, outputs[0])]
        chains.append((index, chain, end))

    stitched = [c for c in chains if c[1]]
    if not stitched:
        report.item("scan chains", False,
                    f"not stitched: no scan_in port reaches a scan flop ({len(flops)} scan flops in the design)")
        return
    for index, chain, end in chains:
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ({len(chain)} flops) ends at {end or 'no scan_out port'}")
        domains = {domain.get(flop, "unclocked") for flop in chain}
        clock = "clk_tx" if index < CLK_TX_CHAINS else "clk_sys"
        if len(domains) > 1:
            faults.append(f"chain {index} mixes {', '.join(sorted(domains))}")
        elif chain and domains != {clock}:
            faults.append(f"chain {index} is {domains.pop()}, but its ports are timed against {clock}")
        if chain:
            last = chain[-1]
            data = netlist.pin_net.get((last, "D"))
            source = driver_flop(netlist, data) if data else None
            if source in domain and domain[source] != domain.get(last):
                faults.append(f"chain {index} ends on {last}, first stage of a synchronizer from {domain.get(source)}")
    if missing:
        faults.append(f"{len(missing)} scan inputs are missing or unconnected, {missing[0]} first")
    lengths = [len(c[1]) for c in chains]
    chained = sum(lengths)
    report.item("scan chains", not faults and len(chains) == CHAINS,
                f"{len(stitched)} of {CHAINS} chains stitched, {chained} of {len(flops)} scan flops, "
                f"lengths {min(lengths)} to {max(lengths)}, ports 0 to {CLK_TX_CHAINS - 1} for clk_tx and "
                f"{CLK_TX_CHAINS} to {CHAINS - 1} for clk_sys", faults)


# ================================================================
# Routing layers
# ================================================================

def check_layers(report, values, design):
    faults = []
    top = values.get("MAX_ROUTING_LAYER")
    if top is None:
        faults.append("MAX_ROUTING_LAYER is not set, and the platform's default is met5")
    elif top not in SIGNAL_LAYERS:
        faults.append(f"MAX_ROUTING_LAYER is {top}")
    bottom = values.get("MIN_ROUTING_LAYER", "met1")
    if bottom not in SIGNAL_LAYERS:
        faults.append(f"MIN_ROUTING_LAYER is {bottom}")
    for name in ("MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        if name in values and values[name] not in SIGNAL_LAYERS:
            faults.append(f"{name} is {values[name]}")
    wires = 0
    for net, layer, box in design["net_shapes"]:
        wires += 1
        if layer.startswith("via:"):
            if re.search(r"(via4|M4M5|met4_met5|via5)", layer, re.I):
                faults.append(f"net {net} has a {layer[4:]} up to met5")
        elif layer not in SIGNAL_LAYERS + ("li1",):
            faults.append(f"net {net} runs on {layer}")
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"pin {name} is on {layer}")
    report.item("routing layers", not faults,
                f"signals on {bottom} to {top}, {wires} signal wire shapes and pins in the DEF checked", faults)


# ================================================================
# Main
# ================================================================

def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk_root, "sky130A/libs.ref/sky130_sram_macros/lef")
    return [os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"),
            os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
            os.path.join(sram, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
            os.path.join(sram, "sky130_sram_1kbyte_1rw1r_32x256_8.lef")]


def read_sites(path, views):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error}")
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            views[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                     "class": "SITE", "pins": {}}


def main():
    parser = argparse.ArgumentParser(description="Check a placed txe DEF against the floorplan targets")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings (make syntax)")
    parser.add_argument("--netlist", help="synthesized netlist that sized the floorplan")
    parser.add_argument("--lef", action="append", help="LEF view, repeated (default: the kit's)")
    parser.add_argument("--pending", help="pending list whose floorplan_NAME rows leave item NAME open")
    args = parser.parse_args()

    try:
        report = Report(pending_keys(args.pending) if args.pending else ())
        views = {}
        for path in args.lef or default_lefs():
            if path.endswith(".tlef"):
                read_sites(path, views)
            else:
                read_lef(path, views)
        values = read_settings(args.settings)
        design = read_def(args.def_file)
        for name, component in design["components"].items():
            if component["master"] not in views:
                raise InputError(f"no LEF view of {component['master']} ({name})")
        geometry = outline(values, design)
        halo = numbers(values, "MACRO_PLACE_HALO", (1, 2))[0]
        macros = macros_of(design, views)
        netlist = Netlist(design, views)
        sinks = clock_sinks(netlist, clock_roots(netlist, design))

        check_outline(report, geometry)
        check_utilization(report, geometry, design, views, args.netlist)
        check_notch(report, geometry, design, views)
        check_keepouts(report, design, views, macros, halo)
        check_macros(report, geometry, macros)
        check_pins(report, geometry, design)
        check_feeds(report, geometry, design)
        check_reach(report, geometry, design, views, netlist, sinks)
        check_scan(report, design, netlist, sinks)
        check_layers(report, values, design)
    except InputError as error:
        print(f"FAIL  input            {error}")
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL  input            cannot parse the inputs: {type(error).__name__} {error}")
        return 2

    verdict = "FAIL" if report.failures else "OPEN" if report.open else "PASS"
    print(f"{verdict}  floorplan        {report.failures} of 10 items failed, {report.open} open and listed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
