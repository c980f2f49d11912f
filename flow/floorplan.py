#!/usr/bin/env python3
# ----------------------------------------------------------------
# floorplan.py : L outline, macros and pins of txe
# ----------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# ================================================================
# Targets
# ================================================================

PLAN_WIDTH    = 2900.0
PLAN_HEIGHT   = 2320.0

# The outline was frozen with the RTL: the bounding box of the L that
# the frozen netlist filled to the starting 46%. Utilization now follows
# from the netlist.
DIE_WIDTH     = 2973.44
DIE_HEIGHT    = 2382.72

# Lengths below are in nm, the database unit
SITE          = 460
ROW           = 2720
MARGIN_X      = 22 * SITE
MARGIN_Y      = 4 * ROW

HALO          = 10000
TIE_GAP       = 30000
MACRO_GAP_MIN = 50000
MACRO_GAP     = 60000
ARM_CHANNEL   = 160000
ROW_MIN       = 14000
TOP_GRID      = 6900
TOP_OFFSET    = 800

REACH         = 2000000
REACH_MARGIN  = 20000

FRAME_SOUTH_MIN = 100000
FRAME_NORTH_MIN = 80000
ARM_SOUTH_GAP   = 150000
ARM_NORTH_MIN   = 100000
ARM_WEST_MIN    = 60000
HUB_MIN         = 200000

PIN_LENGTH      = 2000
PIN_WIDTH       = {"met2": 280, "met3": 300}
NOTCH_CLEARANCE = 1000

# Pin ranges on the plan's outline, in um from the core origin or from C
WEST_RANGE    = (200.0, 1450.0)
WALL_RANGE    = (10.0, 340.0)
FLOOR_RANGE   = (20.0, 750.0)
SOUTH_RANGE   = (725.0, 30.0)
CORNER_OFFSET = 3.0

MACRO_ROLES = {
    "fb":   r"u_fb_ram(\d+)",
    "gcl":  r"u_gcl_ram(\d+)",
    "desc": r"u_desc_ram(\d+)",
}


def um(value):
    return value / 1000.0


def fail(message):
    sys.exit(f"floorplan.py: {message}")


# ================================================================
# LEF views
# ================================================================

def lef_pins(body):
    # Pin names hold brackets, so each END line is matched literally
    for start in re.finditer(r"^\s*PIN\s+(\S+)\s*$", body, re.M):
        name = start.group(1)
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$", re.M).search(body, start.end())
        if end is None:
            fail(f"LEF pin {name} has no END")
        yield name, body[start.end():end.start()]


