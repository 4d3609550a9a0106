#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_check.py   Hand-off views against the routed databases
# ---------------------------------------------------------------------------
"""Hand-off views of both levels against their databases, logs and flat timing."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT        = Path(__file__).resolve().parents[1]
SCRIPT      = Path(__file__).resolve()
STA_SESSION = ROOT / "scripts" / "handoff_timing.tcl"
FLOW_HOME   = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECH_LEF    = FLOW_HOME / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"

SHARD   = "hubnerite_shard"
TOP     = "hubnerite_dir"
LEVELS  = [SHARD, TOP]
CORNERS = ["slow", "typ", "fast"]
TIMED   = ["slow", "fast"]
CHECKS  = ["files", "lef", "views", "timing"]

# Nominal supply of each corner's Liberty
CORNER_VOLTAGE = {"slow": 0.63, "typ": 0.70, "fast": 0.77}

# Worst slack of the top through the shard's Liberty may differ from flat
# timing by this much, per corner and check
TOLERANCE_PS = 10.0

# A clock tree path under this is taken as an ideal clock
MIN_TREE_PS = 20.0

GDS_HEADER = b"\x00\x06\x00\x02"


class Findings:
    def __init__(self):
        self.rows = []

    def add(self, check, subject, passed, detail):
        self.rows.append((check, subject, "pass" if passed else "FAIL", detail))
        return passed

    def failed(self):
        return [row for row in self.rows if row[2] != "pass"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def level_files(handoff, level):
    folder = handoff / level
    files = {"gds": folder / "6_final.gds", "netlist": folder / "6_final.v", "spef": folder / "6_final.spef",
             "lef": folder / f"{level}.lef", "func_sdc": folder / f"{level}.func.sdc",
             "shift_sdc": folder / f"{level}.shift.sdc"}
    for corner in CORNERS:
        files[f"lib_{corner}"] = folder / f"{level}_{corner}.lib"
        files[f"log_{corner}"] = folder / "logs" / f"7_views_{corner}.log"
    return files


# ---------------------------------------------------------------------------
# Gathered files
# ---------------------------------------------------------------------------
def check_files(handoff, findings):
    for level in LEVELS:
        files = level_files(handoff, level)
        for kind, path in files.items():
            if not path.is_file() or path.stat().st_size == 0:
                findings.add("files", f"{level} {kind}", False, f"{path} is missing or empty")
                continue
            with open(path, "rb") as handle:
                head = handle.read(4096)
            if kind == "gds":
                good, detail = head[:4] == GDS_HEADER, "GDSII header"
            elif kind == "netlist":
                good = re.search(rf"^module {level}\b", path.read_text(), re.M) is not None
                detail = f"module {level}"
            elif kind == "spef":
                text = path.read_text()
                named = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', text[:4096], re.M)
                good = bool(named) and named.group(1) == level and text.rstrip().endswith("*END")
                detail = f"*DESIGN {level}, complete"
            elif kind == "lef":
                text = path.read_text()
                good = f"MACRO {level}" in text and text.rstrip().endswith("END LIBRARY")
                detail = f"MACRO {level}, complete"
            elif kind.startswith("lib"):
                text = path.read_text()
                good = re.match(rf"library \({level}\)", text) is not None and \
                    re.search(rf"cell \(\"?{level}\"?\)", text) is not None
                detail = f"library and cell {level}"
            elif kind.endswith("sdc"):
                good = b"create_clock" in head
                detail = "a clock"
            else:
                good, detail = True, "present"
            findings.add("files", f"{level} {kind}", good, detail if good else f"{path} lacks {detail}")


# ---------------------------------------------------------------------------
# LEF against the database, in OpenROAD
# ---------------------------------------------------------------------------
def lef_facts(database, lef, level, target):
    """Pins and obstructions of the abstract and of the routed database, as JSON."""
    import odb

    def box_text(layer, box):
        return [layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    routed = odb.dbDatabase.create()
    odb.read_db(routed, str(database))
    chip = routed.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"{database} holds no block")
    block = chip.getBlock()

    # Pins of the database
    pins = {}
    for term in block.getBTerms():
        boxes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                boxes.append(box_text(box.getTechLayer().getName(), box))
        pins[term.getName()] = {"direction": term.getIoType(), "boxes": sorted(boxes)}

    # Layers that the database occupies, each blocked over the block's extent
    layers = set()
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for master in masters.values():
        shapes = list(master.getObstructions())
        for term in master.getMTerms():
            for pin in term.getMPins():
                shapes += list(pin.getGeometry())
        for box in shapes:
            layer = box.getTechLayer()
            if layer is not None and layer.getType() != "CUT":
                layers.add(layer.getName())
    for net in block.getNets():
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
                else:
                    layers.add(box.getTechLayer().getName())
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    layers.add(shape.shape.getTechLayer().getName())
    extent = block.getBBox()
    die = block.getDieArea()
    database_facts = {"size": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "pins": pins,
                      "obstructions": sorted(box_text(layer, extent) for layer in layers)}

    # The abstract, read onto the kit's technology
    views = odb.dbDatabase.create()
    odb.read_lef(views, str(TECH_LEF))
    odb.read_lef(views, str(lef))
    masters = [master for lib in views.getLibs() for master in lib.getMasters()]
    if [master.getName() for master in masters] != [level]:
        raise SystemExit(f"{lef} holds {', '.join(master.getName() for master in masters) or 'no macro'}, "
                         f"not {level} alone")
    macro = masters[0]
    origin = macro.getOrigin()
    pins = {}
    for term in macro.getMTerms():
        boxes = []
        for pin in term.getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is None:
                    raise SystemExit(f"{lef}: pin {term.getName()} holds a via, which the check does not read")
                boxes.append(box_text(box.getTechLayer().getName(), box))
        pins[term.getName()] = {"direction": term.getIoType(), "boxes": sorted(boxes)}
    obstructions = []
    for box in macro.getObstructions():
        if box.getTechLayer() is None:
            raise SystemExit(f"{lef}: an obstruction holds a via, which the check does not read")
        obstructions.append(box_text(box.getTechLayer().getName(), box))
    abstract_facts = {"size": [origin[0], origin[1], origin[0] + macro.getWidth(), origin[1] + macro.getHeight()],
                       "pins": pins, "obstructions": sorted(obstructions)}

    Path(target).write_text(json.dumps({"database": database_facts, "lef": abstract_facts}) + "\n")


def compare_lef(level, facts, findings):
    database, lef = facts["database"], facts["lef"]
    findings.add("lef", f"{level} size", database["size"] == lef["size"],
                 f"LEF {box_microns(lef['size'])}, die {box_microns(database['size'])} um")

    missing = sorted(set(database["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(database["pins"]))
    moved = []
    turned = []
    for name in sorted(set(database["pins"]) & set(lef["pins"])):
        if database["pins"][name]["boxes"] != lef["pins"][name]["boxes"]:
            moved.append(name)
        if database["pins"][name]["direction"] != lef["pins"][name]["direction"]:
            turned.append(name)
    detail = f"{len(lef['pins'])} LEF pins, {len(database['pins'])} database pins"
    problems = []
    if missing:
        problems.append(f"{len(missing)} not in the LEF ({', '.join(missing[:3])})")
    if extra:
        problems.append(f"{len(extra)} not in the database ({', '.join(extra[:3])})")
    for name in moved[:3]:
        problems.append(f"{name} LEF {describe_boxes(lef['pins'][name]['boxes'])}, "
                        f"database {describe_boxes(database['pins'][name]['boxes'])}")
    if len(moved) > 3:
        problems.append(f"{len(moved)} pins differ in layer or box")
    if turned:
        problems.append(f"{len(turned)} differ in direction ({', '.join(turned[:3])})")
    boxes = sum(len(pin["boxes"]) for pin in database["pins"].values())
    findings.add("lef", f"{level} pins", not problems,
                 "; ".join(problems) if problems else f"{detail}, {boxes} boxes alike in name, layer and box")

    lef_layers = {row[0]: row[1:] for row in lef["obstructions"]}
    database_layers = {row[0]: row[1:] for row in database["obstructions"]}
    problems = []
    if len(lef_layers) != len(lef["obstructions"]):
        problems.append("the LEF has more than one obstruction on a layer")
    for layer in sorted(set(database_layers) - set(lef_layers)):
        problems.append(f"{layer} occupied in the database, open in the LEF")
    for layer in sorted(set(lef_layers) - set(database_layers)):
        problems.append(f"{layer} blocked in the LEF, unused in the database")
    for layer in sorted(set(lef_layers) & set(database_layers)):
        if lef_layers[layer] != database_layers[layer]:
            problems.append(f"{layer} blocked over {box_microns(lef_layers[layer])}, "
                            f"the database's extent is {box_microns(database_layers[layer])}")
    extent = box_microns(next(iter(database_layers.values()))) if database_layers else "-"
    findings.add("lef", f"{level} obstructions", not problems,
                 "; ".join(problems) if problems else
                 f"{len(lef_layers)} layers ({' '.join(sorted(lef_layers))}) blocked over the extent {extent}")


def box_microns(box):
    return "(" + " ".join(f"{value / 1000:g}" for value in box) + ")"


def describe_boxes(boxes):
    return ", ".join(f"{row[0]} {box_microns(row[1:])}" for row in boxes[:2]) + (" ..." if len(boxes) > 2 else "")


def check_lef(handoff, databases, work, findings):
    def run(level):
        target = work / f"{level}_lef.json"
        log = work / f"{level}_lef.log"
        target.unlink(missing_ok=True)
        command = ["openroad", "-python", "-no_splash", "-no_init", "-threads", "1", str(SCRIPT), "lef-facts",
                   "--database", str(databases[level]), "--lef", str(handoff / level / f"{level}.lef"),
                   "--level", level, "--target", str(target)]
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
            except subprocess.TimeoutExpired:
                return level, None, f"OpenROAD ran out of time, see {log}"
        if result.returncode != 0 or not target.is_file():
            return level, None, f"OpenROAD could not read both, see {log}"
        return level, json.loads(target.read_text()), None

    for level in LEVELS:
        if not databases[level].is_file():
            findings.add("lef", f"{level} database", False, f"{databases[level]} is missing")
    present = [level for level in LEVELS if databases[level].is_file()]
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(run, present))
    for level, facts, error in results:
        if error:
            findings.add("lef", f"{level} read", False, error)
        else:
            compare_lef(level, facts, findings)


# ---------------------------------------------------------------------------
# Shard views: routed, extracted, clock propagated
# ---------------------------------------------------------------------------
LOG_SOURCE = re.compile(r"^abstract: (database|parasitics|liberty|lef) (\S+) (\d+) bytes (\S+)$", re.M)
LOG_CLOCK  = re.compile(r"^abstract: clock (\S+) (propagated|ideal)$", re.M)
TREE_ARC   = re.compile(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\);"
                        r"\s*\}\s*cell_fall\(scalar\) \{\s*values\(\"([-0-9.]+)\"\);")
LATENCY    = re.compile(r"^rise -> rise\n(.*?)^\s*[-0-9.]+\s+[-0-9.]+\s+latency$", re.M | re.S)
NETWORK    = re.compile(r"^\s*([-0-9.]+)?\s+([-0-9.]+)?\s*network latency", re.M)


def stamp(path):
    return time.strftime("%Y-%m-%dT%H:%M:%S", time.gmtime(path.stat().st_mtime))


def check_views(handoff, shard_database, findings):
    files = level_files(handoff, SHARD)
    for corner in CORNERS:
        library, log = files[f"lib_{corner}"], files[f"log_{corner}"]
        subject = f"{SHARD} {corner}"
        if not library.is_file() or not log.is_file():
            findings.add("views", subject, False, f"{library if not library.is_file() else log} is missing")
            continue
        text = library.read_text()
        log_text = log.read_text()

        # Corner of the Liberty
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+);", text, re.M)
        findings.add("views", f"{subject} corner", bool(voltage) and
                     abs(float(voltage.group(1)) - CORNER_VOLTAGE[corner]) < 1e-6,
                     f"nom_voltage {voltage.group(1) if voltage else 'missing'}, "
                     f"{CORNER_VOLTAGE[corner]} V expected")

        # Clock tree inside the model
        arcs = {kind: (float(rise), float(fall)) for kind, rise, fall in TREE_ARC.findall(text)}
        if len(TREE_ARC.findall(text)) != 2 or set(arcs) != {"min", "max"}:
            findings.add("views", f"{subject} clock tree", False,
                         f"{len(TREE_ARC.findall(text))} clock tree path arcs read, one min and one max expected")
        else:
            least = min(min(values) for values in arcs.values())
            findings.add("views", f"{subject} clock tree", least >= MIN_TREE_PS,
                         f"min_clock_tree_path {arcs['min'][0]:.1f}/{arcs['min'][1]:.1f} ps, "
                         f"max_clock_tree_path {arcs['max'][0]:.1f}/{arcs['max'][1]:.1f} ps (rise/fall), "
                         f"{MIN_TREE_PS:.0f} ps at least for a built tree")

        # Sources that the view log names
        sources = {kind: (Path(path), int(size), when) for kind, path, size, when in LOG_SOURCE.findall(log_text)}
        clocks = dict(LOG_CLOCK.findall(log_text))
        problems = []
        notes = []
        if "database" not in sources:
            problems.append("the log names no database")
        else:
            path, size, when = sources["database"]
            if path.name != "6_final.odb":
                problems.append(f"written from {path.name}, not 6_final.odb")
            elif not shard_database.is_file():
                problems.append(f"{shard_database} is missing")
            elif (size, when) != (shard_database.stat().st_size, stamp(shard_database)):
                problems.append(f"the log's {path.name} ({size} bytes, {when}) is not {shard_database}")
            else:
                notes.append(f"{path.name} of {when}")
        if "parasitics" not in sources:
            problems.append("the log names no SPEF" +
                            (" (placement estimates)" if "abstract: parasitics placement" in log_text else ""))
        else:
            path, size, when = sources["parasitics"]
            handed = files["spef"]
            if not path.is_file():
                problems.append(f"the log's SPEF {path} is gone, so it cannot be compared")
            elif not handed.is_file() or size != handed.stat().st_size or digest(path) != digest(handed):
                problems.append(f"the log's SPEF {path} is not the handed-off one")
            else:
                notes.append(f"{path.name} as handed off")
        if clocks.get("core_clk") != "propagated":
            problems.append(f"core_clk is {clocks.get('core_clk', 'not named')} in the log")
        else:
            notes.append("core_clk propagated")
        if "liberty" not in sources:
            problems.append("the log names no Liberty")
        else:
            path, size, when = sources["liberty"]
            if path.name != library.name or size != library.stat().st_size:
                problems.append(f"the log wrote {path.name} of {size} bytes, the hand-off holds "
                                f"{library.name} of {library.stat().st_size}")
            elif not path.is_file():
                problems.append(f"the log's Liberty {path} is gone, so it cannot be compared")
            elif digest(path) != digest(library):
                problems.append(f"{library} differs from {path}, which the log wrote")
            else:
                notes.append(f"{library.name} as written")

        # The model's tree lies within the latencies that the session reported
        latency = LATENCY.search(log_text)
        if latency and len(arcs) == 2:
            network = [float(value) for pair in NETWORK.findall(latency.group(1)) for value in pair if value]
            if len(network) != 2:
                problems.append("the log's rise latency has no min and max network latency")
            elif not network[0] - 0.5 <= arcs["min"][0] <= arcs["max"][0] <= network[1] + 0.5:
                problems.append(f"the model's tree ({arcs['min'][0]:.1f} to {arcs['max'][0]:.1f} ps) lies outside "
                                f"the session's network latency ({network[0]:.1f} to {network[1]:.1f} ps)")
            else:
                notes.append(f"tree within the session's latency {network[0]:.1f} to {network[1]:.1f} ps")
        else:
            problems.append("the log holds no rise latency report")
        findings.add("views", f"{subject} sources", not problems, "; ".join(problems or notes))


# ---------------------------------------------------------------------------
# Top timing through the shard's Liberty against flat timing
# ---------------------------------------------------------------------------
SHARD_PATH = re.compile(r"^u_shard\d+/")
FLAT_LINE  = re.compile(r"^(# .*|corner \S+|netlist \S+|linked \S+|leaves \d+|block \S+ \S+|held \S+ \S+|"
                        r"spef \S+ \S+|sdc \S+|reference \S+ \S+|annotation \S+|unannotated \S+ -?\d+|partial \S+|"
                        r"slack (setup|hold) -?[0-9.]+ -?[0-9.]+ \d+|paths (setup|hold) \S+|end)$")


def is_port(name):
    return "/" not in name


def worst_path(path, slack_ps, where):
    """Start and end of the worst path in a JSON path report, checked against the worst slack."""
    try:
        paths = json.loads(path.read_text())["checks"]
        worst = min(paths, key=lambda entry: entry["slack"])
        start, end, slack = worst["startpoint"], worst["endpoint"], worst["slack"] * 1e12
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        return None, f"{where}: {path} is not a readable path report ({error})"
    if abs(slack - slack_ps) > 0.1:
        return None, f"{where}: the worst path in {path} has {slack:.1f} ps, the session's worst is {slack_ps:.1f} ps"
    return {"start": start, "end": end, "slack": slack_ps, "port": is_port(start) or is_port(end)}, None


def read_flat(flat, corner):
    """Worst slack of flat timing, its worst paths and the port budgets' reference registers."""
    results = flat / f"{corner}.results"
    if not results.is_file():
        return None, f"{results} is missing"
    lines = results.read_text().splitlines()
    if not lines or lines[-1] != "end":
        return None, f"{results} ends early"
    slack, reports, references, inputs = {}, {}, {}, []
    for line in lines:
        if match := re.match(r"^slack (setup|hold) (-?[0-9.]+) -?[0-9.]+ \d+$", line):
            slack[match.group(1)] = float(match.group(2))
        elif match := re.match(r"^paths (setup|hold) (\S+)$", line):
            # The results name each report from the flat run's own folder
            reports[match.group(1)] = flat / Path(match.group(2)).name
        elif match := re.match(r"^reference (\S+) (\S+)$", line):
            references[match.group(1)] = match.group(2)
        elif match := re.match(r"^(netlist|spef top) (\S+)$", line):
            inputs.append(match.group(2))
        elif not FLAT_LINE.match(line):
            return None, f"unparsed line in {results}: {line[:80]}"
    found = {"references": references, "inputs": inputs}
    for check in ("setup", "hold"):
        if check not in slack or check not in reports:
            return None, f"{results} gives no {check} slack or paths"
        path, error = worst_path(reports[check], slack[check], f"flat {corner} {check}")
        if error:
            return None, error
        # A path with both ends in one shard is hidden inside its model
        if SHARD_PATH.match(path["start"]) and SHARD_PATH.match(path["end"]) and \
                path["start"].split("/")[0] == path["end"].split("/")[0]:
            return None, (f"the flat worst {check} path lies inside {path['start'].split('/')[0]}, "
                          "which the top's view cannot show, so the two cannot be compared")
        found[check] = path
        found[f"internal_{check}"] = register_worst(reports[check], f"flat {corner} {check}")
        found[f"boundary_{check}"] = boundary_worst(reports[check], ports=True)
        found[f"boundary_internal_{check}"] = boundary_worst(reports[check], ports=False)
    return found, None


