#!/usr/bin/env python3
# ----------------------------------------------------------------
# fifo_pointers.py : FIFO pointer loads for the controller testbench
# ----------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^ +(sky130_fd_sc_hd__s\w*df\w+) \\(\S+) ", re.M)
REGISTER = re.compile(r"(\w+)\.((?:u_(?:wr|rd)_(?:gray|handshake)_sync\.)?\w+)(?:\[(\d+)\])?\$\w+$")

# Pointer registers and the field of the testbench's fifo_pointers_t that
# each takes; the flush handshake and its synchronizers are loaded open
POINTERS = {
    "wr_binary": "wr_binary",
    "wr_gray": "wr_gray",
    "u_wr_gray_sync.meta": "wr_meta",
    "u_wr_gray_sync.stable": "wr_stable",
    "wr_binary_seen": "wr_seen",
    "rd_binary": "rd_binary",
    "rd_gray": "rd_gray",
    "u_rd_gray_sync.meta": "rd_meta",
    "u_rd_gray_sync.stable": "rd_stable",
    "rd_binary_seen": "rd_seen",
}
HANDSHAKE = {
    "wr_request": 1, "wr_acknowledge": 1, "rd_request": 1, "rd_acknowledge": 1,
    "u_wr_handshake_sync.meta": 2, "u_wr_handshake_sync.stable": 2,
    "u_rd_handshake_sync.meta": 2, "u_rd_handshake_sync.stable": 2,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Scan flops by FIFO instance and register
    registers = defaultdict(lambda: defaultdict(dict))
    for cell, name in INSTANCE.findall(open(args.netlist).read()):
        match = REGISTER.fullmatch(name)
        if not match:
            continue
        owner, register, bit = match.group(1), match.group(2), int(match.group(3) or 0)
        if register in POINTERS or register in HANDSHAKE:
            registers[owner][register][bit] = name

    # A FIFO is an instance with both pointers and both synchronizers
    fifos = sorted(owner for owner, found in registers.items()
                   if {"wr_binary", "rd_binary", "u_wr_gray_sync.stable", "u_rd_gray_sync.stable"} <= set(found))
    if not fifos:
        sys.exit(f"{args.netlist}: no FIFO pointer registers found")

    lines = []
    depths = []
    for fifo in fifos:
        found = registers[fifo]
        width = len(found["wr_binary"])
        for register in POINTERS:
            if sorted(found.get(register, {})) != list(range(width)):
                sys.exit(f"{fifo}.{register}: bits {sorted(found.get(register, {}))}, expected 0 to {width - 1}")
        for register, bits in HANDSHAKE.items():
            if sorted(found.get(register, {})) != list(range(bits)):
                sys.exit(f"{fifo}.{register}: bits {sorted(found.get(register, {}))}, expected 0 to {bits - 1}")
        depths.append(1 << (width - 1))
        index = len(depths) - 1
        for register, field in POINTERS.items():
            for bit, name in sorted(found[register].items()):
                lines.append((f"dut.\\{name} .mux_out", f"fifo_load[{index}].{field}[{bit}]"))
        for register in HANDSHAKE:
            for bit, name in sorted(found[register].items()):
                lines.append((f"dut.\\{name} .mux_out", "1'b0"))

    with open(args.out, "w") as out:
        out.write("// ----------------------------------------------------------------\n")
        out.write("// fifo_pointers.svh : written by scripts/fifo_pointers.py\n")
        out.write("// ----------------------------------------------------------------\n\n")
        out.write(f"localparam int FIFO_COUNT = {len(fifos)};\n")
        out.write(f"localparam int FIFO_DEPTH [FIFO_COUNT] = '{{{', '.join(map(str, depths))}}};\n")
        out.write(f"localparam string FIFO_NAME [FIFO_COUNT] = '{{{', '.join(chr(34) + f + chr(34) for f in fifos)}}};\n\n")
        out.write("fifo_pointers_t fifo_load [FIFO_COUNT];\n\n")
        out.write("task automatic hold_fifo_pointers();\n")
        for target, value in lines:
            out.write(f"  force {target} = {value};\n")
        out.write("endtask\n\n")
        out.write("task automatic free_fifo_pointers();\n")
        for target, _ in lines:
            out.write(f"  release {target};\n")
        out.write("endtask\n\n")
        out.write("function automatic int wrong_fifo_pointers();\n")
        out.write("  int wrong = 0;\n")
        for target, value in lines:
            out.write(f"  if ({target.replace('.mux_out', '.Q')} !== {value}) wrong++;\n")
        out.write("  return wrong;\n")
        out.write("endfunction\n")

    for fifo, depth in zip(fifos, depths):
        print(f"{fifo}: depth {depth}, {sum(len(bits) for bits in registers[fifo].values())} registers")


if __name__ == "__main__":
    main()
