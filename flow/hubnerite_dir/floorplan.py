# ---------------------------------------------------------------------------
# floorplan.py   L-shaped floorplan of the top level hubnerite_dir
# ---------------------------------------------------------------------------
# Run with openroad -python.

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

# ---------------------------------------------------------------------------
# Rules of the floorplan
# ---------------------------------------------------------------------------
SITE_WIDTH     = 0.054
ROW_HEIGHT     = 0.270
EDGE_MARGIN    = 2.16     # die edge to core, room for the edge pins
SIDE_STRIP     = 5.40     # west and east strips beside the shards
NORTH_STRIP    = 5.40
CHANNEL        = 10.80    # between shards, at most 12 um
QUARTER_GAP    = 5.40     # south-east shards to the crypto quarter
HUB_MINIMUM    = 10.80    # height of each tier of the hub strip
PORT_UTIL      = 0.40     # target utilization of the port tier
CENTRE_UTIL    = 0.23     # target utilization of the centre tier, for its wires
CENTRE_SHARE   = 0.50     # centre tier width over core width, at most

# The outline is fixed for chip integration: bounding box of the L in um.
# The rules above give the least die that the design needs, and a design
# that no longer fits the fixed outline stops the floorplan. Height that
# the design does not need stays in the north strip.
FIXED_DIE      = (492.48, 487.62)

SHARD_MASTER   = "hubnerite_shard"
PIPELINES      = 8

SOUTH_LAYER    = "M5"
WEST_LAYER     = "M4"
TRACK_PITCH    = {"M4": 0.048, "M5": 0.048}
TRACK_OFFSET   = {"M4": 0.012, "M5": 0.012}
PIN_WIDTH      = 0.024
PIN_LENGTH     = 0.192

SHARD_CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
QUARTER_LAYERS      = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
BUMP_PITCH          = 50.0
BUMP_PAD            = 16.0

# Hub units by instance name, with the pipeline index where there is one
UNIT_PATTERN  = re.compile(r"(ingress|egress|request_crossbar|response_crossbar)")
INDEX_PATTERN = re.compile(r"\[(\d+)\]|_(\d+)(?=$|[._\[])")

# Only the port registers stand under the pins. The class queues and both
# credit counters go to the centre beside the crossbars, because the
# crossbars' arbiters decide on them in the same cycle.
PORT_REGISTERS = re.compile(r"u_ingress[./](input_valid|input_class|input_data|pipe_req_credit)"
                            r"|u_egress[./](pipe_rsp_valid|pipe_rsp_data|credit_returned|u_load_gate)")

# The register port and its registers stand at the hub's west end, beside
# their pins. Left free, the placer drew them into the west end of the
# channel between the first two shard rows, whose first global route then
# overflowed in 17 gcells (runs/17).
REGISTER_UNITS = re.compile(r"^u_(register_port|register_sync|control_registers)[./]")


