"""Holds a placed database and the flow's settings to the floorplan targets of its level.

Run as: openroad -python -exit tests/floorplan/check_floorplan.py LEVEL DATABASE
Prints one line per target and exits 1 when any target is missed or cannot be judged.
"""

import pathlib
import re
import sys
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parents[2]

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
MACRO_HALO_UM = 1.9
STAGE_SRAM = "fakeram7_64x256"
HEAD_PORTS = ("slot_", "rst_n", "test_mode")
TAIL_PORTS = ("win_", "scan_")
BANK_PIN_LAYER = "M5"

failures = []


def judge(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(round(um(value, block), 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_um2(master, block):
    return um(master.getWidth(), block) * um(master.getHeight(), block)


def routing_settings(level):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    text = (ROOT / "flow" / "common.tcl").read_text()
    found = re.search(r"set top_routing_layer \[dict get \{([^}]*)\}", text)
    if not found:
        return limits["routing"]["top_layer"], None
    layers = dict(zip(found[1].split()[0::2], found[1].split()[1::2]))
    return limits["routing"]["top_layer"], layers.get(level)


def check_bank(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    insts = list(block.getInsts())

    # utilization: standard cells, taps and macros over the core
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    judge("placed", not unplaced, f"{len(unplaced)} instances unplaced")
    used = sum(area_um2(inst.getMaster(), block) for inst in insts
               if not inst.getMaster().getType().startswith("CORE_SPACER"))
    core_area = um(core.dx(), block) * um(core.dy(), block)
    utilization = 100.0 * used / core_area
    judge("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}% of {core_area:.0f} um2 (target {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT})")

    # stage srams: one abutting column on the core's right edge, stage 0 on top, R0
    srams = [inst for inst in insts if inst.getMaster().getName() == STAGE_SRAM]
    judge("sram count", len(srams) == 15, f"{len(srams)} of 15 {STAGE_SRAM}")
    if not srams:
        return
    orientations = sorted({inst.getOrient() for inst in srams})
    judge("sram orientation", orientations == ["R0"], f"{orientations} (pins on the left edge face the cells)")
    stages = []
    for inst in srams:
        number = re.search(r"\d+", inst.getName())
        stages.append((int(number[0]) if number else -1, inst))
    stages.sort(key=lambda pair: pair[0])
    boxes = [inst.getBBox() for _, inst in stages]
    same_x = len({box.xMin() for box in boxes}) == 1
    flush = boxes[0].xMax() == core.xMax()
    abutting = all(upper.yMin() == lower.yMax() for upper, lower in zip(boxes, boxes[1:]))
    judge("sram column", same_x and flush and abutting and [stage for stage, _ in stages] == list(range(15)),
          f"one x: {same_x}, flush right: {flush}, stage 0 on top and abutting downward: {abutting}")

    # keep-out beside the column, over the column's height
    column_left = min(box.xMin() for box in boxes)
    column_bottom = min(box.yMin() for box in boxes)
    column_top = max(box.yMax() for box in boxes)
    crowding = [inst.getName() for inst in insts
                if not inst.getMaster().isBlock() and inst.isPlaced()
                and inst.getBBox().xMax() > column_left - MACRO_HALO_UM * block.getDbUnitsPerMicron()
                and inst.getBBox().xMin() < column_left
                and inst.getBBox().yMax() > column_bottom and inst.getBBox().yMin() < column_top]
    judge("sram keep-out", not crowding,
          f"{len(crowding)} cells within {MACRO_HALO_UM} um left of the column" + (f" ({crowding[0]})" if crowding else ""))

    # pins by interface: heads on the top edge, tails on the bottom edge, on M5
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            wrong.append(f"{name} has no pin")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if name.startswith(HEAD_PORTS):
                    if shape.yMax() != die.yMax() or layer != BANK_PIN_LAYER:
                        wrong.append(f"{name} at {box_um(shape, block)} on {layer}")
                elif name.startswith(TAIL_PORTS):
                    if shape.yMin() != die.yMin() or layer != BANK_PIN_LAYER:
                        wrong.append(f"{name} at {box_um(shape, block)} on {layer}")
    judge("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))


def check_layers(level, block):
    target, setting = routing_settings(level)
    judge("flow routing layer", setting == target, f"flow {setting}, limit {target}")
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(target).getRoutingLevel()
    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for shape in pin.getBoxes()
            if shape.getTechLayer().getRoutingLevel() > limit]
    judge("pin layers", not high, f"{len(high)} signal pins above {target}")


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py LEVEL DATABASE")
        sys.exit(2)
    level, path = sys.argv[1], sys.argv[2]
    if not pathlib.Path(path).is_file():
        print(f"FAIL  database: {path} does not exist")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if level == "acl_bank":
        check_bank(block)
    else:
        judge("level", False, f"no floorplan targets for {level} yet")
    check_layers(level, block)
    print(f"{len(failures)} failed" if failures else "floorplan targets met")
    sys.exit(1 if failures else 0)


main()
