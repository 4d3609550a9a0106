#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing.py   Flat timing of the top with its shards linked in
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
SESSION    = SCRIPT_DIR / "flat_timing.tcl"
CHECKS     = ("setup", "hold")

# OpenSTA reports a slack of about 1e30 where no path reaches an end
NO_PATH_PS = 1e20

# The session silences the Liberty readers' notes on output pin timing
# groups. Any other warning or error fails the run, since sta goes on after
# most of them.
MESSAGE = re.compile(r"^(Warning|Error)\b")

RESULT_LINES = {
    "comment":     re.compile(r"^# .*$"),
    "corner":      re.compile(r"^corner (\S+)$"),
    "netlist":     re.compile(r"^netlist (\S+)$"),
    "linked":      re.compile(r"^linked (\S+)$"),
    "leaves":      re.compile(r"^leaves (\d+)$"),
    "block":       re.compile(r"^block (\S+) (\S+)$"),
    "held":        re.compile(r"^held (\S+) (\S+)$"),
    "spef":        re.compile(r"^spef (\S+) (\S+)$"),
    "sdc":         re.compile(r"^sdc (\S+)$"),
    "reference":   re.compile(r"^reference (\S+) (\S+)$"),
    "annotation":  re.compile(r"^annotation (\S+)$"),
    "unannotated": re.compile(r"^unannotated (\S+) (-?\d+)$"),
    "partial":     re.compile(r"^partial (\S+)$"),
    "slack":       re.compile(r"^slack (setup|hold) (\S+) (\S+) (\d+)$"),
    "paths":       re.compile(r"^paths (setup|hold) (\S+)$"),
    "end":         re.compile(r"^end$"),
}
ANNOTATION_COUNT = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
ANNOTATION_NAME  = re.compile(r"^  ?\S+$")


def keyed(values, option):
    found = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not key or not path:
            sys.exit(f"flat_timing.py: {option} takes CORNER=VALUE, not {value!r}")
        found.setdefault(key, []).append(path)
    return found


def describe(path):
    path = Path(path)
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(path.stat().st_mtime))
    return f"{path} ({path.stat().st_size} bytes, {stamp})"


class Corner:
    def __init__(self, name, work):
        self.name       = name
        self.log        = work / f"{name}.log"
        self.results    = work / f"{name}.results"
        self.annotation = work / f"{name}_annotation.txt"
        self.paths      = work / f"{name}_paths"
        self.failures   = []
        self.notes      = []
        self.slack      = {}
        self.worst      = {}
        self.blocks     = []
        self.held       = {}
        self.references = []
        self.leaves     = 0

    def fail(self, message):
        self.failures.append(f"{self.name}: {message}")


# ---------------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------------
def run_session(corner, args, libraries, top_spef, block_spef):
    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER":     corner.name,
        "FLAT_LIBERTY":    " ".join(libraries),
        "FLAT_NETLISTS":   " ".join(args.block_netlist + [args.top_netlist]),
        "FLAT_TOP":        args.top,
        "FLAT_BLOCK":      args.block or "",
        "FLAT_TOP_SPEF":   top_spef,
        "FLAT_BLOCK_SPEF": block_spef or "",
        "FLAT_HELD":       " ".join(args.held),
        "FLAT_SDC":        " ".join(args.sdc),
        "FLAT_RESULTS":    str(corner.results),
        "FLAT_ANNOTATION": str(corner.annotation),
        "FLAT_PATHS":      str(corner.paths),
        "FLAT_PATH_COUNT": str(args.paths),
        "FLAT_THREADS":    str(max(1, args.threads // max(1, args.jobs))),
    })
    for stale in [corner.results, corner.annotation, corner.log]:
        stale.unlink(missing_ok=True)
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(SESSION)]
    started = time.time()
    with open(corner.log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout, cwd=args.root).returncode
        except subprocess.TimeoutExpired:
            corner.fail(f"sta did not finish in {args.timeout} s; see {corner.log}")
            return
    corner.notes.append(f"sta session of {time.time() - started:.0f} s, log {corner.log}")
    if status != 0:
        corner.fail(f"sta exited with status {status}; see {corner.log}")