def stop(message):
    # openroad -python turns sys.exit into a traceback, so leave directly
    print(f"floorplan.py: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def lcm_step(first, second):
    # Least common multiple of two grid steps in um, on a 1 nm base
    first_nm = round(first * 1000)
    second_nm = round(second * 1000)
    return first_nm * second_nm // math.gcd(first_nm, second_nm) / 1000


def on_track(value, layer):
    pitch = TRACK_PITCH[layer]
    offset = TRACK_OFFSET[layer]
    return round((value - offset) / pitch) * pitch + offset


# ---------------------------------------------------------------------------
# Database queries
# ---------------------------------------------------------------------------
def open_database(path):
    if not Path(path).is_file():
        stop(f"no database at {path}")
    # The design keeps a reference to its Tech, which must outlive it
    tech = Tech()
    design = Design(tech)
    design.tech = tech
    design.readDb(str(path))
    return design


def shard_master(block):
    master = block.getDb().findMaster(SHARD_MASTER)
    if master is None:
        stop(f"the database has no master {SHARD_MASTER}")
    return master


def shard_instances(block):
    master = shard_master(block)
    shards = [inst for inst in block.getInsts() if inst.getMaster().getName() == master.getName()]
    if len(shards) != 8:
        stop(f"expected 8 instances of {SHARD_MASTER}, found {len(shards)}")
    return sorted(shards, key=lambda inst: int(re.sub(r"\D", "", inst.getName()) or 0))


def pin_depth(master, dbu):
    depth = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                depth = max(depth, box.yMax())
    return depth / dbu


def hub_unit(name):
    plain = name.replace("\\", "")
    if REGISTER_UNITS.search(plain):
        return ("registers", None)
    found = UNIT_PATTERN.search(plain)
    if not found:
        return None
    if found.group(1).endswith("crossbar") or not PORT_REGISTERS.search(plain):
        return ("centre", None)
    rest = re.match(r"[^./]*", plain[found.end():]).group(0)
    numbers = INDEX_PATTERN.findall(plain[:found.end()] + rest)
    if not numbers:
        return None
    index = int(numbers[-1][0] or numbers[-1][1])
    return ("port", index) if index < PIPELINES else None


def cell_areas(block, dbu):
    areas = {"top": 0.0, "centre": 0.0, "registers": 0.0}
    for index in range(PIPELINES):
        areas[f"port{index}"] = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        areas["top"] += area
        unit = hub_unit(inst.getName())
        if unit is None:
            continue
        areas[unit_box(unit)] += area
    return areas


def unit_box(unit):
    kind, index = unit
    return kind if index is None else f"port{index}"


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
def derive_outline(shard_width, shard_height, areas):
    # Shards stand on the site grid, so their footprint is rounded up to it
    shard_width = snap_up(shard_width, SITE_WIDTH)
    shard_height = snap_up(shard_height, ROW_HEIGHT)

    # West arm columns, then the south row across both arms. Each column
    # starts on both the site grid and the M5 track grid, so that the
    # shard's M5 pins fall on the top's tracks. Half a pitch off, the
    # router found no access point on some of them.
    west = EDGE_MARGIN + SIDE_STRIP
    column_grid = lcm_step(SITE_WIDTH, TRACK_PITCH["M5"])
    columns = [snap_up(west + k * (shard_width + CHANNEL), column_grid) for k in range(4)]
    die_width = 2 * (columns[1] + shard_width) + CHANNEL
    core_width = die_width - 2 * EDGE_MARGIN

    # Hub strip: port tier under the pins, centre tier above its middle
    segment = core_width / PIPELINES
    port_area = max(areas[f"port{index}"] for index in range(PIPELINES))
    port_tier = snap_up(max(HUB_MINIMUM, port_area / (segment * PORT_UTIL)), ROW_HEIGHT)
    centre_tier = snap_up(max(HUB_MINIMUM, areas["centre"] / (CENTRE_SHARE * core_width * CENTRE_UTIL)),
                          ROW_HEIGHT)
    centre_width = snap_up(min(CENTRE_SHARE * core_width,
                               areas["centre"] / (centre_tier * CENTRE_UTIL)), 2 * SITE_WIDTH)
    hub_height = port_tier + centre_tier

    # Shard rows above the hub, three in the west arm
    first_row = EDGE_MARGIN + hub_height
    rows = [first_row + k * (shard_height + CHANNEL) for k in range(3)]
    die_height = snap_up(rows[2] + shard_height + NORTH_STRIP + EDGE_MARGIN, 2 * ROW_HEIGHT)
    quarter_floor = rows[0] + shard_height + QUARTER_GAP
    if die_height / 2 < quarter_floor:
        die_height = snap_up(2 * quarter_floor, 2 * ROW_HEIGHT)
    if abs(die_width - FIXED_DIE[0]) > 1e-6:
        stop(f"the shards need a die {die_width:.3f} um wide, the fixed outline is {FIXED_DIE[0]:g} um")
    if die_height > FIXED_DIE[1] + 1e-6:
        stop(f"the design needs a die {die_height:.3f} um high, the fixed outline is {FIXED_DIE[1]:g} um")
    print(f"hubnerite_dir outline: the design needs {die_height:.3f} um of the fixed {FIXED_DIE[1]:g} um height")
    die_height = FIXED_DIE[1]

    slots = [(columns[0], rows[0]), (columns[1], rows[0]), (columns[2], rows[0]), (columns[3], rows[0]),
             (columns[0], rows[1]), (columns[1], rows[1]), (columns[0], rows[2]), (columns[1], rows[2])]
    half_width = die_width / 2
    half_height = die_height / 2

    # Boxes of the hub units, the port tier in pipeline order under the pins
    core_x = EDGE_MARGIN
    port_top = EDGE_MARGIN + port_tier
    boxes = {}
    for index in range(PIPELINES):
        left = core_x + index * segment
        boxes[f"port{index}"] = [round(left, 3), EDGE_MARGIN, round(left + segment, 3), round(port_top, 3)]
    boxes["centre"] = [round(half_width - centre_width / 2, 3), round(port_top, 3),
                       round(half_width + centre_width / 2, 3), round(port_top + centre_tier, 3)]
    register_width = snap_up(max(HUB_MINIMUM, areas["registers"] / (centre_tier * PORT_UTIL)), 2 * SITE_WIDTH)
    boxes["registers"] = [round(core_x, 3), round(port_top, 3), round(core_x + register_width, 3),
                          round(port_top + centre_tier, 3)]

    return {
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [EDGE_MARGIN, EDGE_MARGIN, round(die_width - EDGE_MARGIN, 3), round(die_height - EDGE_MARGIN, 3)],
        "quarter": [round(half_width, 3), round(half_height, 3), round(die_width, 3), round(die_height, 3)],
        "l_shape": [[0.0, 0.0], [round(die_width, 3), 0.0], [round(die_width, 3), round(half_height, 3)],
                    [round(half_width, 3), round(half_height, 3)], [round(half_width, 3), round(die_height, 3)],
                    [0.0, round(die_height, 3)]],
        "die_area_um2": round(die_width * die_height, 1),
        "l_area_um2": round(0.75 * die_width * die_height, 1),
        "shard": [round(shard_width, 3), round(shard_height, 3)],
        "slots": [[round(x, 3), round(y, 3)] for x, y in slots],
        "channel": CHANNEL,
        "hub": {
            "bottom": EDGE_MARGIN,
            "port_tier": round(port_tier, 3),
            "centre_tier": round(centre_tier, 3),
            "centre_width": round(centre_width, 3),
            "segment": round(segment, 4),
            "boxes": boxes,
        },
        "areas_um2": {key: round(value, 1) for key, value in areas.items()},
    }


def outline(args):
    design = open_database(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    master = shard_master(block)
    areas = cell_areas(block, dbu)
    plan = derive_outline(master.getWidth() / dbu, master.getHeight() / dbu, areas)
    plan["pin_depth"] = round(pin_depth(master, dbu), 3)

    plan_dir = Path(args.plan)
    plan_dir.mkdir(parents=True, exist_ok=True)
    (plan_dir / "outline.json").write_text(json.dumps(plan, indent=2) + "\n")
    die = " ".join(f"{value:g}" for value in plan["die"])
    core = " ".join(f"{value:g}" for value in plan["core"])
    (plan_dir / "outline.mk").write_text(
        "# Generated by flow/hubnerite_dir/floorplan.py outline\n"
        f"export DIE_AREA  = {die}\nexport CORE_AREA = {core}\n")

    width, height = plan["die"][2], plan["die"][3]
    print(f"hubnerite_dir outline: die {width:g} x {height:g} um, bounding box {plan['die_area_um2']:g} um2, "
          f"L {plan['l_area_um2']:g} um2")
    print("  L corners " + " ".join(f"({x:g},{y:g})" for x, y in plan["l_shape"]))
    print(f"  crypto quarter {plan['quarter']}")
    print(f"  shard {plan['shard'][0]:g} x {plan['shard'][1]:g} um, channel {CHANNEL:g} um")
    print(f"  hub strip port tier {plan['hub']['port_tier']:g} um, centre tier {plan['hub']['centre_tier']:g} um "
          f"x {plan['hub']['centre_width']:g} um")
    print(f"  top cell area {areas['top']:.0f} um2, hub centre {areas['centre']:.0f} um2")


# ---------------------------------------------------------------------------
# Placement of shards, rows, blockages and pins
# ---------------------------------------------------------------------------
def to_dbu(value, dbu):
    return int(round(value * dbu))


def place_shards(block, plan, dbu):
    for inst, (x, y) in zip(shard_instances(block), plan["slots"]):
        inst.setOrient("R0")
        inst.setLocation(to_dbu(x, dbu), to_dbu(y, dbu))
        inst.setPlacementStatus("FIRM")


def cut_rows(block, plan, dbu):
    quarter_x, quarter_y = (to_dbu(value, dbu) for value in plan["quarter"][:2])
    for row in list(block.getRows()):
        box = row.getBBox()
        # A row ending on the quarter's edge would put its rail half inside
        # the quarter's obstructions, so that row is cut too.
        if box.yMax() < quarter_y or box.xMax() <= quarter_x:
            continue
        site = row.getSite()
        origin_x, origin_y = row.getOrigin()
        keep = (quarter_x - origin_x) // site.getWidth()
        name, orient = row.getName(), row.getOrient()
        odb.dbRow_destroy(row)
        if keep > 0:
            odb.dbRow_create(block, name, site, origin_x, origin_y, orient, "HORIZONTAL", keep, site.getWidth())


def close_quarter(block, plan, dbu):
    x1, y1, x2, y2 = (to_dbu(value, dbu) for value in plan["quarter"])
    odb.dbBlockage_create(block, x1, y1, x2, y2)
    tech = block.getDb().getTech()
    for name in QUARTER_LAYERS:
        odb.dbObstruction_create(block, tech.findLayer(name), x1, y1, x2, y2)


def port_bits(block, name):
    bits = []
    for bterm in block.getBTerms():
        found = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bterm.getName())
        if found:
            bits.append((int(found.group(1) or 0), bterm.getName()))
    if not bits:
        stop(f"the design has no port {name}")
    return [bit for _, bit in sorted(bits)]


def pipeline_pins(block, index):
    pins = []
    for name, width in (("pipe_req_valid", 1), ("pipe_req_class", 1), ("pipe_req_data", 64),
                        ("pipe_req_credit", 2), ("pipe_rsp_valid", 1), ("pipe_rsp_data", 64),
                        ("pipe_rsp_credit", 1)):
        bits = port_bits(block, name)
        pins += bits[index * width:(index + 1) * width]
    return pins


def spread(names, start, end, layer):
    step = TRACK_PITCH[layer]
    pitch = snap_down((end - start) / len(names), step)
    if pitch < 2 * step:
        stop(f"{len(names)} pins do not fit between {start:g} and {end:g} um on {layer}")
    first = on_track(start + (end - start - pitch * (len(names) - 1)) / 2, layer)
    return [(name, first + k * pitch) for k, name in enumerate(names)]


def place_pins(design, block, plan):
    die_width, die_height = plan["die"][2], plan["die"][3]
    commands = []

    # Pipeline ports, south edge, in pipeline order
    segment = plan["hub"]["segment"]
    core_x = plan["core"][0]
    for index in range(PIPELINES):
        start = core_x + index * segment + 1.0
        for name, x in spread(pipeline_pins(block, index), start, start + segment - 2.0, SOUTH_LAYER):
            commands.append((name, SOUTH_LAYER, x, PIN_LENGTH / 2, PIN_WIDTH, PIN_LENGTH))

    # West edge beside the hub: clocks, resets and scan low, the register
    # port above them, level with the register box
    hub_top = plan["slots"][0][1]
    register_bottom = plan["hub"]["boxes"]["registers"][1]
    control = []
    for name in ("core_clk", "core_rst_n", "reg_clk", "reg_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
        control += port_bits(block, name)
    csr = []
    for name in ("csr_req", "csr_write", "csr_addr", "csr_wdata", "csr_ack", "csr_rdata"):
        csr += port_bits(block, name)
    split = register_bottom + (hub_top - register_bottom) * len(control) / (len(control) + len(csr))
    for name, y in spread(control, EDGE_MARGIN + 1.0, split - 0.5, WEST_LAYER):
        commands.append((name, WEST_LAYER, PIN_LENGTH / 2, y, PIN_LENGTH, PIN_WIDTH))
    for name, y in spread(csr, split + 0.5, hub_top - 1.0, WEST_LAYER):
        commands.append((name, WEST_LAYER, PIN_LENGTH / 2, y, PIN_LENGTH, PIN_WIDTH))

    placed = {name for name, *_ in commands}
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed]
    if missing:
        stop(f"ports without a place: {' '.join(missing[:10])}")

    for name, layer, x, y, width, height in commands:
        x = min(max(x, 0.0), die_width)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{width} {height}}} -force_to_die_boundary")
    return len(commands)


