# ---------------------------------------------------------------------------
# faults.py   Damaged floorplans that check_floorplan.py must fail
# ---------------------------------------------------------------------------
# Run with openroad -python, from the project root.

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow" / "hubnerite_dir"))
from floorplan import hub_unit  # noqa: E402

CHECK = ["openroad", "-python", "-no_splash", "-no_init", "scripts/check_floorplan.py"]


def leave(status):
    sys.stdout.flush()
    os._exit(status)


def run_check(level, database, plan, config):
    command = CHECK + ["--level", level, "--database", str(database), "--config", config]
    if plan:
        command += ["--plan", plan]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    failed = {line.split(":")[0][6:] for line in lines if line.startswith("FAIL  ")}
    return result.returncode, failed, lines


def damaged_copy(source, target, damage):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(source))
    block = db.getChip().getBlock()
    damage(block)
    odb.write_db(db, str(target))


# ---------------------------------------------------------------------------
# Damage
# ---------------------------------------------------------------------------
def turn(inst, orient):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setPlacementStatus(status)


def turn_shard(block):
    turn(block.findInst("u_shard3"), "MX")


def move_pipeline_pin(block):
    # A bit of pipeline 2 moved into pipeline 5's stretch of the edge
    moved = block.findBTerm("pipe_req_data[130]")
    target = block.findBTerm("pipe_req_data[330]")
    box = next(iter(next(iter(target.getBPins())).getBoxes()))
    for bpin in moved.getBPins():
        for shape in bpin.getBoxes():
            width = shape.xMax() - shape.xMin()
            odb.dbBox_destroy(shape)
            odb.dbBox_create(bpin, box.getTechLayer(), box.xMin() + 4 * width, box.yMin(),
                             box.xMax() + 4 * width, box.yMax())


def cell_in_quarter(block):
    die = block.getDieArea()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and inst.getMaster().getName().startswith("SDF"):
            inst.setLocation(die.xMax() - 20000, die.yMax() - 20000)
            inst.setPlacementStatus("PLACED")
            return


def wire_in_quarter(block):
    # A routed M7 segment of a new net inside the quarter
    die = block.getDieArea()
    net = odb.dbNet_create(block, "fault_quarter_wire")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getDb().getTech().findLayer("M7"), "ROUTED")
    encoder.addPoint(die.xMax() - 40000, die.yMax() - 20000)
    encoder.addPoint(die.xMax() - 10000, die.yMax() - 20000)
    encoder.end()


def pin_in_quarter(block):
    # A test pin moved onto the north edge above the quarter
    bterm = block.findBTerm("test_mode")
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            layer = shape.getTechLayer()
            width = shape.xMax() - shape.xMin()
            height = shape.yMax() - shape.yMin()
            odb.dbBox_destroy(shape)
            odb.dbBox_create(bpin, layer, die.xMax() - 40000, die.yMax() - height,
                             die.xMax() - 40000 + width, die.yMax())


def open_quarter_layer(block):
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "M8" and box.xMax() == block.getDieArea().xMax():
            odb.dbObstruction_destroy(obstruction)


def turn_sram(block):
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")),
                   key=lambda inst: inst.getLocation()[0])
    turn(srams[1], "MY")


def queues_under_pins(plan):
    # The class queues of every pipeline back under its pins, as in the
    # plan before the queues moved to the centre
    def damage(block):
        dbu = block.getDbUnitsPerMicron()
        for inst in block.getInsts():
            plain = inst.getName().replace("\\", "")
            found = re.search(r"g_pipeline\[(\d+)\]\.u_ingress", plain)
            if not found or hub_unit(plain) != ("centre", None):
                continue
            box = plan["hub"]["boxes"][f"port{found.group(1)}"]
            inst.setLocation(int((box[0] + box[2]) / 2 * dbu), int(box[1] * dbu))
            inst.setPlacementStatus("PLACED")
    return damage


