#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_case.py : small power tables for the unit power script
# ----------------------------------------------------------------

# Writes four folders under --out, each with an instance table and a
# report shaped like a sign-off power folder: good, which the unit power
# script must read, and unparsed (a power value that is not a number),
# missing (no switching_w column) and empty (a header alone), on each of
# which it must fail.

import argparse
import json
from pathlib import Path

HEADER = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

INSTANCES = (
    ("u_release.launch_time[3]$_DFFE_PP0P_", "sky130_fd_sc_hd__sdfrtp_2", 3.7e-6, 1.2e-9, 1.8e-11),
    ("u_release.mask_count[0]$_DFF_PP0_", "sky130_fd_sc_hd__sdfrtp_1", 3.6e-6, 0.0, 1.7e-11),
    ("u_occ_tx.u_func_gate.u_cell", "sky130_fd_sc_hd__sdlclkp_4", 2.1e-5, 1.5e-5, 2.0e-11),
    ("u_fb_ram0.u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8", 2.1e-3, 6.0e-6, 1.8e-5),
    ("clkbuf_leaf_3_u_occ_tx_clk_out", "sky130_fd_sc_hd__clkinv_8", 4.0e-6, 1.6e-5, 1.0e-12),
    ("clk_tx_root_buf", "sky130_fd_sc_hd__clkbuf_16", 3.0e-6, 3.0e-5, 1.0e-12),
    ("rebuffer12", "sky130_fd_sc_hd__buf_2", 1.0e-8, 2.0e-7, 1.0e-12),
    ("_041230_", "sky130_fd_sc_hd__a22o_1", 2.0e-8, 1.0e-7, 1.0e-12),
    ("ANTENNA_4", "sky130_fd_sc_hd__diode_2", 2.0e-11, 0.0, 9.0e-15),
    ("FILLER_0_12", "sky130_fd_sc_hd__fill_8", 0.0, 0.0, 0.0),
    ("TAP_77", "sky130_fd_sc_hd__tapvpwrvgnd_1", 0.0, 0.0, 0.0),
)


def rows(columns):
    lines = ["\t".join(columns)]
    for name, cell, internal, switching, leakage in INSTANCES:
        values = {"instance": name, "cell": cell, "internal_w": repr(internal), "switching_w": repr(switching),
                  "leakage_w": repr(leakage), "total_w": repr(internal + switching + leakage)}
        lines.append("\t".join(values[column] for column in columns))
    return lines


def write(folder, lines):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "instances.tsv").write_text("\n".join(lines) + "\n")
    total = sum(internal + switching + leakage for _, _, internal, switching, leakage in INSTANCES)
    figures = {"power_mw": total * 1e3 + 4.0, "internal_power_mw": sum(row[2] for row in INSTANCES) * 1e3,
               "switching_power_mw": sum(row[3] for row in INSTANCES) * 1e3,
               "leakage_power_mw": sum(row[4] for row in INSTANCES) * 1e3}
    (folder / "report.json").write_text(json.dumps({"figures": figures}, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the cases of the unit power script.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    write(out / "good", rows(HEADER))

    unparsed = rows(HEADER)
    unparsed[2] = unparsed[2].replace("3.6e-06", "n/a")
    if unparsed[2] == rows(HEADER)[2]:
        raise SystemExit("make_case: the unparsed case did not change its line")
    write(out / "unparsed", unparsed)

    write(out / "missing", rows(tuple(column for column in HEADER if column != "switching_w")))
    write(out / "empty", rows(HEADER)[:1])


if __name__ == "__main__":
    main()