def apply(args):
    plan = json.loads((Path(args.plan) / "outline.json").read_text())
    design = open_database(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    die = block.getDieArea()
    if abs(die.xMax() / dbu - plan["die"][2]) > 0.01 or abs(die.yMax() / dbu - plan["die"][3]) > 0.01:
        stop(f"the database's die is not the planned outline; run the outline step first")

    place_shards(block, plan, dbu)
    cut_rows(block, plan, dbu)
    close_quarter(block, plan, dbu)
    pins = place_pins(design, block, plan)

    design.writeDb(str(args.output))
    print(f"floorplan.py: 8 shards placed, {pins} pins placed, crypto quarter closed on {len(QUARTER_LAYERS)} layers")


# ---------------------------------------------------------------------------
# Obstructions over shards and bump feed points, after the grid
# ---------------------------------------------------------------------------
def obstruct_shards(block, plan, dbu):
    tech = block.getDb().getTech()
    depth = to_dbu(plan["pin_depth"] + 0.5, dbu)
    for inst in shard_instances(block):
        box = inst.getBBox()
        for name in SHARD_CLOSED_LAYERS:
            odb.dbObstruction_create(block, tech.findLayer(name), box.xMin(), box.yMin() + depth,
                                     box.xMax(), box.yMax())


def pad_in_l_shape(x, y, plan):
    quarter_x, quarter_y = plan["quarter"][:2]
    width, height = plan["die"][2], plan["die"][3]
    half = BUMP_PAD / 2
    inside_die = half <= x <= width - half and half <= y <= height - half
    return inside_die and not (x + half > quarter_x and y + half > quarter_y)


def bump_sources(block, plan, dbu):
    straps = {"VDD": [], "VSS": []}
    for net in block.getNets():
        if net.getName() not in straps:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M9":
                    continue
                straps[net.getName()].append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not straps["VDD"] or not straps["VSS"]:
        stop(f"no M9 straps of VDD and VSS; run the power grid first")

    sources = {"VDD": [], "VSS": []}
    width, height = plan["die"][2], plan["die"][3]
    # A bump stands wherever its whole pad lies over the L, so the last row
    # and column may come closer to the edge than half a pitch.
    columns = int(width // BUMP_PITCH) + 1
    rows = int(height // BUMP_PITCH) + 1
    for column in range(columns):
        for row in range(rows):
            x = BUMP_PITCH / 2 + column * BUMP_PITCH
            y = BUMP_PITCH / 2 + row * BUMP_PITCH
            if not pad_in_l_shape(x, y, plan):
                continue
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            # Feed points on every strap of the net under the pad, three a strap
            for x1, y1, x2, y2 in straps[net]:
                centre = (x1 + x2) / 2
                if abs(centre - x) > BUMP_PAD / 2:
                    continue
                for offset in (-BUMP_PAD / 3, 0.0, BUMP_PAD / 3):
                    if y1 <= y + offset <= y2:
                        sources[net].append(["M9", round(centre, 3), round(y + offset, 3)])
    return sources


def finish(args):
    plan_dir = Path(args.plan)
    plan = json.loads((plan_dir / "outline.json").read_text())
    design = open_database(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    obstruct_shards(block, plan, dbu)
    sources = bump_sources(block, plan, dbu)
    for net, points in sources.items():
        if not points:
            stop(f"no bump of {net} lands on an M9 strap")
    (plan_dir / "bumps.json").write_text(json.dumps(sources, indent=1) + "\n")
    lines = ["# Generated by flow/hubnerite_dir/floorplan.py finish", "[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [" + ", ".join(f'["M9", {x:g}, {y:g}]' for _, x, y in points) + "]")
    (plan_dir / "power_sources.toml").write_text("\n".join(lines) + "\n")

    design.writeDb(str(args.output))
    print(f"floorplan.py: shards obstructed on {' '.join(SHARD_CLOSED_LAYERS)}, "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="floorplan.py")
    steps = parser.add_subparsers(dest="step", required=True)
    for name in ("outline", "apply", "finish"):
        step = steps.add_parser(name)
        step.add_argument("--database", required=True)
        step.add_argument("--plan", required=True)
        if name != "outline":
            step.add_argument("--output", required=True)
    args = parser.parse_args()
    {"outline": outline, "apply": apply, "finish": finish}[args.step](args)


if __name__ == "__main__":
    main()
