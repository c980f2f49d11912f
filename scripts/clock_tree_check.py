#!/usr/bin/env python3
# ----------------------------------------------------------------
# clock_tree_check.py : clock insertion and skew in every mode and corner
# ----------------------------------------------------------------

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

# ================================================================
# Targets and set-up
# ================================================================

INSERTION_LIMIT = 4.0
SKEW_LIMIT      = 0.6
WORST_SINKS     = 5
SESSION_LIMIT_S = 1800

PROJECT = Path(__file__).resolve().parent.parent

# In shift, scan_clk runs both trees and is one domain
DOMAINS = {
    "func":    ("clk_tx", "clk_sys"),
    "shift":   ("scan_clk",),
    "capture": ("clk_tx", "clk_sys"),
}

CORNERS = {
    "slow": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "fast": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}

SRAM_MACROS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
CLOCK_CONTROLLERS = ("u_occ_tx", "u_occ_sys")

FIGURES = ("sinks", "macro_pins", "controller_registers", "idle_pins",
           "insertion_max", "insertion_min", "skew", "spread", "derate_ratio")


class InputError(Exception):
    pass


def readable(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no {what} at {path}")
    return path


# ================================================================
# Sessions
# ================================================================

def session_inputs(args):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise InputError("PDK_ROOT is not set")
    cells = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd"
    lefs = [readable(cells / "techlef/sky130_fd_sc_hd__nom.tlef", "technology LEF"),
            readable(cells / "lef/sky130_fd_sc_hd.lef", "cell LEF")]
    lefs += [readable(args.macro_lef_dir / f"{macro}.lef", "SRAM LEF") for macro in SRAM_MACROS]
    macro_libs = [readable(args.macro_lib_dir / f"{macro}_TT_1p8V_25C.lib", "SRAM Liberty")
                  for macro in SRAM_MACROS]
    libs = {corner: [readable(cells / "lib" / name, f"{corner} Liberty")] + macro_libs
            for corner, name in CORNERS.items()}
    return lefs, libs


def run_session(args, mode, corner, lefs, libs):
    result = args.out / f"{mode}_{corner}.txt"
    log = args.out / f"{mode}_{corner}.log"
    result.unlink(missing_ok=True)
    spef = getattr(args, f"spef_{corner}")
    env = dict(os.environ,
               DEF_FILE=str(args.def_file),
               MODE=mode,
               MODE_SDC=str(args.constraints / f"{mode}.sdc"),
               CORNER=corner,
               LEF_FILES=" ".join(map(str, lefs)),
               LIB_FILES=" ".join(map(str, libs[corner])),
               CLOCKS=" ".join(DOMAINS[mode]),
               CLOCK_CONTROLLERS=" ".join(CLOCK_CONTROLLERS),
               RESULT_FILE=str(result),
               SPEF_FILE=str(spef) if spef else "",
               RC_FILE="" if spef else str(args.rc_file),
               INSERTION_LIMIT=str(INSERTION_LIMIT),
               SKEW_LIMIT=str(SKEW_LIMIT),
               WORST_SINKS=str(WORST_SINKS))
    command = [args.openroad, "-no_init", "-threads", "1", "-exit",
               str(PROJECT / "scripts/clock_tree_report.tcl")]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        return mode, corner, None, f"timed out after {SESSION_LIMIT_S} s, see {log}"
    except OSError as error:
        return mode, corner, None, f"cannot run {args.openroad}: {error}"
    if status != 0:
        return mode, corner, None, f"{last_error(log)} (exit {status}, see {log})"
    try:
        return mode, corner, read_result(result, mode, corner), None
    except InputError as error:
        return mode, corner, None, f"{error} (see {log})"


def last_error(log):
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    return (errors or lines or ["no output"])[-1]


# ================================================================
# Session results
# ================================================================

def fields(words, where):
    pairs = {}
    for word in words:
        key, equals, value = word.partition("=")
        if not equals:
            raise InputError(f"{where}: unparsed word '{word}'")
        pairs[key] = value
    return pairs


def read_result(path, mode, corner):
    if not path.is_file():
        raise InputError(f"no result file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path} ends before its last line")
    found = {"parasitics": None, "latch_loads": None, "clocks": {}}
    for number, line in enumerate(lines[:-1], 1):
        where = f"{path}:{number}"
        head, _, rest = line.partition(" ")
        if head == "parasitics":
            found["parasitics"] = rest
        elif head == "latch_loads":
            try:
                found["latch_loads"] = int(rest)
            except ValueError:
                raise InputError(f"{where}: unreadable count of latch loads")
        elif head == "skew":
            continue
        elif head == "clock":
            pairs = fields(rest.split(), where)
            if (pairs.get("mode"), pairs.get("corner")) != (mode, corner):
                raise InputError(f"{where}: result of another mode or corner")
            try:
                figures = {key: float(pairs[key]) for key in FIGURES}
            except (KeyError, ValueError) as error:
                raise InputError(f"{where}: figure missing or unreadable ({error})")
            figures["worst"] = []
            found["clocks"][pairs["clock"]] = figures
        elif head in ("latest", "earliest", "idle"):
            pairs = fields(rest.split(), where)
            clock = found["clocks"].get(pairs.get("clock"))
            if clock is None or "pin" not in pairs:
                raise InputError(f"{where}: sink line without its clock")
            clock["worst"].append((head, pairs.get("early", ""), pairs.get("late", ""), pairs["pin"]))
        else:
            raise InputError(f"{where}: unparsed line")
    if found["parasitics"] is None:
        raise InputError(f"{path} does not say where its parasitics came from")
    if found["latch_loads"] is None:
        raise InputError(f"{path} does not count the pins behind enable latches")
    missing = set(DOMAINS[mode]) - set(found["clocks"])
    if missing:
        raise InputError(f"{path} has no figures for {', '.join(sorted(missing))}")
    return found


# ================================================================
# Table
# ================================================================

def verdict(figures):
    over = figures["insertion_max"] > INSERTION_LIMIT or figures["skew"] > SKEW_LIMIT
    return "fail" if over else "pass"


def report(args, results, problems):
    lines = [f"Clock trees of {args.def_file}",
             f"Targets: insertion at most {INSERTION_LIMIT:.1f} ns, skew at most {SKEW_LIMIT:.1f} ns per domain.",
             "Insertion runs from the clock's source port to each sink, late with the late derate and early",
             "with the early one. Skew is the latest late arrival less the earliest early arrival over the",
             "domain's sinks, with no common path credit, and spread is the same over late arrivals only.",
             "Sinks are the clock pins of registers and macros. The clock controllers' own registers, which",
             "run ahead of their gates, and macro clock pins that are tied off are left out and counted.",
             ""]
    for corner in args.corners:
        sources = sorted({result["parasitics"] for (mode, other), result in results.items() if other == corner})
        for source in sources:
            lines.append(f"Parasitics at {corner}: {source}")
    cut = sorted({result["latch_loads"] for result in results.values()})
    lines.append(f"Pins behind the controllers' enable latches, cut as data: {', '.join(map(str, cut))}")
    lines.append("")

    header = (f"{'Mode':<8} {'Corner':<6} {'Clock':<9} {'Sinks':>6} {'Macros':>6} {'Left out':>8} "
              f"{'Insertion':>9} {'Insertion':>9} {'Skew':>6} {'Spread':>6}  Result\n"
              f"{'':<8} {'':<6} {'':<9} {'':>6} {'':>6} {'':>8} {'min ns':>9} {'max ns':>9} "
              f"{'ns':>6} {'ns':>6}")
    lines += [header, "-" * len(header.splitlines()[0])]
    worst = []
    failed = 0
    for mode in args.modes:
        for corner in args.corners:
            result = results.get((mode, corner))
            if result is None:
                lines.append(f"{mode:<8} {corner:<6} {'-':<9} {'':>6} {'':>6} {'':>8} "
                             f"{'':>9} {'':>9} {'':>6} {'':>6}  not measured")
                continue
            for clock in DOMAINS[mode]:
                figures = result["clocks"][clock]
                outcome = verdict(figures)
                failed += outcome == "fail"
                lines.append(f"{mode:<8} {corner:<6} {clock:<9} {figures['sinks']:>6.0f} "
                             f"{figures['macro_pins']:>6.0f} "
                             f"{figures['controller_registers'] + figures['idle_pins']:>8.0f} "
                             f"{figures['insertion_min']:>9.3f} {figures['insertion_max']:>9.3f} "
                             f"{figures['skew']:>6.3f} {figures['spread']:>6.3f}  {outcome}")
                worst.append((mode, corner, clock, figures))
    lines.append("")

    if problems:
        lines.append("Not measured:")
        lines += [f"  {mode} {corner}: {problem}" for mode, corner, problem in problems]
        lines.append("")

    lines.append("Earliest and latest sinks (early and late latency in ns) and tied-off clock pins:")
    for mode, corner, clock, figures in worst:
        lines.append(f"  {mode} {corner} {clock}")
        for kind, early, late, pin in figures["worst"]:
            label = "tied off" if kind == "idle" else kind
            lines.append(f"    {label:<9} {early:>6} {late:>6}  {pin}")
    lines.append("")

    if problems:
        summary = f"clock trees: {len(problems)} sessions could not be measured"
    elif failed:
        summary = f"clock trees: {failed} domains over target"
    else:
        summary = "clock trees: every domain within target"
    lines.append(summary)
    return "\n".join(lines) + "\n", failed


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--spef-slow", type=Path)
    parser.add_argument("--spef-fast", type=Path)
    parser.add_argument("--modes", nargs="+", choices=DOMAINS, default=list(DOMAINS))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--constraints", type=Path, default=PROJECT / "constraints")
    parser.add_argument("--macro-lef-dir", type=Path, default=PROJECT / "build/flow/views")
    parser.add_argument("--macro-lib-dir", type=Path, default=PROJECT / "build/lib")
    parser.add_argument("--rc-file", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/setRC.tcl")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    # Inputs
    try:
        readable(args.def_file, "DEF")
        for mode in args.modes:
            readable(args.constraints / f"{mode}.sdc", f"{mode} constraints")
        for corner in args.corners:
            spef = getattr(args, f"spef_{corner}")
            if spef:
                readable(spef, f"{corner} SPEF")
            else:
                readable(args.rc_file, "layer RC script")
        lefs, libs = session_inputs(args)
    except InputError as error:
        print(f"clock trees: {error}", file=sys.stderr)
        return 2
    args.def_file = args.def_file.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    # Sessions, one for each mode and corner
    results = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_session, args, mode, corner, lefs, libs)
                   for mode in args.modes for corner in args.corners]
        for future in futures:
            mode, corner, result, problem = future.result()
            if problem:
                problems.append((mode, corner, problem))
            else:
                results[(mode, corner)] = result

    text, failed = report(args, results, problems)
    sys.stdout.write(text)
    report_file = args.report or args.out / "clock_trees.rpt"
    report_file.write_text(text)
    if problems:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
