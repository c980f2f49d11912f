#!/usr/bin/env python3
# ----------------------------------------------------------------
# view_wrapper.py : one-instance top for timing a block's view
# ----------------------------------------------------------------
"""Write a top module that holds one instance of the block, port for port.

The block's timing view is a library cell, so the timer needs a design
around it. The ports are copied from the block's netlist, so that the
block's own constraints name the same ports.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", default="txe")
    parser.add_argument("--top", default="txe_view")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as stream:
        text = stream.read()
    found = re.search(rf"^module {options.block}\b.*?^endmodule", text, re.M | re.S)
    if not found:
        print(f"view_wrapper: no module {options.block} in {options.netlist}", file=sys.stderr)
        return 1
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;", found.group(0), re.M)
    if not declarations:
        print(f"view_wrapper: no ports in module {options.block}", file=sys.stderr)
        return 1

    names = [name for _, _, name in declarations]
    lines = [f"module {options.top} ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {options.block} u_{options.block} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"view_wrapper: {options.out}, {len(names)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
