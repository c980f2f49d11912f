#!/usr/bin/env python3
# ----------------------------------------------------------------
# lockstep.py : current RTL run in lockstep with a released one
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

RUN_TIMEOUT_S = 900
MISMATCHES_SHOWN = 10
DECLARATION = re.compile(r"^\s*(?:module|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)


def fail(message):
    print(f"lockstep: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=ROOT, env=None, timeout=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout} s\n")
            return -1


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        fail(f"git show {commit}:{path} failed: {result.stderr.strip()}")
    return result.stdout


# ================================================================
# Module renaming
# ================================================================

# Every module and package that the copy declares gets the prefix, at
# its declaration and wherever it is named. Kit cells and SRAM macros
# are declared outside the RTL and keep their names.
def renamed(texts, prefix):
    names = set()
    for text in texts.values():
        names.update(DECLARATION.findall(text))
    names = {name for name in names if not name.startswith("sky130_")}
    if not names:
        fail(f"no module found for the {prefix} copy")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    copies = {path: pattern.sub(lambda match: prefix + match.group(1), text) for path, text in texts.items()}
    for path, text in copies.items():
        left = [name for name in DECLARATION.findall(text) if not name.startswith(prefix)
                and not name.startswith("sky130_")]
        if left:
            fail(f"{path}: {' '.join(left)} not renamed")
    return copies, names


# ================================================================
# Wrapper
# ================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses in the top module header")


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


# The header of the top, from 'module' to the end of its port list, and
# its parameters and ports with their ranges
def top_header(text, top):
    match = re.search(rf"\bmodule\s+{top}\b", text)
    if not match:
        fail(f"no module {top} in the current top file")
    position = match.end()
    parameters = []
    rest = text[position:]
    hash_match = re.match(r"\s*#\s*\(", rest)
    if hash_match:
        open_at = position + hash_match.end() - 1
        close_at = closing(text, open_at)
        for item in split_top(strip_comments(text[open_at + 1:close_at])):
            name = re.search(r"(\w+)\s*=", item)
            if not name:
                fail(f"unparsed parameter '{item}'")
            parameters.append(name.group(1))
        position = close_at + 1
    open_match = re.match(r"\s*\(", text[position:])
    if not open_match:
        fail(f"no port list in module {top}")
    open_at = position + open_match.end() - 1
    close_at = closing(text, open_at)
    end = re.match(r"\s*;", text[close_at + 1:])
    if not end:
        fail(f"no ';' after the port list of {top}")
    header = text[match.start():close_at + 1 + end.end()]

    ports = []
    direction = None
    packed = ""
    for item in split_top(strip_comments(text[open_at + 1:close_at])):
        declaration = re.match(r"^(input|output|inout)\b\s*(?:wire|var)?\s*(?:logic|bit|reg)?\s*(?:signed\s+)?"
                               r"((?:\[[^\]]*\]\s*)*)(\w+)$", item)
        if declaration:
            direction, packed, name = declaration.group(1), declaration.group(2).strip(), declaration.group(3)
        elif re.match(r"^\w+$", item) and direction:
            name = item
        else:
            fail(f"unparsed port declaration '{item}'")
        if direction == "inout":
            fail(f"port {name} is an inout, which the lockstep cannot compare")
        ports.append((direction, packed, name))
    return header, parameters, ports


def wrapper(header, parameters, ports, top, clocks, release, skip_while, qualified):
    outputs = [(packed, name) for direction, packed, name in ports if direction == "output"]
    lines = ["// ----------------------------------------------------------------",
             f"// {top}.sv : lockstep of the current RTL against release {release}",
             "// ----------------------------------------------------------------",
             "// Written by scripts/lockstep.py", header, "", "  // Release copy outputs"]
    lines += [f"  logic {packed + ' ' if packed else ''}ref_{name};" for packed, name in outputs]

    override = "#(" + ", ".join(f".{name}({name})" for name in parameters) + ") " if parameters else ""
    for prefix, label in (("new_", "Current copy, which drives the ports"), ("ref_", "Release copy")):
        lines += ["", f"  // {label}", f"  {prefix}{top} {override}u_{prefix[:-1]} ("]
        connections = []
        for direction, _, name in ports:
            signal = f"ref_{name}" if prefix == "ref_" and direction == "output" else name
            connections.append(f"    .{name} ({signal})")
        lines += [",\n".join(connections), "  );"]

    lines += ["", "  // Comparison", "  int unsigned compares = 0;", "  int unsigned mismatches = 0;", "",
              "  task automatic report(input string clock, input string port, input string current,",
              "                       input string released);",
              "    mismatches++;",
              f"    if (mismatches <= {MISMATCHES_SHOWN})",
              "      $display(\"LOCKSTEP MISMATCH at %0.3f ns, %s edge: %s is %s, release "
              f"{release} gives %s\", $realtime, clock, port, current, released);",
              "  endtask", "", "  task automatic compare(input string clock);"]
    if skip_while:
        lines.append(f"    if ({skip_while}) return;")
    lines.append("    compares++;")
    for _, name in outputs:
        guard = f"({qualified[name]} || ref_{qualified[name]}) && " if name in qualified else ""
        lines.append(f"    if ({guard}{name} !== ref_{name}) report(clock, \"{name}\", $sformatf(\"%0h\", {name}), "
                     f"$sformatf(\"%0h\", ref_{name}));")
    lines += ["  endtask", ""]
    lines += [f"  always @(posedge {clock}) compare(\"{clock}\");" for clock in clocks]
    lines += ["", "  final begin", "    if (mismatches == 0) begin",
              "      $display(\"LOCKSTEP PASS: %0d comparisons\", compares);", "    end else begin",
              "      $display(\"LOCKSTEP FAIL: %0d mismatches in %0d comparisons\", mismatches, compares);",
              f"      $error(\"outputs differ from release {release}\");", "    end", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run on a top that holds the current RTL "
                                                 "and a released one and compares their outputs at every edge.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that holds the current RTL files")
    parser.add_argument("--release", required=True, help="commit of the released RTL")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "lockstep"))
    parser.add_argument("--skip-while", metavar="PORT", help="input port during whose high level nothing is compared")
    parser.add_argument("--qualify", metavar="PORT=VALID", action="append", default=[],
                        help="output compared only while its valid output is high in either copy")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("names", nargs="*", help="runs to make, all of design.json when none")
    args = parser.parse_args()
    started = time.time()

    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    top = design["top"]
    bench = design["bench"]
    runs = {entry.split("=", 1)[1].split()[0]: entry.split() for entry in bench["plusargs"]}
    names = list(runs)
    if args.names:
        unknown = sorted(set(args.names) - set(names))
        if unknown:
            fail(f"runs not in design.json: {' '.join(unknown)}")
        names = args.names
    clocks = [clock["port"] for clock in design["clocks"]]
    period_ns = design["clocks"][0]["period_ns"]

    # Release sources from git
    check = subprocess.run(["git", "cat-file", "-e", f"{args.release}^{{commit}}"], cwd=ROOT, capture_output=True)
    if check.returncode:
        fail(f"commit {args.release} is not in this repository")
    release_design = json.loads(git_show(args.release, "design.json"))
    release_texts = {os.path.basename(path): git_show(args.release, path) for path in release_design["files"]}

    rtl = os.path.abspath(args.rtl)
    current_texts = {}
    for path in design["files"]:
        try:
            with open(os.path.join(rtl, os.path.basename(path))) as source:
                current_texts[os.path.basename(path)] = source.read()
        except OSError as error:
            fail(f"cannot read {path} in {rtl}: {error.strerror}")

    release_copy, release_names = renamed(release_texts, "ref_")
    current_copy, current_names = renamed(current_texts, "new_")
    if top not in release_names or top not in current_names:
        fail(f"module {top} is missing from one copy")

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    folders = {name: os.path.join(out, name) for name in ("release", "current", "cases", "logs")}
    for folder in folders.values():
        os.makedirs(folder)
    sources = []
    for folder, copy in ((folders["release"], release_copy), (folders["current"], current_copy)):
        for name, text in copy.items():
            with open(os.path.join(folder, name), "w") as target:
                target.write(text)
            sources.append(os.path.join(folder, name))

    top_file = os.path.join(rtl, f"{top}.sv")
    header, parameters, ports = top_header(current_texts[f"{top}.sv"], top)
    if args.skip_while and (("input", "", args.skip_while) not in ports):
        fail(f"--skip-while {args.skip_while} is not a one-bit input of {top}")
    qualified = {}
    port_kinds = {(direction, packed == "", name) for direction, packed, name in ports}
    for pair in args.qualify:
        port, _, valid = pair.partition("=")
        if not any(d == "output" and n == port for d, _, n in port_kinds) or ("output", True, valid) not in port_kinds:
            fail(f"--qualify {pair}: expected an output and a one-bit valid output of {top}")
        qualified[port] = valid
    lockstep_top = os.path.join(out, f"{top}.sv")
    with open(lockstep_top, "w") as target:
        target.write(wrapper(header, parameters, ports, top, clocks, args.release, args.skip_while, qualified))
    outputs = sum(1 for direction, _, _ in ports if direction == "output")
    print(f"release {args.release}: {len(release_texts)} files, current {rtl}: {len(current_texts)} files, "
          f"{outputs} outputs compared at every rising edge of {', '.join(clocks)}"
          f"{f' while {args.skip_while} is low' if args.skip_while else ''}"
          f"{f', {len(qualified)} of them only under their valid' if qualified else ''}")

    # Cases and build as for the testbench runs
    logs = folders["logs"]
    env = dict(os.environ, TXE_RTL_TOP=top_file)
    if run([sys.executable, "model/gen_cases.py", "--out", folders["cases"]], os.path.join(logs, "cases.log"),
           env=env):
        fail(f"case generation failed, see {logs}/cases.log")
    models = [os.path.join(ROOT, "tb", "models", f"{name}.v") for name in
              ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_cells")]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-j", str(args.jobs), "--Mdir", os.path.join(out, "obj"), "--top-module",
             bench["top"], "-o", "bench"] + models + sources + [lockstep_top] + \
            [os.path.join(ROOT, path) for path in bench["files"]]
    if run(build, os.path.join(logs, "build.log")):
        fail(f"lockstep build failed, see {logs}/build.log")
    binary = os.path.join(out, "obj", "bench")
    built = time.time()

    # Runs
    def one(name):
        log = os.path.join(logs, f"{name}.log")
        code = run([binary] + runs[name] + [f"+cases={folders['cases']}", f"+period_ns={period_ns}"], log,
                   timeout=RUN_TIMEOUT_S)
        with open(log) as text:
            lines = text.read().splitlines()
        verdict = [line for line in lines if line.startswith("BENCH ")]
        bench_passed = bool(verdict) and verdict[-1] == "BENCH PASS" and \
            not any(line.startswith("BENCH FAIL") for line in lines)
        final = [line for line in lines if line.startswith("LOCKSTEP PASS") or line.startswith("LOCKSTEP FAIL")]
        shown = [line for line in lines if line.startswith("LOCKSTEP MISMATCH")]
        compares = mismatches = None
        if final:
            numbers = [int(value) for value in re.findall(r"\d+", final[-1])]
            if final[-1].startswith("LOCKSTEP PASS") and len(numbers) == 1:
                compares, mismatches = numbers[0], 0
            elif len(numbers) == 2:
                mismatches, compares = numbers
        return {"name": name, "bench": bench_passed, "exit": code,
                "verdict": verdict[-1] if verdict else f"no verdict, exit {code}",
                "compares": compares, "mismatches": mismatches, "shown": shown, "log": log}

    with concurrent.futures.ThreadPoolExecutor(max(1, min(args.jobs, len(names)))) as pool:
        results = list(pool.map(one, names))
    finished = time.time()

    print(f"{'run':20s} {'bench':5s} {'comparisons':>11s} {'mismatches':>10s}")
    failed = []
    mismatched = []
    for result in results:
        compares = "none" if result["compares"] is None else str(result["compares"])
        mismatches = "none" if result["mismatches"] is None else str(result["mismatches"])
        note = "" if result["bench"] else result["verdict"][:100]
        if result["bench"] and result["exit"] and not result["mismatches"]:
            note = f"exit {result['exit']}"
        print(f"{result['name']:20s} {'pass' if result['bench'] else 'FAIL':5s} {compares:>11s} {mismatches:>10s}"
              f"  {note}")
        for line in result["shown"]:
            print(f"    {line}")
        if result["mismatches"]:
            mismatched.append(result["name"])
        if not result["bench"] or result["exit"] != 0 or result["mismatches"] != 0 or not result["compares"]:
            failed.append(result["name"])
    print(f"build {built - started:.0f} s, runs {finished - built:.0f} s, logs in {logs}")
    print(f"runs: {len(results) - len(failed)} passed, {len(failed)} failed; with mismatches: "
          f"{' '.join(mismatched) if mismatched else 'none'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
