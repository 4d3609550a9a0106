# ---------------------------------------------------------------------------
# check_floorplan.py   Floorplan and scan targets of shard and top
# ---------------------------------------------------------------------------
# Run with openroad -python.

import argparse
import json
import os
import re
import sys
from pathlib import Path


def stop(message, status=2):
    # openroad -python turns sys.exit into a traceback, so leave directly
    print(f"check_floorplan.py: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


try:
    import odb
except ImportError:
    stop("run it with openroad -python, which provides odb")

# The top's floorplan generator names the hub units by the same rule
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "hubnerite_dir"))
from floorplan import hub_unit, unit_box  # noqa: E402

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# The shard core is sized at 54% (cells and SRAMs over the core). Placement
# adds taps, port buffers and repair, worth up to 8 points, and a core more
# than 4 points emptier than planned wastes area in all eight copies.
SHARD_UTIL_BAND   = (50.0, 62.0)
SRAM_MASTER       = "fakeram7_256x32"
SRAM_COUNT        = 8
SRAM_NORTH_GAP    = 5.0      # SRAM top to core top, at most
SRAM_PAIR_CHANNEL = (5.0, 15.0)
SHARD_MASTER      = "hubnerite_shard"
SHARD_COUNT       = 8
SHARD_CHANNEL     = 12.0
PIPELINES         = 8
EDGE_TOLERANCE    = 0.5
HUB_INSIDE        = 0.90     # share of a hub unit's cells inside its box
LONG_WIRE_BUFFER  = re.compile(r"(^|/)wire\d+$")
ODB_HEADER        = b"EHTABDAN"
STRAP_LENGTH      = 2.0

LAYERS = {
    "shard": {"min": "M2", "max": "M6", "supply": {"M1", "M2", "M5", "M6"}},
    "top":   {"min": "M2", "max": "M7", "supply": {"M1", "M2", "M5", "M8", "M9"}},
}
SHARD_OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6"]
QUARTER_LAYERS   = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

FLOP_PATTERN  = re.compile(r"^(DFF|SDF)")
SCAN_PATTERN  = re.compile(r"^SDF")
FIRST_STAGE   = re.compile(r"(^|[./])first_stage(\$|\[|$)")
CLEAR_PINS    = ("RESETN", "SETN")
RESET_PORTS   = {"core_rst_n", "reg_rst_n"}
PASS_THROUGH  = re.compile(r"^(BUF|INV|HB)")
TIE_PATTERN   = re.compile(r"^TIE")

PIPE_PORTS = [("pipe_req_valid", 1), ("pipe_req_class", 1), ("pipe_req_data", 64), ("pipe_req_credit", 2),
              ("pipe_rsp_valid", 1), ("pipe_rsp_data", 64), ("pipe_rsp_credit", 1)]
CSR_PORTS  = ["csr_req", "csr_write", "csr_addr", "csr_wdata", "csr_ack", "csr_rdata"]
WEST_CONTROL = ["core_clk", "core_rst_n", "reg_clk", "reg_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures.append(name)

    def note(self, text):
        print(f"NOTE  {text}")
        self.notes.append(text)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_settings(path, settings=None):
    # Assignments of a config.mk and the files it includes. Make variables
    # are expanded from what was read so far, and PROJECT_DIR is the root.
    settings = {} if settings is None else settings
    settings.setdefault("PROJECT_DIR", str(Path(path).resolve().parents[2]))
    expand = lambda text: re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), ""), text)
    for line in Path(path).read_text().splitlines():
        included = re.match(r"\s*-?include\s+(\S+)", line)
        if included:
            target = Path(expand(included.group(1)))
            if target.is_file():
                read_settings(target, settings)
            continue
        found = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        # Values built by make functions, such as PROJECT_DIR, keep the default
        if found and "$(" not in expand(found.group(2)):
            settings[found.group(1)] = expand(found.group(2))
    return settings