# ---------------------------------------------------------------------------
# Parsing
# ---------------------------------------------------------------------------
def read_log(corner):
    if not corner.log.exists():
        corner.fail(f"no log {corner.log}")
        return
    messages = [line.strip() for line in corner.log.read_text(errors="replace").splitlines() if MESSAGE.match(line)]
    for message in messages[:5]:
        corner.fail(f"sta said: {message}")
    if len(messages) > 5:
        corner.fail(f"sta said {len(messages) - 5} more warnings and errors; see {corner.log}")


def read_results(corner, args):
    if not corner.results.exists():
        corner.fail(f"the session wrote no results; see {corner.log}")
        return
    seen = set()
    counts = {}
    drivers = {}
    partial = []
    unparsed = []
    for number, line in enumerate(corner.results.read_text().splitlines(), 1):
        kind = next((name for name, pattern in RESULT_LINES.items() if pattern.match(line)), None)
        if kind is None:
            unparsed.append(f"{number}: {line!r}")
            continue
        seen.add(kind)
        fields = RESULT_LINES[kind].match(line).groups()
        if kind == "leaves":
            corner.leaves = int(fields[0])
        elif kind == "block":
            corner.blocks.append(fields[1])
        elif kind == "held":
            corner.held[fields[0]] = fields[1]
        elif kind == "reference":
            corner.references.append(f"{fields[0]} at {fields[1]}")
        elif kind == "annotation":
            counts = read_annotation(corner, Path(fields[0]))
        elif kind == "unannotated":
            drivers[fields[0]] = int(fields[1])
        elif kind == "partial":
            partial.append(fields[0])
        elif kind == "slack":
            try:
                corner.slack[fields[0]] = (float(fields[1]), float(fields[2]), int(fields[3]))
            except ValueError:
                corner.fail(f"unparsed slack on line {number} of {corner.results}: {line!r}")
        elif kind == "paths":
            read_paths(corner, fields[0], Path(fields[1]), args.paths, args.typical_only)

    if unparsed:
        corner.fail(f"{len(unparsed)} unparsed lines in {corner.results}, the first on line {unparsed[0]}")
    if "end" not in seen:
        corner.fail(f"the session stopped before its end; see {corner.log}")
        return
    if corner.leaves == 0:
        corner.fail("the linked design holds no cell")
    judge_annotation(corner, counts, drivers, partial)
    if args.block and len(corner.blocks) != args.block_count:
        corner.fail(f"{len(corner.blocks)} instances of {args.block} linked, {args.block_count} expected")
    for pin, value in (held.split("=") for held in args.held):
        for block in corner.blocks:
            if corner.held.get(f"{block}/{pin}") != value:
                corner.fail(f"{block}/{pin} is {corner.held.get(f'{block}/{pin}', 'not reported')}, "
                            f"the mode holds it at {value}")
    for check in CHECKS:
        if check not in corner.slack:
            corner.fail(f"no {check} slack reported")
            continue
        worst = corner.slack[check][0]
        if worst > NO_PATH_PS:
            corner.fail(f"no {check} path is timed")
        elif worst < 0:
            corner.fail(f"{check} slack is {worst:.1f} ps")


def read_annotation(corner, path):
    """{'unannotated': count, 'partially unannotated': count} from sta's report."""
    if not path.exists():
        corner.fail(f"no annotation report {path}")
        return {}
    counts = {}
    unparsed = []
    for line in path.read_text().splitlines():
        found = ANNOTATION_COUNT.match(line)
        if found:
            counts[found.group(2)] = int(found.group(1))
        elif line.strip() and not (ANNOTATION_NAME.match(line) and counts):
            unparsed.append(line)
    if unparsed:
        corner.fail(f"{len(unparsed)} unparsed lines in {path}, the first {unparsed[0]!r}")
    return counts


