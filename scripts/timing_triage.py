#!/usr/bin/env python3
# ----------------------------------------------------------------
# timing_triage.py : sign-off's worst paths by clock and unit
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MODES   = ("func", "shift", "capture")
CHECKS  = {"setup": "setup.rpt", "hold": "hold.rpt"}

NUMBER  = r"-?\d+(?:\.\d+)?"
ROW     = re.compile(rf"^\s*((?:{NUMBER}\s+){{1,5}})(\S.*)$")
EDGE    = r"(?:[v^] )?"

# Descriptions that a path row may carry, after its numbers
DESCRIPTIONS = [re.compile(pattern) for pattern in (
    rf"^[v^] \S+ \((?:\S+)\)$",
    r"^clock \S+ \((?:rise|fall) edge\)$",
    r"^clock source latency$",
    r"^clock network delay \((?:propagated|ideal)\)$",
    r"^clock uncertainty$",
    r"^clock reconvergence pessimism$",
    r"^data (?:arrival|required) time$",
    r"^library (?:setup|hold|recovery|removal) time$",
    r"^clock gating (?:setup|hold) time$",
    rf"^{EDGE}(?:input|output) external delay$",
    r"^(?:max|min)_delay$",
    r"^time (?:given to startpoint|borrowed from endpoint)$",
)]
SLACK   = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
# The summary that follows a path into a latch that may borrow time
BORROW  = re.compile(rf"^(?:Time Borrowing Information|(?:\S+ nominal pulse width|clock latency difference"
                     rf"|library setup time|CRPR difference|open edge uncertainty|open edge CRPR|max time borrow|actual time borrow"
                     rf"|time given to startpoint)\s+{NUMBER})$")
HEADER  = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE    = re.compile(r"^-+$")
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] .+$")
FIELD   = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S.*)$")
DETAIL  = re.compile(r"^\s+\((.+)\)$")
CLOCKED = re.compile(r"(?:clocked by|clock) (\S+?)\)?$")


class ReportError(Exception):
    pass


# ================================================================
# Reports
# ================================================================

def clock_of(detail):
    if detail is None:
        return "none"
    match = CLOCKED.search(detail)
    return match.group(1) if match else "none"


def unit_of(name, detail):
    if detail is not None and ("input port" in detail or "output port" in detail):
        return "port " + re.sub(r"\[\d+\]$", "", name)
    match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", name)
    return match.group(1) if match else "top"


def finish(path, where):
    missing = [key for key in ("Startpoint", "Endpoint", "Path Group", "Path Type", "slack") if key not in path]
    if missing:
        raise ReportError(f"{where}: path ends without {', '.join(missing)}")
    return {
        "group": path["Path Group"],
        "start": path["Startpoint"],
        "end": path["Endpoint"],
        "start_clock": clock_of(path.get("Startpoint detail")),
        "end_clock": clock_of(path.get("Endpoint detail")),
        "start_unit": unit_of(path["Startpoint"], path.get("Startpoint detail")),
        "end_unit": unit_of(path["Endpoint"], path.get("Endpoint detail")),
        "slack": path["slack"],
    }


def read_report(file, kind):
    if not file.is_file():
        raise ReportError(f"missing report {file}")
    paths = []
    path = None
    last_field = None
    empty = False
    expected = "max" if kind == "setup" else "min"
    for number, line in enumerate(file.read_text(errors="replace").splitlines(), 1):
        where = f"{file}:{number}"
        stripped = line.strip()
        field = FIELD.match(line)
        if field:
            key, value = field.groups()
            if key == "Startpoint":
                if path is not None:
                    paths.append(finish(path, where))
                path = {}
            elif path is None:
                raise ReportError(f"{where}: {key} before any Startpoint")
            if key == "Path Type" and value != expected:
                raise ReportError(f"{where}: path type {value} in a {kind} report")
            inline = re.match(r"^(\S+) \((.+)\)$", value)
            if key in ("Startpoint", "Endpoint") and inline:
                value = inline.group(1)
                path[f"{key} detail"] = inline.group(2)
            path[key] = value
            last_field = key
            continue
        detail = DETAIL.match(line)
        if detail and last_field in ("Startpoint", "Endpoint"):
            path[f"{last_field} detail"] = detail.group(1)
            last_field = None
            continue
        last_field = None
        if not stripped or RULE.match(stripped) or HEADER.match(stripped) or WARNING.match(stripped):
            continue
        if BORROW.match(stripped) and path is not None:
            continue
        if stripped == "No paths found.":
            empty = True
            continue
        slack = SLACK.match(line)
        if slack:
            if path is None:
                raise ReportError(f"{where}: slack before any Startpoint")
            path["slack"] = float(slack.group(1))
            continue
        row = ROW.match(line)
        if row and path is not None and any(pattern.match(row.group(2).strip()) for pattern in DESCRIPTIONS):
            continue
        raise ReportError(f"{where}: unparsed line: {stripped[:100]}")
    if path is not None:
        paths.append(finish(path, f"{file}:end"))
    if not paths and not empty:
        raise ReportError(f"{file} holds no path and does not say that none was found")
    return paths