def load_block(args):
    database = Path(args.database)
    if not database.is_file():
        stop(f"cannot read {database}")
    db = odb.dbDatabase.create()
    if database.suffix == ".def":
        if not args.lef:
            stop(f"a DEF needs its LEF files (--lef)")
        for lef in args.lef:
            if not Path(lef).is_file():
                stop(f"cannot read {lef}")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), str(database))
    else:
        # A file that is no database would abort the reader, so its header
        # is checked first
        with open(database, "rb") as handle:
            if handle.read(8) != ODB_HEADER:
                stop(f"{database} is not an OpenROAD database")
        odb.read_db(db, str(database))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{database} holds no design")
    return chip.getBlock()


# ---------------------------------------------------------------------------
# Geometry helpers
# ---------------------------------------------------------------------------
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def layer_number(name):
    return int(name[1:])


def wire_shapes(wire):
    # Segments and vias of a routed net
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.shape


def pin_box(block, bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append(box_um(block, box))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def pin_edge(block, bterm):
    box = pin_box(block, bterm)
    if box is None:
        return None, None
    die = box_um(block, block.getDieArea())
    if box[1] <= die[1] + EDGE_TOLERANCE:
        return "south", box
    if box[3] >= die[3] - EDGE_TOLERANCE:
        return "north", box
    if box[0] <= die[0] + EDGE_TOLERANCE:
        return "west", box
    if box[2] >= die[2] - EDGE_TOLERANCE:
        return "east", box
    return "inside", box


def port_bits(block, name):
    bits = []
    for bterm in block.getBTerms():
        found = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bterm.getName())
        if found:
            bits.append((int(found.group(1) or 0), bterm))
    return [bterm for _, bterm in sorted(bits, key=lambda item: item[0])]


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def macros(block, master):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


# ---------------------------------------------------------------------------
# Checks of both levels
# ---------------------------------------------------------------------------
def check_placed(block, report):
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.check(not unplaced, "placed", f"{len(unplaced)} unplaced instances" +
                 (f", first {unplaced[0]}" if unplaced else ""))


def check_keepouts(block, report, masters, halo):
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    cells = [(inst.getName(), box_um(block, inst.getBBox())) for inst in standard_cells(block)
             if inst.isPlaced()]
    bad = []
    for inst in masters:
        box = box_um(block, inst.getBBox())
        zone = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        if any(overlaps(zone, row) for row in rows):
            bad.append(f"{inst.getName()} has rows within {halo:g} um")
        intruders = [name for name, cell in cells if overlaps(zone, cell)]
        if intruders:
            bad.append(f"{inst.getName()} has {len(intruders)} cells within {halo:g} um")
    report.check(not bad and masters, "keep-outs",
                 "; ".join(bad) if bad else f"{len(masters)} macros keep {halo:g} um free of rows and cells")


def check_layers(block, report, level, settings):
    plan = LAYERS[level]
    wanted = (plan["min"], plan["max"])
    found = (settings.get("MIN_ROUTING_LAYER", "M2"), settings.get("MAX_ROUTING_LAYER"))
    report.check(found == wanted, "routing layers (settings)",
                 f"MIN_ROUTING_LAYER {found[0]}, MAX_ROUTING_LAYER {found[1]}, planned {wanted[0]} to {wanted[1]}")

    high = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder.begin(wire)
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                               odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            else:
                continue
            if layer is not None and layer.getType() == "ROUTING" and \
                    layer_number(layer.getName()) > layer_number(plan["max"]):
                high.add(net.getName())
                break
    report.check(not high, "routing layers (wires)",
                 f"{len(high)} signal nets above {plan['max']}" + (f", first {sorted(high)[0]}" if high else ""))

    supply = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                # Via landing pads are short, straps and rails are not
                longest = max(box.xMax() - box.xMin(), box.yMax() - box.yMin())
                if not box.isVia() and box.getTechLayer().getType() == "ROUTING" and \
                        microns(block, longest) >= STRAP_LENGTH:
                    supply.add(box.getTechLayer().getName())
    report.check(supply == plan["supply"], "supply layers",
                 f"straps on {' '.join(sorted(supply, key=layer_number)) or 'no layer'}, "
                 f"planned {' '.join(sorted(plan['supply'], key=layer_number))}")


