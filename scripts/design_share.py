#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# design_share.py   Vt share, utilization and clock arrivals of each level
# ---------------------------------------------------------------------------

import argparse
import os
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
SESSION    = SCRIPT_DIR / "design_share.tcl"
FLAVORS    = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FLAVOR     = re.compile(r"_ASAP7_75t_(SL|L|R)$")

SESSION_LINES = {
    "comment": re.compile(r"^# .*$"),
    "corner":  re.compile(r"^corner (\S+)$"),
    "design":  re.compile(r"^design (\S+)$"),
    "master":  re.compile(r"^master (\S+) (cell|macro|physical) (\d+) (\S+)$"),
    "core":    re.compile(r"^core (\S+) (\S+)$"),
    "arrival": re.compile(r"^arrival (register|macro) (\S+) (\S+)$"),
    "end":     re.compile(r"^end$"),
}

LEVEL_LINES = {
    "comment":  re.compile(r"^# .*$"),
    "level":    re.compile(r"^level (\S+)$"),
    "database": re.compile(r"^database (\S+) (.+)$"),
    "clock":    re.compile(r"^clock (\S+)$"),
    "master":   re.compile(r"^master (\S+) (cell|macro|physical) (\d+) (\S+)$"),
    "core":     re.compile(r"^core (\S+) (\S+)$"),
    "arrivals": re.compile(r"^arrivals (\S+) (register|macro) (\d+) (\S+) (\S+) (\S+)$"),
    "log":      re.compile(r"^log (\S+) (\S+)$"),
    "failed":   re.compile(r"^failed (.+)$"),
    "end":      re.compile(r"^end$"),
}


class Failed(Exception):
    pass


def keyed(values, option):
    found = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not key or not path:
            raise Failed(f"{option} takes CORNER=FILE, not {value!r}")
        found.setdefault(key, []).append(path)
    return found


def parse(path, patterns):
    """[(kind, fields)] of a facts file; any line outside the patterns fails."""
    if not Path(path).is_file():
        raise Failed(f"missing file: {path}")
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind = next((name for name, pattern in patterns.items() if pattern.match(line)), None)
        if kind is None:
            raise Failed(f"unparsed line {number} of {path}: {line!r}")
        if kind != "comment":
            rows.append((kind, patterns[kind].match(line).groups()))
    if not rows or rows[-1][0] != "end":
        raise Failed(f"{path} stops before its end")
    return rows