def level(name):
    return name.split("/")[0] if SHARD_PATH.match(name) else "top"


def boundary_worst(report, ports):
    """Worst listed path between a shard and the top or another shard, where the list settles it."""
    try:
        paths = json.loads(report.read_text())["checks"]
        rows = [(entry["path_group"], entry["slack"] * 1e12, entry["startpoint"], entry["endpoint"])
                for entry in paths]
    except (OSError, json.JSONDecodeError, KeyError, TypeError):
        return None
    crossing = [row for row in rows if level(row[2]) != level(row[3])
                and (ports or not (is_port(row[2]) or is_port(row[3])))]
    if not crossing:
        return None
    worst = min(crossing, key=lambda row: row[1])
    bound = min(max(row[1] for row in rows if row[0] == group) for group in {row[0] for row in rows})
    if worst[1] > bound:
        return None
    return {"start": worst[2], "end": worst[3], "slack": worst[1]}


def register_worst(report, where):
    """Worst register path of a flat path report, or an error where the report cannot tell."""
    try:
        paths = json.loads(report.read_text())["checks"]
        rows = [(entry["path_group"], entry["slack"] * 1e12, entry["startpoint"], entry["endpoint"])
                for entry in paths]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
        return f"{where}: {report} is not a readable path report ({error})"
    shown = [row for row in rows if not is_port(row[2]) and not is_port(row[3])
             and not (SHARD_PATH.match(row[2]) and row[2].split("/")[0] == row[3].split("/")[0])]
    if not shown:
        return f"{where}: {report} lists no register path that the top shows"
    worst = min(shown, key=lambda row: row[1])
    # Each group lists its worst endpoints, so a path left out of a group
    # has at least the group's largest listed slack
    bound = min(max(row[1] for row in rows if row[0] == group) for group in {row[0] for row in rows})
    if worst[1] > bound:
        return (f"{where}: the worst register path listed has {worst[1]:.1f} ps, above the {bound:.1f} ps "
                f"to which {report} lists every group, so the true worst is unknown")
    return {"start": worst[2], "end": worst[3], "slack": worst[1], "port": False}