def timing_folder(folder):
    for candidate in (folder / "timing", folder):
        if all((candidate / mode).is_dir() for mode in MODES):
            return candidate
    raise ReportError(f"{folder} has no timing folder with {', '.join(MODES)}")


# ================================================================
# Tables
# ================================================================

def rst_table(columns, rows):
    widths = [max([len(title)] + [len(row[i]) for row in rows]) for i, (title, _) in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        out = []
        for (title, align), cell, width in zip(columns, cells, widths):
            out.append(cell.rjust(width) if align == ">" else cell.ljust(width))
        return "  ".join(out).rstrip()

    return "\n".join([rule, line([title for title, _ in columns]), rule] + [line(row) for row in rows] + [rule])


def by_clock(results):
    rows = []
    for (mode, corner, kind), paths in results:
        groups = {}
        for path in paths:
            groups.setdefault(path["group"], []).append(path)
        for group, members in sorted(groups.items()):
            worst = min(p["slack"] for p in members)
            failing = sum(p["slack"] < 0 for p in members)
            rows.append([mode, corner, kind, group, str(len(members)), f"{worst:+.3f}", str(failing)])
    columns = [("Mode", "<"), ("Corner", "<"), ("Check", "<"), ("Path group", "<"), ("Paths", ">"),
               ("Worst ns", ">"), ("Failing", ">")]
    return rst_table(columns, rows)


def by_unit(results, limit):
    rows = []
    for (mode, corner, kind), paths in results:
        pairs = {}
        for path in paths:
            key = (path["start_unit"], path["end_unit"], f"{path['start_clock']} to {path['end_clock']}")
            pairs.setdefault(key, []).append(path["slack"])
        ranked = sorted(pairs.items(), key=lambda item: min(item[1]))
        for (start, end, clocks), slacks in ranked[:limit]:
            rows.append([mode, corner, kind, start, end, clocks, str(len(slacks)), f"{min(slacks):+.3f}"])
    columns = [("Mode", "<"), ("Corner", "<"), ("Check", "<"), ("Start unit", "<"), ("End unit", "<"),
               ("Clocks", "<"), ("Paths", ">"), ("Worst ns", ">")]
    return rst_table(columns, rows)


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Group sign-off's worst paths by clock and by unit")
    parser.add_argument("folder", type=Path, help="sign-off output folder, or its timing folder")
    parser.add_argument("--corners", nargs="+", help="corner folders (default: those of func)")
    parser.add_argument("--checks", nargs="+", choices=sorted(CHECKS), default=list(CHECKS))
    parser.add_argument("--pairs", type=int, default=8, help="unit pairs shown per report (default 8)")
    args = parser.parse_args()

    try:
        timing = timing_folder(args.folder)
        corners = args.corners or sorted(p.name for p in (timing / "func").iterdir() if p.is_dir())
        if not corners:
            raise ReportError(f"{timing / 'func'} has no corner folder")
        results = []
        for kind in args.checks:
            for mode in MODES:
                for corner in corners:
                    paths = read_report(timing / mode / corner / CHECKS[kind], kind)
                    results.append(((mode, corner, kind), paths))
    except ReportError as error:
        print(f"timing_triage.py: {error}", file=sys.stderr)
        return 1

    count = sum(len(paths) for _, paths in results)
    print(f"Worst paths of {timing}: {count} paths in {len(results)} reports.\n")
    print("Worst slack by path group.\n")
    print(by_clock(results))
    print(f"\nUnit pairs by worst slack, at most {args.pairs} a report. A unit is the top-level")
    print("instance that a path starts or ends in, or its port.\n")
    print(by_unit(results, args.pairs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