# ---------------------------------------------------------------------------
# Measure
# ---------------------------------------------------------------------------
def run_session(args, corner, libraries, work):
    facts = work / f"{args.name}_{corner}.facts"
    log = work / f"{args.name}_{corner}.log"
    facts.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "SHARE_CORNER":  corner,
        "SHARE_LIBERTY": " ".join(libraries),
        "SHARE_DB":      str(args.database),
        "SHARE_RCX":     str(args.rcx),
        "SHARE_SDC":     str(args.sdc),
        "SHARE_CLOCK":   args.clock,
        "SHARE_SPEF":    str(work / f"{args.name}_{corner}.spef"),
        "SHARE_FACTS":   str(facts),
    })
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failed(f"openroad did not finish in {args.timeout} s; see {log}")
    errors = [line for line in log.read_text(errors="replace").splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    if status != 0 or errors:
        raise Failed(f"openroad failed at {corner} ({errors[0] if errors else f'status {status}'}); see {log}")
    return corner, parse(facts, SESSION_LINES), log


def measure(args):
    if not args.database.is_file() or args.database.stat().st_size == 0:
        raise Failed(f"missing database: {args.database}")
    for path in [args.sdc, args.rcx]:
        if not path.is_file():
            raise Failed(f"missing file: {path}")
    libraries = keyed(args.liberty, "--liberty")
    corners = args.corner or ["slow", "fast"]
    for corner in corners:
        if corner not in libraries:
            raise Failed(f"no Liberty given for {corner}")
        for lib in libraries[corner]:
            if not Path(lib).is_file():
                raise Failed(f"missing file: {lib}")
    work = args.facts.parent
    work.mkdir(parents=True, exist_ok=True)
    args.facts.unlink(missing_ok=True)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sessions = [pool.submit(run_session, args, corner, libraries[corner], work) for corner in corners]
        results = [session.result() for session in sessions]

    stat = args.database.stat()
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(stat.st_mtime))
    lines = ["# Written by scripts/design_share.py from openroad sessions of scripts/design_share.tcl",
             f"level {args.name}", f"database {args.database} {stat.st_size} bytes, {stamp}", f"clock {args.clock}"]
    masters = None
    for corner, rows, log in results:
        lines.append(f"log {corner} {log}")
        designs = [fields[0] for kind, fields in rows if kind == "design"]
        if designs != [args.name]:
            raise Failed(f"{args.database} holds {designs[0] if designs else 'no design'}, not {args.name}")
        found = [fields for kind, fields in rows if kind in ("master", "core")]
        if masters is None:
            masters = found
            lines += [f"master {' '.join(fields)}" for kind, fields in rows if kind == "master"]
            lines += [f"core {' '.join(fields)}" for kind, fields in rows if kind == "core"]
        elif found != masters:
            raise Failed(f"the {corner} session counts other cells than the first")
        for group in ("register", "macro"):
            times = [float(fields[1]) for kind, fields in rows if kind == "arrival" and fields[0] == group]
            if times:
                lines.append(f"arrivals {corner} {group} {len(times)} {min(times):.1f} "
                             f"{statistics.fmean(times):.1f} {max(times):.1f}")
    lines.append("end")
    args.facts.write_text("\n".join(lines) + "\n")
    print(f"design_share.py: {args.name} measured into {args.facts}")


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def level_summary(path, clock, corners):
    rows = parse(path, LEVEL_LINES)
    for kind, fields in rows:
        if kind == "failed":
            raise Failed(f"{path}: {fields[0]}")
    level = {"name": None, "database": None, "cells": 0, "flavors": dict.fromkeys(FLAVORS, 0), "other": 0,
             "cell_area": 0.0, "macros": 0, "macro_area": 0.0, "core": None, "arrivals": {}, "facts": path,
             "logs": []}
    for kind, fields in rows:
        if kind == "level":
            level["name"] = fields[0]
        elif kind == "database":
            level["database"] = f"{fields[0]} ({fields[1]})"
        elif kind == "clock" and fields[0] != clock:
            raise Failed(f"{path} measures {fields[0]}, not {clock}")
        elif kind == "master":
            name, group, count, area = fields[0], fields[1], int(fields[2]), float(fields[3])
            if group == "cell":
                level["cells"] += count
                level["cell_area"] += count * area
                flavor = FLAVOR.search(name)
                if flavor:
                    level["flavors"][flavor.group(1)] += count
                else:
                    level["other"] += count
            elif group == "macro":
                level["macros"] += count
                level["macro_area"] += count * area
        elif kind == "core":
            level["core"] = (float(fields[0]), float(fields[1]))
        elif kind == "log":
            level["logs"].append(fields[1])
        elif kind == "arrivals":
            level["arrivals"][(fields[0], fields[1])] = (int(fields[2]), *map(float, fields[3:]))
    missing = [what for what, value in [("level", level["name"]), ("database", level["database"]),
                                        ("core", level["core"])] if not value]
    missing += [f"{corner} register arrivals" for corner in corners if (corner, "register") not in level["arrivals"]]
    if missing:
        raise Failed(f"{path} has no {', '.join(missing)}")
    return level