def hierarchical_session(corner, handoff, liberty, references, work, threads, timeout):
    files = {level: level_files(handoff, level) for level in LEVELS}
    results = work / f"timing_{corner}.results"
    log = work / f"timing_{corner}.log"
    results.unlink(missing_ok=True)

    # Port budgets from the flat run's reference registers, where the top holds them
    sdc = work / f"timing_{corner}.sdc"
    text = files[TOP]["func_sdc"].read_text()
    for clock, pin in sorted(references.items()):
        call = f"[at_mean_arrival {clock}]"
        if SHARD_PATH.match(pin):
            continue
        if call not in text:
            return corner, None, f"{files[TOP]['func_sdc']} has no {call} to count from {pin}"
        text = text.replace(call, f"[flat_reference {clock} {{{pin}}}]")
    sdc.write_text(f"# Written by scripts/handoff_check.py from {files[TOP]['func_sdc']}, with the port budgets\n"
                   f"# counted from the flat run's reference registers where the top holds them.\n" + text)

    env = dict(os.environ, HANDOFF_CORNER=corner,
               HANDOFF_LIBERTY=" ".join(liberty + [str(files[SHARD][f"lib_{corner}"])]),
               HANDOFF_NETLIST=str(files[TOP]["netlist"]), HANDOFF_TOP=TOP,
               HANDOFF_SPEF=str(files[TOP]["spef"]), HANDOFF_SDC=str(sdc), HANDOFF_RESULTS=str(results),
               HANDOFF_PATHS=str(work / f"timing_{corner}_paths"), HANDOFF_THREADS=str(threads))
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(STA_SESSION)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return corner, None, f"sta ran out of time ({timeout} s), see {log}"
    if status != 0 or not results.is_file():
        return corner, None, f"sta failed (status {status}), see {log}"
    messages = [line for line in log.read_text().splitlines() if re.match(r"^(Warning|Error)\b", line)]
    if messages:
        return corner, None, f"sta printed {len(messages)} warnings or errors, the first: {messages[0][:120]}"

    slack, reports, references_used, boundary = {}, {}, {}, {}
    ended = False
    for line in results.read_text().splitlines():
        if match := re.match(r"^slack (setup|hold) (\S+) (\d+)$", line):
            slack[match.group(1)] = float(match.group(2))
        elif match := re.match(r"^paths (setup|hold) (\S+)$", line):
            reports[match.group(1)] = Path(match.group(2))
        elif match := re.match(r"^(boundary|boundary_internal)_paths (setup|hold) (\S+)$", line):
            boundary.setdefault(f"{match.group(1)}_{match.group(2)}", []).append(Path(match.group(3)))
        elif match := re.match(r"^internal (setup|hold) (\S+)$", line):
            slack[f"internal_{match.group(1)}"] = float(match.group(2))
        elif match := re.match(r"^internal_paths (setup|hold) (\S+)$", line):
            reports[f"internal_{match.group(1)}"] = Path(match.group(2))
        elif match := re.match(r"^reference (\S+) (\S+) (shared|own)$", line):
            references_used[match.group(1)] = (match.group(2), match.group(3))
        elif line == "end":
            ended = True
        elif not re.match(r"^(# |corner |linked |shards |spef |sdc )", line):
            return corner, None, f"unparsed line in {results}: {line[:80]}"
    kinds = {"setup", "hold", "internal_setup", "internal_hold"}
    if not ended or set(slack) != kinds or set(reports) != kinds:
        return corner, None, f"{results} ends early"
    figures = {"references": references_used, "seconds": time.time() - started}
    for check in sorted(kinds):
        # OpenSTA gives about 1e30 where no path reaches an end
        if abs(slack[check]) > 1e20:
            return corner, None, f"the top's session found no {check} path"
        path, error = worst_path(reports[check], slack[check], f"top {corner} {check}")
        if error:
            return corner, None, error
        figures[check] = path
    for check in ("boundary_setup", "boundary_hold", "boundary_internal_setup", "boundary_internal_hold"):
        if len(boundary.get(check, [])) != 2:
            return corner, None, f"{results} lacks the {check.replace('_', ' ')} paths of the shards' models"
        worst = None
        for report in boundary[check]:
            try:
                paths = json.loads(report.read_text())["checks"]
            except (OSError, json.JSONDecodeError, KeyError) as error:
                return corner, None, f"{report} is not a readable path report ({error})"
            for entry in paths:
                if worst is None or entry["slack"] * 1e12 < worst["slack"]:
                    worst = {"slack": entry["slack"] * 1e12, "start": entry["startpoint"], "end": entry["endpoint"]}
        figures[check] = worst
    return corner, figures, None


