#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_case.py : faulty RTL copy for the lockstep check
# ----------------------------------------------------------------

# Copies the RTL into --out with one register's load condition changed:
# the status unit loads sts_data in every cycle in which no record is
# shown, not only when the FIFO offers one. sts_valid and every record
# taken stay as they were, so the testbench still passes, but sts_data
# differs between records and the lockstep must report it.

import argparse
import json
import shutil
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

ORIGINAL = """\
    end else if (rd_valid) begin
      sts_valid <= 1'b1;
      sts_data  <= rd_data;
    end
"""

FAULTY = """\
    end else begin
      sts_valid <= rd_valid;
      sts_data  <= rd_data;
    end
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

    target = out / "txe_status.sv"
    text = target.read_text()
    if text.count(ORIGINAL) != 1:
        raise SystemExit(f"make_case: {target} holds the status load {text.count(ORIGINAL)} times, expected once")
    target.write_text(text.replace(ORIGINAL, FAULTY))
    print(f"faulty copy in {out}: sts_data loads in every cycle without a record shown")


if __name__ == "__main__":
    main()
