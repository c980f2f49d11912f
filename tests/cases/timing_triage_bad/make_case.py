#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_case.py : timing report folders for the triage script
# ----------------------------------------------------------------

# Writes three folders under --out, each shaped like a sign-off timing
# folder with one path per report: good, which the triage script must
# read, unparsed, with one row cut short, and missing, without the hold
# report of capture at the slow corner.

import argparse
import shutil
from pathlib import Path

MODES   = ("func", "shift", "capture")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")

SETUP = """\
Startpoint: u_release.launch_time[3]$_DFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk_tx)
Endpoint: u_heads.eligible[1]$_DFF_PN0_
          (rising edge-triggered flip-flop clocked by clk_tx)
Path Group: clk_tx
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk_tx (rise edge)
                              0.0000    0.0000   clock source latency
     1   16.9390    0.0961    0.0707    0.0707 ^ clk_tx (in)
    24  101.0686    0.1785    3.1000    3.1707 ^ clkbuf_leaf_1_u_occ_tx_clk_out/X (sky130_fd_sc_hd__clkbuf_16)
                    0.1786    0.0032    3.1739 ^ u_release.launch_time[3]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
     2    9.9693    0.1176    0.7765    3.9504 ^ u_release.launch_time[3]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_2)
     1    6.6744    0.0758    7.0000   10.9504 v u_heads.eligible[1]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                       10.9504   data arrival time

                             12.8000   12.8000   clock clk_tx (rise edge)
                              0.0000   12.8000   clock source latency
     1   16.9390    0.0961    0.0639   12.8639 ^ clk_tx (in)
    29  106.2777    0.1852    3.0000   15.8639 ^ clkbuf_leaf_2_u_occ_tx_clk_out/X (sky130_fd_sc_hd__clkbuf_16)
                    0.1853    0.0050   15.8689 ^ u_heads.eligible[1]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                             -0.3800   15.4889   clock uncertainty
                              0.1930   15.6819   clock reconvergence pessimism
                             -0.3000   15.3819   library setup time
                                       15.3819   data required time
-------------------------------------------------------------------------------------
                                       15.3819   data required time
                                      -10.9504   data arrival time
-------------------------------------------------------------------------------------
                                        4.4315   slack (MET)

"""

HOLD = """\
Startpoint: ptp_time[8] (input port clocked by clk_tx)
Endpoint: u_release.ptp_sample[8]$_DFF_PP0_
          (rising edge-triggered flip-flop clocked by clk_tx)
Path Group: clk_tx
Path Type: min

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk_tx (rise edge)
                              1.2000    1.2000   clock network delay (propagated)
                              0.0000    1.2000 ^ input external delay
     1    3.1000    0.0300    0.0100    1.2100 ^ ptp_time[8] (in)
     1    2.0000    0.0500    0.2000    1.4100 ^ u_release.ptp_sample[8]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                        1.4100   data arrival time

                              0.0000    0.0000   clock clk_tx (rise edge)
                              0.0000    0.0000   clock source latency
     1   16.9390    0.0961    1.2000    1.2000 ^ clk_tx (in)
                    0.1853    0.0050    1.2050 ^ u_release.ptp_sample[8]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                              0.0500    1.2550   clock uncertainty
                             -0.0200    1.2350   library hold time
                                        1.2350   data required time
-------------------------------------------------------------------------------------
                                        1.2350   data required time
                                       -1.4100   data arrival time
-------------------------------------------------------------------------------------
                                        0.1750   slack (MET)

"""


def write(out, case):
    root = out / case
    shutil.rmtree(root, ignore_errors=True)
    for mode in MODES:
        for corner in CORNERS:
            folder = root / "timing" / mode / corner
            folder.mkdir(parents=True)
            (folder / "setup.rpt").write_text(SETUP)
            (folder / "hold.rpt").write_text(HOLD)
    return root


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    out = parser.parse_args().out
    write(out, "good")

    # A row without its pin's cell, as a report cut off mid-line leaves it
    broken = write(out, "unparsed") / "timing/func/ss_100C_1v60/setup.rpt"
    row = "^ u_release.launch_time[3]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_2)"
    text = broken.read_text().replace(row, row.split(" (")[0], 1)
    broken.write_text(text)

    (write(out, "missing") / "timing/capture/ss_100C_1v60/hold.rpt").unlink()


if __name__ == "__main__":
    main()