def check_timing(handoff, liberty, flat, work, threads, tolerance, timeout, findings):
    missing = [corner for corner in TIMED if not liberty.get(corner)]
    if missing:
        findings.add("timing", "kit Liberty", False, f"no kit Liberty given for {', '.join(missing)}")
        return {}
    flat_figures = {}
    for corner in TIMED:
        figures, error = read_flat(flat, corner)
        if error:
            findings.add("timing", f"flat {corner}", False, error)
        else:
            flat_figures[corner] = figures
    corners = [corner for corner in TIMED if corner in flat_figures]
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda corner: hierarchical_session(
            corner, handoff, liberty[corner], flat_figures[corner]["references"], work,
            max(1, threads // 2), timeout), corners))

    table = {}
    for corner, figures, error in results:
        if error:
            findings.add("timing", f"top {corner}", False, error)
            continue
        reference = flat_figures[corner]
        own = sorted(clock for clock, (_, kind) in figures["references"].items() if kind == "own")
        for check in ("setup", "hold"):
            # Where a clock's port budgets count from another register than in
            # flat timing, the port paths are left out on both sides
            key = f"internal_{check}" if own else check
            top, flat_path = figures[key], reference[key]
            if isinstance(flat_path, str):
                findings.add("timing", f"{corner} {check}", False, flat_path)
                continue
            difference = top["slack"] - flat_path["slack"]
            table[(corner, check)] = (top, flat_path, difference, "register paths" if own else "all paths")
            findings.add("timing", f"{corner} {check}", abs(difference) <= tolerance,
                         f"{'register paths' if own else 'all paths'}: top with shard Liberty {top['slack']:.1f} ps, "
                         f"flat {flat_path['slack']:.1f} ps, difference {difference:+.1f} ps, "
                         f"{tolerance:.1f} ps allowed")
        # Paths through a shard's model, where flat timing's list settles its worst
        for check in ("setup", "hold"):
            key = f"boundary_internal_{check}" if own else f"boundary_{check}"
            top, flat_path = figures[key], reference[key]
            table[(corner, f"boundary {check}")] = (top, flat_path)
            subject = f"{corner} {check} shard paths"
            if top is None:
                findings.add("timing", subject, False, "the top's session found no path launched or captured by a shard")
            elif flat_path is None:
                findings.add("timing", subject, False,
                             f"top with shard Liberty {top['slack']:.1f} ps; the flat path list does not settle the "
                             "worst path between a shard and the top (run flat timing with more --paths)")
            else:
                difference = top["slack"] - flat_path["slack"]
                findings.add("timing", subject, abs(difference) <= tolerance,
                             f"top with shard Liberty {top['slack']:.1f} ps, flat {flat_path['slack']:.1f} ps, "
                             f"difference {difference:+.1f} ps, {tolerance:.1f} ps allowed")
        table[(corner, "references")] = {clock: f"{pin} ({'as flat' if kind == 'shared' else 'own, flat: ' + reference['references'].get(clock, '-')})"
                                         for clock, (pin, kind) in figures["references"].items()}
        table[(corner, "inputs")] = reference["inputs"]
    return table


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def write_report(report, arguments, findings, table, chosen):
    lines = ["Hand-off views of hubnerite_shard and hubnerite_dir", "Generated by scripts/handoff_check.py", "",
             f"Hand-off        {arguments.handoff}",
             f"Databases       {arguments.shard_db}", f"                {arguments.top_db}",
             f"Flat timing     {arguments.flat}",
             f"Checks run      {', '.join(chosen)}"]
    skipped = [check for check in CHECKS if check not in chosen]
    if skipped:
        lines.append(f"Checks not run  {', '.join(skipped)}")
    lines += ["", f"{'Check':<8}{'Subject':<34}{'Result':<8}Detail"]
    for check, subject, result, detail in findings.rows:
        lines.append(f"{check:<8}{subject:<34}{result:<8}{detail}")
    rows = [(key, values) for key, values in sorted(table.items()) if key[1] in ("setup", "hold")]
    if rows:
        lines += ["", "Worst slack, ps",
                  f"{'Corner':<8}{'Check':<7}{'Paths':<16}{'Top+Liberty':>12}{'Flat':>9}{'Difference':>12}"
                  "  Worst paths (top, flat)"]
        for (corner, check), (top, flat_path, difference, scope) in rows:
            lines.append(f"{corner:<8}{check:<7}{scope:<16}{top['slack']:>12.1f}{flat_path['slack']:>9.1f}"
                         f"{difference:>+12.1f}  {top['start']} -> {top['end']}")
            lines.append(f"{'':<66}{flat_path['start']} -> {flat_path['end']}")
        lines += ["", "Worst paths launched or captured by a shard, ps",
                  f"{'Corner':<8}{'Check':<7}{'Top+Liberty':>12}{'Flat':>9}{'Difference':>12}  Worst paths (top, flat)"]
        for (corner, kind), values in sorted(table.items()):
            if not kind.startswith("boundary "):
                continue
            top, flat_path = values
            flat_text = f"{flat_path['slack']:>9.1f}" if flat_path else f"{'-':>9}"
            difference = f"{top['slack'] - flat_path['slack']:>+12.1f}" if flat_path and top else f"{'-':>12}"
            top_text = f"{top['slack']:>12.1f}" if top else f"{'-':>12}"
            lines.append(f"{corner:<8}{kind.split()[1]:<7}{top_text}{flat_text}{difference}  "
                         f"{top['start'] + ' -> ' + top['end'] if top else 'none'}")
            lines.append(f"{'':<48}{flat_path['start'] + ' -> ' + flat_path['end'] if flat_path else 'not settled by the flat path list'}")
        lines.append("")
        for (corner, kind), values in sorted(table.items()):
            if kind == "references":
                for clock, text in sorted(values.items()):
                    lines.append(f"Port budgets of {clock} at {corner} count from {text}")
            elif kind == "inputs":
                lines.append(f"Flat {corner} read {', '.join(values)}")
        lines += ["Top+Liberty is the top's netlist and SPEF with the handed-off shard Liberty in OpenSTA, with the",
                  "top's functional SDC and propagated clocks. Flat is scripts/flat_timing.py on both netlists.",
                  "A path inside one shard is hidden in its model, so a flat worst path there is not compared.",
                  "Register paths leave out the paths from and to the top's ports, for a corner at which a clock's",
                  "port budgets count from another register than in flat timing (its reference lies in a shard)."]
    failed = findings.failed()
    lines += ["", f"{len(findings.rows) - len(failed)} passed, {len(failed)} failed"]
    text = "\n".join(lines) + "\n"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def keyed(values):
    found = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or key not in CORNERS:
            sys.exit(f"HANDOFF CHECK FAIL: --liberty takes CORNER=FILE, not {value}")
        found.setdefault(key, []).append(path)
    return found


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "lef-facts":
        parser = argparse.ArgumentParser(description="pins and obstructions of a LEF and its database")
        parser.add_argument("command")
        for name in ("--database", "--lef", "--level", "--target"):
            parser.add_argument(name, required=True)
        arguments = parser.parse_args()
        lef_facts(arguments.database, arguments.lef, arguments.level, arguments.target)
        return

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="gathered views, one folder a level")
    parser.add_argument("--shard-db", required=True, help="the shard's routed database, 6_final.odb")
    parser.add_argument("--top-db", required=True, help="the top's routed database, 6_final.odb")
    parser.add_argument("--flat", required=True, help="work folder of scripts/flat_timing.py")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE, the kit's Liberty")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", help="report file, by default handoff_check.txt in the work folder")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--only", action="append", choices=CHECKS,
                        help="run these checks alone; the result is then never a pass")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Path(arguments.report) if arguments.report else work / "handoff_check.txt"
    report.unlink(missing_ok=True)
    handoff = Path(arguments.handoff).resolve()
    databases = {SHARD: Path(arguments.shard_db).resolve(), TOP: Path(arguments.top_db).resolve()}
    liberty = keyed(arguments.liberty)
    chosen = arguments.only or CHECKS
    findings = Findings()

    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            findings.add("tools", tool, False, f"{tool} is not on the path")
    table = {}
    if not findings.failed():
        if "files" in chosen:
            check_files(handoff, findings)
        if "lef" in chosen:
            check_lef(handoff, databases, work, findings)
        if "views" in chosen:
            check_views(handoff, databases[SHARD], findings)
        if "timing" in chosen:
            table = check_timing(handoff, liberty, Path(arguments.flat).resolve(), work, arguments.threads,
                                 arguments.tolerance_ps, arguments.timeout, findings)
    if not findings.rows:
        findings.add("run", "checks", False, "no check ran")

    write_report(report, arguments, findings, table, chosen)
    failed = findings.failed()
    if failed:
        print(f"HANDOFF CHECK FAIL: {'; '.join(f'{row[0]} {row[1]}' for row in failed[:6])}"
              + (f" and {len(failed) - 6} more" if len(failed) > 6 else ""))
        sys.exit(1)
    if set(chosen) != set(CHECKS):
        print(f"HANDOFF CHECK INCOMPLETE: {', '.join(check for check in CHECKS if check not in chosen)} not run")
        sys.exit(1)
    print("HANDOFF CHECK PASS")


if __name__ == "__main__":
    main()
