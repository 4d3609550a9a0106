# ---------------------------------------------------------------------------
# guides.py   Hub units into their boxes after global placement
# ---------------------------------------------------------------------------
# Run with openroad -python.

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import hub_unit, open_database, stop, to_dbu, unit_box  # noqa: E402


# Each unit's cells are spread evenly over its box in the order that global
# placement gave them, along x and y apart. Even spreading keeps the density
# at the box's own, so that legalization moves cells only a little.
def spread(members, box):
    by_x = sorted(members, key=lambda inst: inst.getLocation()[0])
    by_y = sorted(members, key=lambda inst: inst.getLocation()[1])
    rank_x = {inst.getName(): rank for rank, inst in enumerate(by_x)}
    rank_y = {inst.getName(): rank for rank, inst in enumerate(by_y)}
    last = max(len(members) - 1, 1)
    for inst in members:
        master = inst.getMaster()
        span_x = box[2] - box[0] - master.getWidth()
        span_y = box[3] - box[1] - master.getHeight()
        x = box[0] + span_x * rank_x[inst.getName()] // last
        y = box[1] + span_y * rank_y[inst.getName()] // last
        inst.setLocation(x, y)


# A port's buffer stands at its pin, so that the long wire to the logic is
# an inner net, which repair buffers. The wire between a port buffer and
# its port is left alone by repair.
def port_buffers(block):
    core = block.getCoreArea()
    moved = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        iterms = list(net.getITerms())
        if len(iterms) != 1:
            continue
        buffer = iterms[0].getInst()
        if not buffer.getMaster().getName().startswith("BUF") or not buffer.isPlaced():
            continue
        box = bterm.getBBox()
        master = buffer.getMaster()
        x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - master.getWidth())
        y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - master.getHeight())
        buffer.setLocation(x, y)
        moved += 1
    return moved


def main():
    parser = argparse.ArgumentParser(prog="guides.py")
    parser.add_argument("--database", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    plan = json.loads((Path(args.plan) / "outline.json").read_text())
    design = open_database(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Cells of each hub unit, by instance name
    members = {name: [] for name in plan["hub"]["boxes"]}
    for inst in block.getInsts():
        unit = hub_unit(inst.getName())
        if unit is None or inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        members[unit_box(unit)].append(inst)
    if not all(members.values()):
        stop(f"a hub unit has no cells by name: { {name: len(cells) for name, cells in members.items()} }")

    for name, box in plan["hub"]["boxes"].items():
        spread(members[name], [to_dbu(value, dbu) for value in box])

    buffers = port_buffers(block)

    design.writeDb(str(args.output))
    print("guides.py: hub cells spread over their boxes, " +
          ", ".join(f"{name} {len(cells)}" for name, cells in members.items()) +
          f"; {buffers} port buffers at their pins")


main()