def judge_annotation(corner, counts, drivers, partial):
    for kind, listed in (("unannotated", len(drivers)), ("partially unannotated", len(partial))):
        if kind not in counts:
            corner.fail(f"sta gave no count of {kind} drivers")
        elif counts[kind] != listed:
            corner.fail(f"sta counted {counts[kind]} {kind} drivers and listed {listed}")
    if partial:
        corner.fail(f"{len(partial)} partially unannotated drivers, such as {', '.join(partial[:5])}")
    loaded = [name for name, loads in drivers.items() if loads != 0]
    if loaded:
        corner.fail(f"{len(loaded)} unannotated drivers with loads, such as {', '.join(loaded[:5])}")
    idle = [name for name, loads in drivers.items() if loads == 0]
    if idle:
        corner.notes.append(f"{len(idle)} unannotated drivers have no load, such as {', '.join(idle[:3])}")


def level_of(instance, blocks):
    for block in blocks:
        if instance.startswith(block + "/"):
            return block
    return "top"


def read_paths(corner, check, path, count, typical_only):
    if not path.exists():
        corner.fail(f"no path report {path}")
        return
    try:
        paths = json.loads(path.read_text()).get("checks", [])
    except (json.JSONDecodeError, AttributeError) as error:
        corner.fail(f"unparsed path report {path}: {error}")
        return
    rows = []
    unparsed = []
    for entry in paths:
        try:
            points = entry.get("source_path", [])
            levels = []
            for point in points:
                level = level_of(point["instance"], corner.blocks) if point["instance"] else "top"
                if not levels or levels[-1] != level:
                    levels.append(level)
            rows.append({"slack": float(entry["slack"]) * 1e12, "start": entry["startpoint"],
                         "end": entry["endpoint"], "group": entry.get("path_group", ""),
                         "from": levels[0] if levels else "top", "to": levels[-1] if levels else "top",
                         "crosses": len(set(levels)) > 1,
                         "estimate": any(point.get("cell") in typical_only for point in points)})
        except (KeyError, TypeError, ValueError) as error:
            unparsed.append(str(error))
    if unparsed:
        corner.fail(f"{len(unparsed)} unparsed paths in {path}, the first lacking {unparsed[0]}")
    corner.worst[check] = sorted(rows, key=lambda row: row["slack"])[:count]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def write_report(args, corners, failures, inputs):
    lines = ["Flat timing of " + args.top + (f" with {args.block_count} x {args.block}" if args.block else ""),
             "Written by scripts/flat_timing.py", ""]
    lines.append("Inputs")
    for label, path in inputs:
        shown = describe(path) if Path(path).is_file() else f"{path} (missing)"
        lines.append(f"  {label:<26} {shown}")
    lines.append("")

    for corner in corners:
        lines.append(f"Corner {corner.name}")
        for note in corner.notes:
            lines.append(f"  {note}")
        if corner.blocks:
            lines.append(f"  {len(corner.blocks)} block instances: {' '.join(corner.blocks)}")
        for held in args.held:
            pin, value = held.split("=")
            holding = [block for block in corner.blocks if corner.held.get(f"{block}/{pin}") == value]
            lines.append(f"  {pin} reads {value} inside {len(holding)} of {len(corner.blocks)} block instances")
        for reference in corner.references:
            lines.append(f"  port budgets count from {reference}")
        lines.append(f"  {'Check':<6} {'WNS ps':>10} {'TNS ps':>12} {'Failing':>8}")
        for check in CHECKS:
            if check in corner.slack:
                worst, total, failing = corner.slack[check]
                lines.append(f"  {check:<6} {worst:>10.1f} {total:>12.1f} {failing:>8d}")
        for check in CHECKS:
            rows = corner.worst.get(check, [])
            lines.append(f"  Worst {check} paths, one for each endpoint")
            lines.append(f"    {'Slack ps':>9}  {'From':<10} {'To':<10} {'Crosses':<8} {'Estimate':<9} "
                         f"Startpoint -> endpoint")
            for row in rows:
                lines.append(f"    {row['slack']:>9.1f}  {row['from']:<10} {row['to']:<10} "
                             f"{'yes' if row['crosses'] else 'no':<8} {'yes' if row['estimate'] else 'no':<9} "
                             f"{row['start']} -> {row['end']}")
        lines.append("")

    lines.append("Crosses: the data path runs through more than one level. From and To name the level of its")
    lines.append("first and last cell, a block instance or the top.")
    if args.typical_only:
        lines.append(f"Estimate: the path passes a cell with only a typical view ({', '.join(args.typical_only)}),")
        lines.append("timed at every corner from that view with its derate, so its slack is an estimate.")
    lines.append("")
    if failures:
        lines.append("Failures")
        lines.extend(f"  {failure}" for failure in failures)
        lines.append("")
    lines.append(f"FLAT TIMING {'FAIL' if failures else 'PASS'}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Flat timing of a top and its hardened blocks in sta")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--block", help="module of the hardened block")
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=FILE, read once per instance")
    parser.add_argument("--block-count", type=int, default=0, help="instances of the block expected")
    parser.add_argument("--held", action="append", default=[], help="PIN=VALUE that each block instance holds")
    parser.add_argument("--typical-only", action="append", default=[], help="cell with only a typical view")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--corner", action="append", help="corners in order; default slow and fast")
    parser.add_argument("--paths", type=int, default=10, help="worst paths listed for each check")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of all sessions together")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--root", type=Path, default=Path.cwd())
    args = parser.parse_args()
    args.corner = args.corner or ["slow", "fast"]
    args.work.mkdir(parents=True, exist_ok=True)
    args.report.unlink(missing_ok=True)

    libraries = keyed(args.liberty, "--liberty")
    top_spefs = keyed(args.top_spef, "--top-spef")
    block_spefs = keyed(args.block_spef, "--block-spef")

    # Inputs
    failures = []
    inputs = [("top netlist", args.top_netlist)]
    inputs += [("block netlist", netlist) for netlist in args.block_netlist]
    inputs += [("constraints", sdc) for sdc in args.sdc]
    for corner in args.corner:
        if corner not in libraries:
            failures.append(f"{corner}: no Liberty given")
        if len(top_spefs.get(corner, [])) != 1:
            failures.append(f"{corner}: the top needs one SPEF")
        inputs += [(f"top SPEF {corner}", spef) for spef in top_spefs.get(corner, [])]
        if args.block:
            if len(block_spefs.get(corner, [])) != 1:
                failures.append(f"{corner}: {args.block} needs one SPEF")
            inputs += [(f"{args.block} SPEF {corner}", spef) for spef in block_spefs.get(corner, [])]
        inputs += [(f"Liberty {corner}", lib) for lib in libraries.get(corner, [])]
    if args.block and (not args.block_netlist or args.block_count < 1):
        failures.append(f"{args.block} needs --block-netlist and --block-count")
    for label, path in inputs:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            failures.append(f"missing file: {label} {path}")

    corners = [Corner(name, args.work) for name in args.corner]
    if failures:
        write_report(args, [], failures, inputs)
        return 1

    # Sessions, one corner each
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sessions = [pool.submit(run_session, corner, args, libraries[corner.name], top_spefs[corner.name][0],
                                block_spefs[corner.name][0] if args.block else None) for corner in corners]
        for session in sessions:
            session.result()

    for corner in corners:
        read_log(corner)
        read_results(corner, args)
        failures.extend(corner.failures)

    write_report(args, corners, failures, inputs)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