def read_lef(path, macros):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        if not size:
            continue
        pins = {}
        for pin_name, pin_body in lef_pins(body):
            rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
            if rects:
                pins[pin_name] = [tuple(round(float(v) * 1000) for v in rect) for rect in rects]
        macros[name] = {
            "width": round(float(size.group(1)) * 1000),
            "height": round(float(size.group(2)) * 1000),
            "class": kind.group(1) if kind else "",
            "pins": pins,
        }


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk_root, "sky130A/libs.ref/sky130_sram_macros/lef")
    return [
        os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
        os.path.join(sram, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
        os.path.join(sram, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
    ]


# ================================================================
# Netlist
# ================================================================

def read_netlist(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    cells = 0
    area = 0
    blocks = []
    for master, name in instances:
        if master not in masters:
            continue
        view = masters[master]
        if view["class"] == "BLOCK":
            blocks.append((name.lstrip("\\"), master))
        else:
            cells += 1
            area += view["width"] * view["height"]
    if cells == 0:
        fail(f"no standard cell of the kit found in {path}")
    return cells, area / 1e6, blocks


def assign_roles(blocks):
    roles = {}
    for name, master in blocks:
        for role, pattern in MACRO_ROLES.items():
            match = re.search(rf"(^|[./]){pattern}([./]|$)", name)
            if match:
                key = (role, int(match.group(2)))
                if key in roles:
                    fail(f"two macros match {role}{key[1]}: {roles[key][0]} and {name}")
                roles[key] = (name, master)
    expected = [("fb", i) for i in range(4)] + [("gcl", i) for i in range(2)] + [("desc", i) for i in range(2)]
    missing = [f"{role}{index}" for role, index in expected if (role, index) not in roles]
    if missing or len(roles) != len(blocks):
        fail(f"macros found {sorted(n for n, _ in blocks)}, missing roles {missing}")
    return roles


# ================================================================
# Geometry functions
# ================================================================

def snap_down(value, step):
    return (value // step) * step


def snap_up(value, step):
    return -((-value) // step) * step


def top_snap_up(top):
    steps = -((-(top - TOP_OFFSET)) // TOP_GRID)
    return steps * TOP_GRID + TOP_OFFSET


def transform(point, origin, orient, view):
    px, py = point
    x, y = origin
    width, height = view["width"], view["height"]
    if orient in ("MY", "R180"):
        px = width - px
    if orient in ("MX", "R180"):
        py = height - py
    return x + px, y + py


def clock_pins(view):
    points = []
    for name in ("clk0", "clk1"):
        for rect in view["pins"].get(name, [])[:1]:
            points.append((name, ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)))
    if not points:
        fail("macro view has no clk0 or clk1 pin")
    return points


def reach(point, corner):
    return abs(point[0] - corner[0]) + abs(point[1] - corner[1])


# ================================================================
# Outline
# ================================================================

def outline(fb_view, ram_view):
    # The die is given. Its margins to the core and the notch at half
    # width and half height must fall on whole sites and rows.
    width = round(DIE_WIDTH * 1000)
    height = round(DIE_HEIGHT * 1000)
    half_width, odd_x = divmod(width - 2 * MARGIN_X, 2)
    half_height, odd_y = divmod(height - 2 * MARGIN_Y, 2)
    if odd_x or odd_y or half_width % SITE or half_height % ROW:
        fail(f"die of {DIE_WIDTH} x {DIE_HEIGHT} um does not halve into whole sites and rows")

    half_width_min = 2 * fb_view["width"] + MACRO_GAP_MIN + TIE_GAP
    frame_stack = FRAME_SOUTH_MIN + 2 * fb_view["height"] + MACRO_GAP + FRAME_NORTH_MIN + 2 * TOP_GRID
    arm_stack = ARM_SOUTH_GAP + 2 * ram_view["height"] + MACRO_GAP + ARM_NORTH_MIN + 2 * TOP_GRID
    if half_width < half_width_min or half_height < max(frame_stack, arm_stack):
        fail(f"die of {DIE_WIDTH} x {DIE_HEIGHT} um is too small for the macro rows")

    core = (MARGIN_X, MARGIN_Y, MARGIN_X + 2 * half_width, MARGIN_Y + 2 * half_height)
    die = (0, 0, width, height)
    corner = (core[0] + half_width, core[1] + half_height)
    return die, core, corner


# ================================================================
# Frame buffer, south arm east half
# ================================================================

def place_frame_buffer(core, corner, view):
    width, height = view["width"], view["height"]
    half = core[2] - corner[0]
    spare = half - 2 * width - TIE_GAP
    if spare < MACRO_GAP_MIN:
        fail(f"frame buffer row does not fit a half of {um(half)} um")
    channel = min(spare, MACRO_GAP)
    inset = min(spare - channel, HALO)
    west = snap_up(corner[0] + inset, SITE)
    east = snap_down(west + width + channel, SITE)
    if east - west - width < MACRO_GAP_MIN or core[2] - east - width < TIE_GAP:
        fail("frame buffer columns break the macro or tie gaps")

    # The lower row is raised until the far clock pin of its east macro lies
    # within the clock reach of C.
    lowest = core[1] + FRAME_SOUTH_MIN
    for name, point in clock_pins(view):
        for x in (west, east):
            px, py = transform(point, (x, 0), "R0", view)
            budget = REACH - REACH_MARGIN - abs(px - corner[0])
            lowest = max(lowest, corner[1] - budget - py)
    lower_top = top_snap_up(lowest + height)
    upper_top = top_snap_up(lower_top + MACRO_GAP + height)
    if corner[1] - upper_top < FRAME_NORTH_MIN:
        fail(f"frame buffer rows leave {um(corner[1] - upper_top)} um below the notch")

    lower = lower_top - height
    upper = upper_top - height
    return [
        (("fb", 0), (west, lower), "R0"),
        (("fb", 1), (east, lower), "R0"),
        (("fb", 2), (west, upper), "MX"),
        (("fb", 3), (east, upper), "MX"),
    ]


# ================================================================
# Gate lists and descriptor cache, west arm upper half
# ================================================================

def place_west_arm(core, corner, view):
    width, height = view["width"], view["height"]
    gate_top = top_snap_up(corner[1] + ARM_SOUTH_GAP + height)
    cache_top = top_snap_up(gate_top + MACRO_GAP + height)
    if core[3] - cache_top < ARM_NORTH_MIN:
        fail(f"descriptor cache leaves {um(core[3] - cache_top)} um below the north edge")
    gate = gate_top - height
    cache = cache_top - height

    # Control faces point east toward C, so the pair moves east until every
    # clock pin lies within the clock reach.
    west = core[0] + ARM_WEST_MIN
    for y, orient in ((gate, "MY"), (cache, "R180")):
        for offset in (0, width + MACRO_GAP):
            for name, point in clock_pins(view):
                px, py = transform(point, (offset, y), orient, view)
                budget = REACH - REACH_MARGIN - abs(py - corner[1])
                west = max(west, corner[0] - budget - px)
    # The descriptor cache's port-0 faces look north, so its data and
    # address nets run down the channel between the columns to the hub.
    # At 60 um wide, their turn east under the gate lists overflowed met1.
    west = snap_up(west, SITE)
    east = snap_up(west + width + ARM_CHANNEL, SITE)
    if corner[0] - (east + width) < HUB_MIN:
        fail(f"west arm macros leave {um(corner[0] - east - width)} um beside C")
    return [
        (("gcl", 0), (west, gate), "MY"),
        (("gcl", 1), (east, gate), "MY"),
        (("desc", 0), (west, cache), "R180"),
        (("desc", 1), (east, cache), "R180"),
    ]


# ================================================================
# Channels between macros
# ================================================================

def boxes(placements, views):
    result = {}
    for role, origin, orient, master in placements:
        view = views[master]
        result[role] = (origin[0], origin[1], origin[0] + view["width"], origin[1] + view["height"])
    return result


def channels(box):
    soft = []
    pairs = ((("fb", 0), ("fb", 1)), (("fb", 2), ("fb", 3)),
             (("gcl", 0), ("gcl", 1)), (("desc", 0), ("desc", 1)))
    for west, east in pairs:
        a, b = box[west], box[east]
        soft.append((a[2] + HALO, max(a[1], b[1]), b[0] - HALO, min(a[3], b[3])))
    for lower, upper in ((pairs[0], pairs[1]), (pairs[2], pairs[3])):
        low = [box[r] for r in lower]
        high = [box[r] for r in upper]
        soft.append((min(b[0] for b in low), max(b[3] for b in low) + HALO,
                     max(b[2] for b in low), min(b[1] for b in high) - HALO))
    return soft


def check_gaps(core, corner, box):
    # Tie faces need their gap, and a row piece beside a macro keeps a tap
    for role, (x0, y0, x1, y1) in box.items():
        label = f"{role[0]}{role[1]}"
        east_edge = core[2] if y1 <= corner[1] else corner[0]
        north_edge = core[3] if x1 <= corner[0] else corner[1]
        beside = [b for r, b in box.items() if r != role and b[1] < y1 and y0 < b[3]]
        left = max([(core[0], HALO)] + [(b[2], 2 * HALO) for b in beside if b[2] <= x0])
        right = min([(east_edge, HALO)] + [(b[0], 2 * HALO) for b in beside if b[0] >= x1])
        for gap, halos in ((x0 - left[0], left[1]), (right[0] - x1, right[1])):
            if gap < TIE_GAP or 0 < gap - halos < ROW_MIN:
                fail(f"{label} leaves a gap of {um(gap)} um beside it")
        if y0 - core[1] < TIE_GAP or north_edge - y1 < TIE_GAP:
            fail(f"{label} stands within {um(TIE_GAP)} um of a core edge")


# ================================================================
# Pins
# ================================================================

def pin_sides(die, core, corner):
    height = (core[3] - core[1]) / 1000.0
    width = (core[2] - core[0]) / 1000.0
    scale_y = height / PLAN_HEIGHT
    scale_x = width / PLAN_WIDTH
    cx, cy = um(corner[0]), um(corner[1])
    west = tuple(um(core[1]) + v * scale_y for v in WEST_RANGE)
    wall = tuple(cy + v * scale_y for v in WALL_RANGE)
    floor = tuple(cx + v * scale_x for v in FLOOR_RANGE)
    south_west = (cx - SOUTH_RANGE[0] * scale_x, cx - SOUTH_RANGE[1] * scale_x)
    south_east = (cx + SOUTH_RANGE[1] * scale_x, cx + SOUTH_RANGE[0] * scale_x)
    return {
        "west": west,
        "wall": wall,
        "floor": floor,
        "south_west": south_west,
        "south_east": south_east,
        "clk_tx": cx + CORNER_OFFSET,
        "rst_tx_n": cy + CORNER_OFFSET,
        "scan_clk": cx,
    }


# ================================================================
# Tcl output
# ================================================================

def tcl_box(box):
    return " ".join(f"{um(v):.3f}" for v in box)

def write_footprint(path, die, core, corner, sides, source):
    cx, cy = um(corner[0]), um(corner[1])
    met2 = um(PIN_WIDTH["met2"])
    met3 = um(PIN_WIDTH["met3"])
    length = um(PIN_LENGTH)
    text = f"""\
# ----------------------------------------------------------------
# footprint.tcl : notch keep-outs and pins of txe
# ----------------------------------------------------------------

# Written by flow/floorplan.py from {source}

# The flow sources this file inside a procedure, so the procedures below
# look the database up themselves.
proc to_dbu {{value}} {{
  return [expr {{round($value * [[ord::get_db_block] getDbUnitsPerMicron])}}]
}}

# ================================================================
# Notch
# ================================================================

# The MAC and PCS own the northeast quarter up to the die edge. The
# routing keep-outs start {um(NOTCH_CLEARANCE):.1f} um inside its faces, so that pins end
# flush with the faces and the edge rails keep their vias.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign [lmap value {{{cx:.3f} {cy:.3f} {um(die[2]):.3f} {um(die[3]):.3f}}} {{to_dbu $value}}] x0 y0 x1 y1
set clearance [to_dbu {um(NOTCH_CLEARANCE):.3f}]

odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {{met1 met2 met3 met4 met5}} {{
  odb::dbObstruction_create $block [$tech findLayer $layer] \\
    [expr {{$x0 + $clearance}}] [expr {{$y0 + $clearance}}] $x1 $y1
}}

# ================================================================
# Pins
# ================================================================

# Ports matching a pattern, ordered by name then bit, or by bit then name
proc outline_ports {{pattern {{order name}}}} {{
  set found {{}}
  foreach term [[ord::get_db_block] getBTerms] {{
    set name [$term getName]
    if {{[$term getSigType] in {{POWER GROUND}} || ![regexp -- $pattern $name]}} {{
      continue
    }}
    if {{![regexp {{^(.*)\[(\d+)\]$}} $name -> base bit]}} {{
      set base $name
      set bit 0
    }}
    lappend found [list $base $bit $name]
  }}
  if {{[llength $found] == 0}} {{
    utl::error FLW 901 "no port matches $pattern"
  }}
  if {{$order eq "bit"}} {{
    set found [lsort -integer -index 1 [lsort -dictionary -index 0 $found]]
  }} else {{
    set found [lsort -dictionary -index 0 [lsort -integer -index 1 $found]]
  }}
  return [lmap entry $found {{lindex $entry 2}}]
}}

# Routing track nearest a coordinate, in um
proc track_nearest {{layer value across}} {{
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {{$across eq "x" ? [$grid getGridX] : [$grid getGridY]}}]
  set origin [lindex $lines 0]
  set step [expr {{[lindex $lines 1] - $origin}}]
  set index [expr {{round(([to_dbu $value] - $origin) / double($step))}}]
  return [expr {{($origin + $index * $step) / 1000.0}}]
}}

# West and south pins sit on die edges. Wall and floor pins end flush
# with the notch's faces, inside the die.
proc place_port {{name side along}} {{
  switch $side {{
    west {{
      set location [list {um(die[0]) + length / 2:.3f} [track_nearest met3 $along y]]
      place_pin -pin_name $name -layer met3 -location $location -pin_size {{{length:.3f} {met3:.3f}}}
    }}
    wall {{
      set location [list {cx - length / 2:.3f} [track_nearest met3 $along y]]
      place_pin -pin_name $name -layer met3 -location $location -pin_size {{{length:.3f} {met3:.3f}}}
    }}
    south {{
      set location [list [track_nearest met2 $along x] {um(die[1]) + length / 2:.3f}]
      place_pin -pin_name $name -layer met2 -location $location -pin_size {{{met2:.3f} {length:.3f}}}
    }}
    floor {{
      set location [list [track_nearest met2 $along x] {cy - length / 2:.3f}]
      place_pin -pin_name $name -layer met2 -location $location -pin_size {{{met2:.3f} {length:.3f}}}
    }}
  }}
}}

proc spread_ports {{names side from to}} {{
  set count [llength $names]
  set pitch [expr {{$count > 1 ? ($to - $from) / double($count - 1) : 0.0}}]
  for {{set index 0}} {{$index < $count}} {{incr index}} {{
    place_port [lindex $names $index] $side [expr {{$count > 1 ? $from + $index * $pitch : ($from + $to) / 2.0}}]
  }}
}}

# Fabric side
set fabric [concat [outline_ports {{^axi_ar}}] [outline_ports {{^axi_r}}] \\
  [outline_ports {{^clk_sys$}}] [outline_ports {{^rst_sys_n$}}] [outline_ports {{^sts_}}]]
spread_ports $fabric west {sides["west"][0]:.3f} {sides["west"][1]:.3f}

# MAC stream and PTP time at the notch
spread_ports [outline_ports {{^tx_}}]  wall  {sides["wall"][0]:.3f} {sides["wall"][1]:.3f}
spread_ports [outline_ports {{^ptp_}}] floor {sides["floor"][0]:.3f} {sides["floor"][1]:.3f}
place_port clk_tx   floor {sides["clk_tx"]:.3f}
place_port rst_tx_n wall  {sides["rst_tx_n"]:.3f}

# Test pins, scan_clk straight below C. The clk_sys chains (13 to 15)
# lie west, about the fetch unit, so their ports lead the west group.
set test_west [concat [outline_ports {{^scan_(in|out)\[1[3-5]\]$}} bit] \\
  [outline_ports {{^scan_(in|out)\[[0-4]\]$}} bit] \\
  [outline_ports {{^test_mode$}}] [outline_ports {{^scan_en$}}]]
set test_east [outline_ports {{^scan_(in|out)\[([5-9]|1[0-2])\]$}} bit]
spread_ports $test_west south {sides["south_west"][0]:.3f} {sides["south_west"][1]:.3f}
spread_ports $test_east south {sides["south_east"][0]:.3f} {sides["south_east"][1]:.3f}
place_port scan_clk south {sides["scan_clk"]:.3f}

foreach term [$block getBTerms] {{
  if {{[$term getSigType] ni {{POWER GROUND}} && [llength [$term getBPins]] == 0}} {{
    utl::error FLW 902 "port [$term getName] has no place on the outline"
  }}
}}
"""
    open(path, "w").write(text)


def write_macros(path, placements, soft, source):
    slots = []
    for (role, index), (x, y), orient, master in placements:
        pattern = MACRO_ROLES[role].replace(r"(\d+)", str(index))
        slots.append(f"  {pattern:<12} {um(x):9.3f} {um(y):9.3f} {orient}")
    regions = [f"  {{{tcl_box(box)}}}" for box in soft]
    slot_lines = "\n".join(slots)
    region_lines = "\n".join(regions)
    text = f"""\
# ----------------------------------------------------------------
# macros.tcl : SRAM placement, keep-outs and channels of txe
# ----------------------------------------------------------------

# Written by flow/floorplan.py from {source}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  {um(HALO):.3f}

# ================================================================
# Macros
# ================================================================

# Lower left corner and orientation of each SRAM, found by its wrapper's
# instance name. Top edges stand 0.8 um above a multiple of 6.9 um.
set slots {{
{slot_lines}
}}

foreach {{pattern x y orient}} $slots {{
  set found {{}}
  foreach inst [$block getInsts] {{
    if {{[[$inst getMaster] isBlock] && [regexp -- "(^|\\[./\\])${{pattern}}(\\[./\\]|\\$)" [$inst getName]]}} {{
      lappend found $inst
    }}
  }}
  if {{[llength $found] != 1}} {{
    utl::error FLW 903 "[llength $found] macros match $pattern"
  }}
  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orient -exact
}}

foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock] && ![$inst isFixed]}} {{
    utl::error FLW 904 "macro [$inst getName] has no slot"
  }}
}}

# ================================================================
# Keep-outs
# ================================================================

# A hard ring around each macro, outside its own outline
set ring [expr {{round($halo * $dbu)}}]
foreach inst [$block getInsts] {{
  if {{![[$inst getMaster] isBlock]}} {{
    continue
  }}
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbBlockage_create $block [expr {{$x0 - $ring}}] [expr {{$y0 - $ring}}] [expr {{$x1 + $ring}}] $y0
  odb::dbBlockage_create $block [expr {{$x0 - $ring}}] $y1 [expr {{$x1 + $ring}}] [expr {{$y1 + $ring}}]
  odb::dbBlockage_create $block [expr {{$x0 - $ring}}] $y0 $x0 $y1
  odb::dbBlockage_create $block $x1 $y0 [expr {{$x1 + $ring}}] $y1
}}

# Global placement leaves the channels to tie cells and buffers
set channels {{
{region_lines}
}}
foreach region $channels {{
  create_blockage -region $region -soft
}}

# Rows under the keep-outs go, and so do pieces too short for a tap
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width {um(ROW_MIN):.3f}

# The strip between the frame buffer and the notch floor at C
source $::env(PROJECT_ROOT)/flow/passage.tcl
"""
    open(path, "w").write(text)


def write_settings(path, die, core, corner, footprint, macros):
    x0, y0, x1, y1 = (f"{um(v):.3f}" for v in core)
    cx, cy = (f"{um(v):.3f}" for v in corner)
    dx1, dy1 = f"{um(die[2]):.3f}", f"{um(die[3]):.3f}"
    lines = f"""\
# ----------------------------------------------------------------
# floorplan.mk : outline and floorplan scripts of txe
# ----------------------------------------------------------------

# Written by flow/floorplan.py

export DIE_AREA            = 0 0 {dx1} 0 {dx1} {dy1} 0 {dy1}
export CORE_AREA           = {x0} {y0} {x1} {y0} {x1} {cy} {cx} {cy} {cx} {y1} {x0} {y1}
export FOOTPRINT_TCL       = {footprint}
export MACRO_PLACEMENT_TCL = {macros}
export MACRO_PLACE_HALO    = {um(HALO):.1f} {um(HALO):.1f}
"""
    open(path, "w").write(lines)


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the floorplan scripts of txe")
    parser.add_argument("--netlist", default="build/synth/txe.v")
    parser.add_argument("--cell-area", type=float, help="standard cell area in um2, instead of the netlist's")
    parser.add_argument("--lef", action="append", help="LEF view, repeated (default: the kit's)")
    parser.add_argument("--out", default="build/floorplan")
    args = parser.parse_args()

    views = {}
    for path in args.lef or default_lefs():
        read_lef(path, views)
    cells, cell_area, blocks = read_netlist(args.netlist, views)
    source = args.netlist
    if args.cell_area is not None:
        cell_area = args.cell_area
        source = f"{args.netlist} with {args.cell_area:.0f} um2 of cells"
    roles = assign_roles(blocks)
    macro_area = sum(views[m]["width"] * views[m]["height"] for _, m in roles.values()) / 1e6

    fb_view = views[roles[("fb", 0)][1]]
    ram_view = views[roles[("gcl", 0)][1]]
    for role, (name, master) in roles.items():
        expected = fb_view if role[0] == "fb" else ram_view
        if views[master] is not expected:
            fail(f"{name} is a {master}, unlike the rest of its group")

    die, core, corner = outline(fb_view, ram_view)
    placed = place_frame_buffer(core, corner, fb_view) + place_west_arm(core, corner, ram_view)
    placements = [(role, origin, orient, roles[role][1]) for role, origin, orient in placed]
    box = boxes(placements, views)
    check_gaps(core, corner, box)
    soft = channels(box)
    sides = pin_sides(die, core, corner)

    # Reach of every macro clock pin
    reaches = {}
    for role, origin, orient, master in placements:
        for name, point in clock_pins(views[master]):
            distance = reach(transform(point, origin, orient, views[master]), corner)
            if distance > REACH:
                fail(f"{role[0]}{role[1]} {name} lies {um(distance)} um from C")
            reaches[f"{roles[role][0]}/{name}"] = um(distance)

    # Outputs
    os.makedirs(args.out, exist_ok=True)
    footprint = os.path.abspath(os.path.join(args.out, "footprint.tcl"))
    macros = os.path.abspath(os.path.join(args.out, "macros.tcl"))
    write_footprint(footprint, die, core, corner, sides, source)
    write_macros(macros, placements, soft, source)
    write_settings(os.path.join(args.out, "floorplan.mk"), die, core, corner, footprint, macros)

    half_w = corner[0] - core[0]
    half_h = corner[1] - core[1]
    l_area = 3 * half_w * half_h / 1e6
    summary = {
        "netlist": args.netlist,
        "cells": cells,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "die_um": [um(v) for v in die],
        "core_bbox_um": [um(v) for v in core],
        "corner_um": [um(v) for v in corner],
        "l_core_area_um2": round(l_area, 1),
        "bounding_core_area_um2": round(4 * half_w * half_h / 1e6, 1),
        "utilization": round((cell_area + macro_area) / l_area, 4),
        "macros": {roles[role][0]: {"origin_um": [um(v) for v in origin], "orient": orient}
                   for role, origin, orient, master in placements},
        "channels_um": [[um(v) for v in b] for b in soft],
        "pin_ranges_um": sides,
        "clock_pin_reach_um": reaches,
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(summary, handle, indent=2)

    print(f"core {um(core[2] - core[0]):.2f} x {um(core[3] - core[1]):.2f} um, "
          f"L {l_area / 1e6:.3f} mm2, C at {um(corner[0]):.2f} {um(corner[1]):.2f}, "
          f"utilization {summary['utilization'] * 100:.2f}% "
          f"({cells} cells, {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    print(f"worst macro clock pin reach {max(reaches.values()):.1f} um")


if __name__ == "__main__":
    main()
