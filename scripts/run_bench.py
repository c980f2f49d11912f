#!/usr/bin/env python3
# ----------------------------------------------------------------
# run_bench.py : testbench runs on any RTL copy and queue count
# ----------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description="Generate the cases for an RTL copy and run the testbench on it.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that holds the RTL files")
    parser.add_argument("--queues", type=int, help="NUM_QUEUES given to the copy of the top, 4 to 8")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bench"))
    parser.add_argument("--seeds", type=int, nargs="+", help="random start states: every variable and flop "
                        "starts from the seed's random value instead of zero")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    parser.add_argument("names", nargs="*", help="runs to make, all of design.json when none")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    bench = design["bench"]
    names = [p.split("=", 1)[1] for p in bench["plusargs"]]
    if args.names:
        names = args.names

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    rtl = os.path.join(out, "rtl")
    cases = os.path.join(out, "cases")
    logs = os.path.join(out, "logs")
    for folder in (rtl, cases, logs):
        os.makedirs(folder)

    # RTL copy
    sources = []
    for path in design["files"]:
        copy = os.path.join(rtl, os.path.basename(path))
        shutil.copy(os.path.join(args.rtl, os.path.basename(path)), copy)
        sources.append(copy)
    top = os.path.join(rtl, "txe.sv")
    if args.queues is not None:
        if not 4 <= args.queues <= 8:
            sys.exit(f"NUM_QUEUES {args.queues} is outside 4 to 8")
        with open(top) as source:
            text, count = re.subn(r"^(\s*parameter\s+int\s+NUM_QUEUES\s*=\s*)\d+", rf"\g<1>{args.queues}",
                                  source.read(), flags=re.M)
        if count != 1:
            sys.exit(f"{top}: expected one NUM_QUEUES parameter line, found {count}")
        with open(top, "w") as copy:
            copy.write(text)

    # cases for the copy's queue count
    env = dict(os.environ, TXE_RTL_TOP=top)
    # only the cases of these runs, so that a case that the model cannot finish at this queue count stops no other
    if run([sys.executable, "model/gen_cases.py", "--out", cases] + names, os.path.join(logs, "cases.log"), env=env):
        sys.exit(f"case generation failed, see {logs}/cases.log")
    # listed misses have cases too, though design.json leaves them out
    unknown = sorted(name for name in names if not os.path.exists(os.path.join(cases, f"{name}.evt")))
    if unknown:
        sys.exit(f"runs with no case: {' '.join(unknown)}")

    # build
    models = [os.path.join(ROOT, "tb", "models", f"{name}.v") for name in
              ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_cells")]
    options = []
    if args.seeds:
        options += ["--x-initial", "unique", "--x-assign", "unique"]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-j", str(args.jobs), "--Mdir", os.path.join(out, "obj"), "--top-module",
             bench["top"], "-o", "bench", "-I" + rtl] + options + models + sources + \
            [os.path.join(ROOT, f) for f in bench["files"]]
    if run(build, os.path.join(logs, "build.log")):
        sys.exit(f"testbench build failed, see {logs}/build.log")
    binary = os.path.join(out, "obj", "bench")

    # runs, one for each name and start state
    starts = args.seeds if args.seeds else [None]

    def one(job):
        name, seed = job
        label = name if seed is None else f"{name}.seed{seed}"
        log = os.path.join(logs, f"{label}.log")
        command = [binary, f"+test={name}", f"+cases={cases}", "+period_ns=12.8"]
        if seed is not None:
            command += ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        began = time.monotonic()
        code = run(command, log)
        seconds = time.monotonic() - began
        with open(log) as text:
            lines = text.read().splitlines()
        verdict = [line for line in lines if line.startswith("BENCH ")]
        figures = [line.split(None, 1)[1] for line in lines if line.startswith("FIGURE ")]
        passed = code == 0 and verdict and verdict[-1] == "BENCH PASS" and \
            not any(line.startswith("BENCH FAIL") for line in lines)
        return label, passed, verdict[-1] if verdict else f"no verdict, exit {code}", figures, seconds

    jobs = [(name, seed) for seed in starts for name in names]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(one, jobs))

    queues = args.queues if args.queues is not None else "default"
    start_name = f"random starts of seeds {' '.join(map(str, args.seeds))}" if args.seeds else "zero start"
    print(f"RTL {os.path.abspath(args.rtl)}, NUM_QUEUES {queues}, {start_name}, logs in {logs}")
    for name, passed, verdict, figures, seconds in results:
        print(f"{name:28s} {'pass' if passed else 'FAIL':4s} {seconds:6.1f} s  {'; '.join(figures):60s} "
              f"{verdict[:120]}")
    failed = [name for name, passed, _, _, _ in results if not passed]
    print(f"runs: {len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
