#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_case.py : status unit that grants without a free place
# ----------------------------------------------------------------

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

parser = argparse.ArgumentParser(description="Write a faulty status unit and its proof setup.")
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# the held record's place in the FIFO is no longer reserved
with open(os.path.join(ROOT, "rtl", "txe_status.sv")) as source:
    text = source.read()
good = "assign other_free     = record_room && !other_held;"
if text.count(good) != 1:
    sys.exit(f"txe_status.sv: expected one line with '{good}'")
with open(os.path.join(args.out, "txe_status.sv"), "w") as copy:
    copy.write(text.replace(good, "assign other_free     = fifo_ready && !other_held;"))

with open(os.path.join(ROOT, "scripts", "formal", "status_hold.sby")) as source:
    setup = source.read()
setup = setup.replace("\nrtl/txe_status.sv\n", "\n" + os.path.join(os.path.abspath(args.out), "txe_status.sv") + "\n")
for name in ("clock_gate_pass.sv", "status_hold.sv"):
    setup = setup.replace(f"\nscripts/formal/{name}\n", "\n" + os.path.join(ROOT, "scripts", "formal", name) + "\n")
with open(os.path.join(args.out, "status_hold.sby"), "w") as copy:
    copy.write(setup)