def driver_of(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return None


def scan_source(iterm):
    # Walk back from SI through buffers and inverters to a flop or a port.
    # A flop whose SI takes its own output is not on a chain yet.
    net = iterm.getNet()
    own = iterm.getInst().getName()
    for _ in range(64):
        driver = driver_of(net)
        if driver is None:
            return None
        kind, item = driver
        if kind == "port":
            return f"port {item}"
        master = item.getInst().getMaster().getName()
        if FLOP_PATTERN.match(master):
            name = item.getInst().getName()
            return None if name == own else f"flop {name}"
        if not PASS_THROUGH.match(master):
            return None
        inputs = [term for term in item.getInst().getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def reset_source(iterm):
    # Walk back from a clear pin through buffers and inverters to a port. A
    # pin held by a tie cell is unused.
    net = iterm.getNet()
    for _ in range(64):
        driver = driver_of(net)
        if driver is None:
            return None
        kind, item = driver
        if kind == "port":
            return item
        if TIE_PATTERN.match(item.getInst().getMaster().getName()):
            return "tie"
        if not PASS_THROUGH.match(item.getInst().getMaster().getName()):
            return None
        inputs = [term for term in item.getInst().getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def reset_synchronizer(inst):
    clears = [inst.findITerm(pin) for pin in CLEAR_PINS]
    sources = {reset_source(term) for term in clears if term is not None and term.getNet() is not None}
    sources.discard("tie")
    return bool(sources) and sources <= RESET_PORTS


def check_scan(block, report):
    # Two kinds of flop stay off the chains. The flops of a reset synchronizer
    # have an asynchronous clear fed from a reset port, and ASAP7 has no scan
    # flop with one. The first stage of a synchronizer samples a signal of
    # another clock and is kept plain so that no scan mux adds delay ahead of
    # the second stage.
    flops = [inst for inst in block.getInsts() if FLOP_PATTERN.match(inst.getMaster().getName())]
    resets = [inst for inst in flops if reset_synchronizer(inst)]
    firsts = [inst for inst in flops if FIRST_STAGE.search(inst.getName()) and inst not in resets]
    exempt = resets + firsts
    plain = [inst for inst in flops if not SCAN_PATTERN.match(inst.getMaster().getName()) and inst not in exempt]
    report.check(flops and not plain, "scan flops",
                 f"{len(flops) - len(exempt) - len(plain)} of {len(flops) - len(exempt)} flops are scan flops, "
                 f"{len(resets)} reset synchronizer flops and {len(firsts)} other first stages exempt" +
                 (f"; first plain flop {plain[0].getName()} ({plain[0].getMaster().getName()})" if plain else ""))

    scan = [inst for inst in flops if SCAN_PATTERN.match(inst.getMaster().getName())]
    sources = {}
    for inst in scan:
        term = inst.findITerm("SI")
        sources[inst.getName()] = scan_source(term) if term is not None else None
    stitched = [name for name, source in sources.items() if source is not None]
    if not stitched:
        report.note(f"scan chains are not stitched yet ({len(scan)} scan flops with SI off any chain)")
        return
    loose = [name for name, source in sources.items() if source is None]
    report.check(not loose, "scan chains",
                 f"{len(stitched)} of {len(scan)} scan flops take SI from a flop or a scan input" +
                 (f"; first loose {loose[0]}" if loose else ""))


# ---------------------------------------------------------------------------
# Shard
# ---------------------------------------------------------------------------
def check_shard(block, report, settings):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cells = [inst for inst in standard_cells(block) if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")
             and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
    cell_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                    for inst in cells)
    srams = macros(block, SRAM_MASTER)
    sram_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in (box_um(block, i.getBBox()) for i in srams))
    utilization = 100 * (cell_area + sram_area) / core_area
    low, high = SHARD_UTIL_BAND
    report.check(low <= utilization <= high, "utilization",
                 f"{utilization:.1f}% of the core ({cell_area:.0f} um2 cells, {sram_area:.0f} um2 SRAMs), "
                 f"band {low:g} to {high:g}%")

    # SRAM pairs, face to face along the north edge
    report.check(len(srams) == SRAM_COUNT, "SRAM count", f"{len(srams)} of {SRAM_COUNT}")
    boxes = sorted(((box_um(block, inst.getBBox()), inst) for inst in srams), key=lambda item: item[0][0])
    north = [inst.getName() for box, inst in boxes if core[3] - box[3] > SRAM_NORTH_GAP]
    report.check(not north, "SRAMs on the north edge",
                 f"{len(north)} SRAMs more than {SRAM_NORTH_GAP:g} um below the core's north edge" +
                 (f", first {north[0]}" if north else ""))
    faults = []
    for index in range(0, len(boxes) - 1, 2):
        (west_box, west), (east_box, east) = boxes[index], boxes[index + 1]
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            faults.append(f"{west.getName()} {west.getOrient()} and {east.getName()} {east.getOrient()}")
        gap = east_box[0] - west_box[2]
        if not SRAM_PAIR_CHANNEL[0] <= gap <= SRAM_PAIR_CHANNEL[1]:
            faults.append(f"{west.getName()} to {east.getName()} channel {gap:.2f} um")
    report.check(not faults and len(boxes) == SRAM_COUNT, "SRAM pairs face to face",
                 "; ".join(faults) if faults else
                 f"{len(boxes) // 2} pairs MY west, R0 east, channels within {SRAM_PAIR_CHANNEL[0]:g} to "
                 f"{SRAM_PAIR_CHANNEL[1]:g} um")

    halo = float(settings.get("MACRO_ROWS_HALO_X", settings.get("MACRO_PLACE_HALO", "2").split()[0]))
    check_keepouts(block, report, srams, min(halo, 1.0))

    # Every signal pin on the south edge
    wrong = []
    for bterm in signal_bterms(block):
        edge, _ = pin_edge(block, bterm)
        if edge != "south":
            wrong.append(f"{bterm.getName()} ({edge})")
    report.check(not wrong, "shard pins on the south edge",
                 f"{len(wrong)} pins elsewhere" + (f", first {wrong[0]}" if wrong else ""))
    report.note(f"shard die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
def check_top(block, report, settings, plan):
    die = box_um(block, block.getDieArea())
    report.check(abs(die[2] - plan["die"][2]) < 0.01 and abs(die[3] - plan["die"][3]) < 0.01, "outline",
                 f"die {die[2]:g} x {die[3]:g} um, planned {plan['die'][2]:g} x {plan['die'][3]:g} um")
    quarter = tuple(plan["quarter"])
    tech = block.getDb().getTech()

    # Shards: orientation, channels and keep-outs
    shards = macros(block, SHARD_MASTER)
    report.check(len(shards) == SHARD_COUNT, "shard count", f"{len(shards)} of {SHARD_COUNT}")
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in shards if inst.getOrient() != "R0"]
    report.check(not turned, "shard pins face south",
                 "; ".join(turned) if turned else "every shard is R0, with its pins on its south edge")
    master = block.getDb().findMaster(SHARD_MASTER)
    if master is not None:
        off_edge = []
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            lowest = min((box.yMin() for mpin in mterm.getMPins() for box in mpin.getGeometry()), default=None)
            if lowest is None or lowest > 0:
                off_edge.append(mterm.getName())
        report.check(not off_edge, "shard view pins on its south edge",
                     f"{len(off_edge)} pins off the south edge" + (f", first {off_edge[0]}" if off_edge else ""))

    boxes = [(inst.getName(), box_um(block, inst.getBBox())) for inst in shards]
    wide = []
    for name, box in boxes:
        for other, neighbour in boxes:
            if other == name:
                continue
            if box[1] < neighbour[3] and neighbour[1] < box[3] and neighbour[0] >= box[2]:
                between = [b for _, b in boxes if b[0] >= box[2] and b[2] <= neighbour[0] and
                           b[1] < box[3] and box[1] < b[3]]
                gap = neighbour[0] - box[2]
                if not between and gap > SHARD_CHANNEL:
                    wide.append(f"{name} to {other} {gap:.2f} um")
            if box[0] < neighbour[2] and neighbour[0] < box[2] and neighbour[1] >= box[3]:
                between = [b for _, b in boxes if b[1] >= box[3] and b[3] <= neighbour[1] and
                           b[0] < box[2] and box[0] < b[2]]
                gap = neighbour[1] - box[3]
                if not between and gap > SHARD_CHANNEL:
                    wide.append(f"{name} to {other} {gap:.2f} um")
    report.check(not wide, "shard channels", "; ".join(wide) if wide else f"every channel at most {SHARD_CHANNEL:g} um")
    inside_quarter = [name for name, box in boxes if overlaps(box, quarter)]
    report.check(not inside_quarter, "shards outside the crypto quarter", ", ".join(inside_quarter) or "none inside")
    halo = float(settings.get("MACRO_ROWS_HALO_X", "1.08"))
    check_keepouts(block, report, shards, min(halo, 1.0))

    # Obstructions over shards, M1 to M6
    obstructions = [(ob.getBBox().getTechLayer().getName(), box_um(block, ob.getBBox()))
                    for ob in block.getObstructions() if ob.getBBox().getTechLayer() is not None]
    open_layers = []
    for name, box in boxes:
        for layer in SHARD_OBSTRUCTED:
            if not any(found == layer and box[0] <= ob[0] + 0.01 and ob[2] >= box[2] - 0.01 and ob[3] >= box[3] - 0.01
                       and ob[1] - box[1] < 3.0 for found, ob in obstructions):
                open_layers.append(f"{name} {layer}")
    report.check(not open_layers, "shards closed to top routing on M1 to M6",
                 f"{len(open_layers)} open" + (f", first {open_layers[0]}" if open_layers else ""))

    # Crypto quarter: closed and empty
    blocked = any(covers(box_um(block, blockage.getBBox()), quarter) for blockage in block.getBlockages()
                  if not blockage.isSoft())
    closed = [layer for layer in QUARTER_LAYERS
              if not any(found == layer and covers(ob, quarter) for found, ob in obstructions)]
    report.check(blocked and not closed, "crypto quarter closed",
                 ("hard placement blockage" if blocked else "no placement blockage") +
                 (f", no obstruction on {' '.join(closed)}" if closed else ", obstructed on M1 to M9"))
    inner = (quarter[0] + 0.01, quarter[1] + 0.01, quarter[2], quarter[3])
    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), inner)]
    rows = [row.getName() for row in block.getRows() if overlaps(box_um(block, row.getBBox()), inner)]
    grid = 0
    for net in block.getNets():
        for swire in net.getSWires():
            grid += sum(1 for box in swire.getWires() if overlaps(box_um(block, box), inner))
    wires = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        if any(overlaps(box_um(block, shape.getBox()), inner) for shape in wire_shapes(wire)):
            wires.append(net.getName())
    pins = [bterm.getName() for bterm in block.getBTerms()
            if any(overlaps(box_um(block, shape), inner) for bpin in bterm.getBPins() for shape in bpin.getBoxes())]
    report.check(not cells and not rows and not grid and not wires and not pins, "crypto quarter empty",
                 f"{len(cells)} cells, {len(rows)} rows, {grid} grid shapes, {len(wires)} routed nets, "
                 f"{len(pins)} pins inside" + (f", first net {wires[0]}" if wires else "") +
                 (f", first pin {pins[0]}" if pins else ""))

    # Port registers under their pins, crossbars, queues and counters at the
    # centre
    # The long-wire buffers that repair adds inside a unit's hierarchy
    # (wireN) stand along nets that leave the unit, such as the register
    # unit's buses to every shard, so they are not counted as its cells.
    members = {}
    for inst in standard_cells(block):
        if LONG_WIRE_BUFFER.search(inst.getName()):
            continue
        unit = hub_unit(inst.getName())
        if unit is not None:
            members.setdefault(unit_box(unit), []).append(inst)
    outside = []
    shares = []
    for name, box in plan["hub"]["boxes"].items():
        cells = members.get(name, [])
        zone = (box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0)
        inside = sum(1 for inst in cells if inst.isPlaced() and covers(zone, box_um(block, inst.getBBox())))
        if not cells or inside < HUB_INSIDE * len(cells):
            outside.append(f"{name} {inside} of {len(cells)}")
        elif cells:
            shares.append((inside / len(cells), f"{name} {inside} of {len(cells)}"))
    report.check(not outside, "hub units in their boxes",
                 "; ".join(outside) if outside else
                 f"at least {HUB_INSIDE:.0%} of each unit's cells inside its box, {len(members)} units, "
                 f"fewest {min(shares)[1]}")

    # Pipeline pins south in pipeline order
    previous = None
    order = []
    for index in range(PIPELINES):
        boxes_p = []
        for name, width in PIPE_PORTS:
            for bterm in port_bits(block, name)[index * width:(index + 1) * width]:
                edge, box = pin_edge(block, bterm)
                if edge != "south":
                    order.append(f"{bterm.getName()} on the {edge} edge")
                elif box is not None:
                    boxes_p.append(box)
        if len(boxes_p) != sum(width for _, width in PIPE_PORTS):
            order.append(f"pipeline {index} has {len(boxes_p)} pins on the south edge")
            continue
        low, high = min(b[0] for b in boxes_p), max(b[2] for b in boxes_p)
        if previous is not None and low <= previous:
            order.append(f"pipeline {index} starts at {low:.2f} um, before pipeline {index - 1} ends")
        previous = high
    report.check(not order, "pipeline pins south in pipeline order",
                 "; ".join(order[:3]) if order else f"{PIPELINES} pipelines west to east, bits of each together")

    # West edge beside the hub, the register port above the test pins
    hub_top = min(slot[1] for slot in plan["slots"])
    control_top = None
    misplaced = []
    for name in WEST_CONTROL:
        for bterm in port_bits(block, name):
            edge, box = pin_edge(block, bterm)
            if edge != "west" or box[3] > hub_top:
                misplaced.append(bterm.getName())
            else:
                control_top = max(box[3], control_top or box[3])
    report.check(not misplaced, "clocks, resets and scan on the west edge beside the hub",
                 f"{len(misplaced)} pins elsewhere" + (f", first {misplaced[0]}" if misplaced else ""))
    misplaced = []
    for name in CSR_PORTS:
        for bterm in port_bits(block, name):
            edge, box = pin_edge(block, bterm)
            if edge != "west" or box[3] > hub_top or (control_top is not None and box[1] < control_top):
                misplaced.append(bterm.getName())
    report.check(not misplaced, "register port on the west edge beside the hub",
                 f"{len(misplaced)} pins elsewhere" + (f", first {misplaced[0]}" if misplaced else ""))


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--level", choices=["shard", "top"], required=True)
    parser.add_argument("--database", required=True, help="placed .odb, or .def with --lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--plan", help="outline.json of the top's floorplan")
    args = parser.parse_args()

    if not Path(args.config).is_file():
        stop(f"cannot read {args.config}")
    settings = read_settings(args.config)
    plan = None
    if args.level == "top":
        if not args.plan or not Path(args.plan).is_file():
            stop(f"the top needs its outline.json (--plan), not found: {args.plan}")
        plan = json.loads(Path(args.plan).read_text())
    block = load_block(args)

    report = Report()
    print(f"check_floorplan.py: {args.level} {block.getName()} from {args.database}")
    check_placed(block, report)
    if args.level == "shard":
        check_shard(block, report, settings)
    else:
        check_top(block, report, settings, plan)
    check_layers(block, report, args.level, settings)
    check_scan(block, report)

    if report.failures:
        print(f"FAILED  {len(report.failures)} checks: {', '.join(report.failures)}")
        sys.stdout.flush()
        os._exit(1)
    print("PASSED  every floorplan and scan target")
    sys.stdout.flush()
    os._exit(0)


main()