def report(args):
    corners = args.corner or ["slow", "fast"]
    failures = []
    levels = []
    for path in args.facts:
        try:
            levels.append(level_summary(path, args.clock, corners))
        except Failed as error:
            failures.append(str(error))

    lines = ["Design share of each level", "Written by scripts/design_share.py", ""]
    for level in levels:
        cells = level["cells"]
        slvt = level["flavors"]["SL"]
        share = 100.0 * slvt / cells if cells else 0.0
        lines.append(f"Level {level['name']}")
        lines.append(f"  {'Database':<26} {level['database']}")
        lines.append(f"  {'Facts':<26} {level['facts']}")
        for log in level["logs"]:
            lines.append(f"  {'Session log':<26} {log}")
        lines.append(f"  {'Cells':<26} {cells}")
        for key, label in FLAVORS.items():
            count = level["flavors"][key]
            lines.append(f"  {label + ' cells':<26} {count} ({100.0 * count / max(cells, 1):.1f}%)")
        if level["other"]:
            lines.append(f"  {'Cells of no ASAP7 Vt':<26} {level['other']}")
        width, height = level["core"]
        if width * height > 0:
            utilization = 100.0 * (level["cell_area"] + level["macro_area"]) / (width * height)
            lines.append(f"  {'Core':<26} {width:.3f} x {height:.3f} um")
            lines.append(f"  {'Utilization':<26} {utilization:.1f}% ({level['cell_area']:.1f} um2 of cells, "
                         f"{level['macros']} macros of {level['macro_area']:.1f} um2)")
        lines.append(f"  {args.clock} arrivals, ps")
        lines.append(f"    {'Corner':<8} {'Pins':<16} {'Min':>8} {'Mean':>8} {'Max':>8} {'Skew':>8}")
        for corner in corners:
            for group, label in (("register", "registers"), ("macro", "macro pins")):
                if (corner, group) in level["arrivals"]:
                    count, low, mean, high = level["arrivals"][(corner, group)]
                    lines.append(f"    {corner:<8} {f'{label} {count}':<16} {low:>8.1f} {mean:>8.1f} {high:>8.1f} "
                                 f"{high - low:>8.1f}")
        lines.append("")
        if cells == 0:
            failures.append(f"{level['name']}: no cells counted")
        elif share > args.slvt_limit:
            failures.append(f"{level['name']}: SLVT share {share:.1f}% of {cells} cells is over {args.slvt_limit:g}%")

    lines.append("Mean is the insertion delay and Skew the spread from Min to Max. Each arrival")
    lines.append("lies midway between the early and the late one, with the SDC's derates.")
    lines.append(f"Limit: SLVT at most {args.slvt_limit:g}% of the cells at each level.")
    lines.append("")
    if failures:
        lines.append("Failures")
        lines.extend(f"  {failure}" for failure in failures)
        lines.append("")
    lines.append(f"DESIGN SHARE {'FAIL' if failures else 'PASS'}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Vt share, utilization and clock arrivals of final databases")
    commands = parser.add_subparsers(dest="command", required=True)

    measuring = commands.add_parser("measure", help="measure one level's final database")
    measuring.add_argument("--name", required=True)
    measuring.add_argument("--database", type=Path, required=True)
    measuring.add_argument("--sdc", type=Path, required=True)
    measuring.add_argument("--rcx", type=Path, required=True)
    measuring.add_argument("--liberty", action="append", default=[], help="CORNER=FILE")
    measuring.add_argument("--corner", action="append")
    measuring.add_argument("--clock", default="core_clk")
    measuring.add_argument("--facts", type=Path, required=True)
    measuring.add_argument("--jobs", type=int, default=2)
    measuring.add_argument("--timeout", type=int, default=1800)
    measuring.add_argument("--openroad", default="openroad")

    reporting = commands.add_parser("report", help="judge the measured levels")
    reporting.add_argument("--facts", type=Path, action="append", required=True)
    reporting.add_argument("--corner", action="append")
    reporting.add_argument("--clock", default="core_clk")
    reporting.add_argument("--slvt-limit", type=float, default=35.0)
    reporting.add_argument("--report", type=Path, required=True)

    args = parser.parse_args()
    try:
        if args.command == "measure":
            measure(args)
            return 0
        args.report.unlink(missing_ok=True)
        return report(args)
    except Failed as error:
        print(f"design_share.py: FAIL: {error}", file=sys.stderr)
        if args.command == "measure":
            # The report names the cause instead of a missing file
            args.facts.parent.mkdir(parents=True, exist_ok=True)
            args.facts.write_text("# Written by scripts/design_share.py\n"
                                  f"level {args.name}\nfailed {error}\nend\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
