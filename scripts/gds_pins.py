#!/usr/bin/env python3
# ----------------------------------------------------------------
# gds_pins.py : pin shapes drawn in metal for the hand-off GDS
# ----------------------------------------------------------------
"""Copy every pin shape of the top cell onto its metal's drawing layer.

The layout's GDS carries the pins on the pin datatype alone, so a wire
of the chip's top that ends on a pin could stop short of drawn metal.
"""

import argparse
import sys

import klayout.db as kdb

# Metal layers of the kit: GDS layer number, pin and drawing datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = kdb.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        print(f"gds_pins: no cell {options.top} in {options.gds}", file=sys.stderr)
        return 2

    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        region = kdb.Region(top.shapes(pins))
        top.shapes(drawing).insert(region)
        copied += region.count()
        print(f"gds_pins: {name}: {region.count()} pin shapes")
    if copied == 0:
        print("gds_pins: no pin shape found", file=sys.stderr)
        return 1

    layout.write(options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