def plain_flop(block):
    # A flop outside every synchronizer without a scan twin
    master = block.getDb().findMaster("DFFHQNx1_ASAP7_75t_L")
    flop = odb.dbInst_create(block, master, "fault_plain_flop")
    core = block.getCoreArea()
    flop.setLocation(core.xMin(), core.yMin())
    flop.setPlacementStatus("PLACED")


def move_shard_pin(block):
    bterm = block.findBTerm("req_valid")
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            layer = block.getDb().getTech().findLayer("M4")
            odb.dbBox_destroy(shape)
            odb.dbBox_create(bpin, layer, 0, die.yMax() // 2, 240, die.yMax() // 2 + 24)


def move_register_pin(block):
    # The register port's request back in the north part of the west edge,
    # as in the plan before the pins moved beside the hub
    bterm = block.findBTerm("csr_req")
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            layer = shape.getTechLayer()
            height = shape.yMax() - shape.yMin()
            odb.dbBox_destroy(shape)
            odb.dbBox_create(bpin, layer, 0, die.yMax() * 3 // 4, 192, die.yMax() * 3 // 4 + height)


def top_faults(plan):
    return [
        ("shard_turned", turn_shard, "shard pins face south"),
        ("pipeline_pin_moved", move_pipeline_pin, "pipeline pins south in pipeline order"),
        ("register_pin_north", move_register_pin, "register port on the west edge beside the hub"),
        ("cell_in_quarter", cell_in_quarter, "crypto quarter empty"),
        ("wire_in_quarter", wire_in_quarter, "crypto quarter empty"),
        ("pin_in_quarter", pin_in_quarter, "crypto quarter empty"),
        ("quarter_open_on_m8", open_quarter_layer, "crypto quarter closed"),
        ("queues_under_pins", queues_under_pins(plan), "hub units in their boxes"),
        ("plain_flop", plain_flop, "scan flops"),
    ]


SHARD_FAULTS = [
    ("sram_turned", turn_sram, "SRAM pairs face to face"),
    ("shard_pin_moved", move_shard_pin, "shard pins on the south edge"),
    ("plain_flop", plain_flop, "scan flops"),
]


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="faults.py")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--shard", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missed = []

    # Missing and unreadable inputs
    garbage = work / "unreadable.odb"
    garbage.write_text("not a database\n")
    for name, database in (("missing", work / "absent.odb"), ("unreadable", garbage)):
        status, _, lines = run_check("top", database, args.plan, "flow/hubnerite_dir/config.mk")
        caught = status == 2 and not any(line.startswith("PASSED") for line in lines)
        print(f"{'caught' if caught else 'MISSED'}  {name} database, exit {status}")
        if not caught:
            missed.append(name)

    if not Path(args.plan).is_file():
        print(f"MISSED  top: no outline at {args.plan}")
        leave(1)
    plan = json.loads(Path(args.plan).read_text())
    levels = (("top", args.top, args.plan, "flow/hubnerite_dir/config.mk", top_faults(plan)),
              ("shard", args.shard, None, "flow/hubnerite_shard/config.mk", SHARD_FAULTS))
    for level, source, plan, config, faults in levels:
        if not Path(source).is_file():
            print(f"MISSED  {level}: no placed database at {source}")
            missed.append(level)
            continue
        _, clean_failures, _ = run_check(level, source, plan, config)
        for name, damage, check in faults:
            if check in clean_failures:
                print(f"MISSED  {name}: '{check}' already fails on the clean {level}")
                missed.append(name)
                continue
            target = work / f"{level}_{name}.odb"
            damaged_copy(source, target, damage)
            status, failures, _ = run_check(level, target, plan, config)
            caught = status == 1 and check in failures
            print(f"{'caught' if caught else 'MISSED'}  {name}: '{check}' {'fails' if caught else 'passes'}, "
                  f"exit {status}")
            if not caught:
                missed.append(name)

    if missed:
        print(f"faults.py: {len(missed)} faults not caught: {', '.join(missed)}")
        leave(1)
    print("faults.py: every fault caught")
    leave(0)


main()
