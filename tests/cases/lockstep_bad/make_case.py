#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_case.py : faulty RTL copy for the lockstep check
# ----------------------------------------------------------------

# Copies the RTL into --out with one clock gate's enable narrowed: the
# read address bank of the fetch unit misses every load in which the
# address leaves a burst of odd length, so some read requests repeat an
# old address and the lockstep must report axi_araddr under axi_arvalid.

import argparse
import json
import shutil
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

ORIGINAL = """\
  txe_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (next_ready),
"""

FAULTY = """\
  txe_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (next_ready && !ar_len[0]),
"""


def main():
    parser = argparse.ArgumentParser(description="Write an RTL copy with a changed load condition.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for path in design["files"]:
        shutil.copy(Path(args.rtl) / Path(path).name, out / Path(path).name)

    target = out / "txe_fetch.sv"
    text = target.read_text()
    if text.count(ORIGINAL) != 1:
        raise SystemExit(f"make_case: {target} holds the address gate {text.count(ORIGINAL)} times, expected once")
    target.write_text(text.replace(ORIGINAL, FAULTY))
    print(f"faulty copy in {out}: the read address gate misses loads after an odd burst length")


if __name__ == "__main__":
    main()
