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
HEAD_PORTS = ("slot_", "rst_n")
TAIL_PORTS = ("win_", "scan_", "test_mode", "clk")
BANK_PIN_LAYER = "M5"
SRAM_GAP_UM = 0.096

CHANNEL_MAX_UM = 12.0
BANK_MASTER = "acl_bank"
BANK_COUNT = 4
ENCODER_SRAM = "fakeram7_256x32"
ACTION_SRAM = "fakeram_256x64"
ENCODER_SRAMS = 8
ACTION_SRAMS = 4
# the specification puts the key and result pins near the elbow without a figure, and this check
# reads near as within 50 um of it, which holds the 40 um corner kept open for the ingress register
ELBOW_REACH_UM = 50.0
# the floorplan writes coordinates to 1 nm
OUTLINE_TOLERANCE_UM = 0.005
KEY_PINS = 129
RESULT_PINS = 77
CONTROL_PINS = ("clk", "rst_n", "test_mode", "scan_en", "scan_phase")
BANK_CHAIN_PINS = 8
TOP_CHAIN_PINS = 8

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

    # stage srams: one column on the core's right edge, stage 0 on top, R0, two M4 tracks apart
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
    gap = round(SRAM_GAP_UM * block.getDbUnitsPerMicron())
    stacked = all(upper.yMin() == lower.yMax() + gap for upper, lower in zip(boxes, boxes[1:]))
    judge("sram column", same_x and flush and stacked and [stage for stage, _ in stages] == list(range(15)),
          f"one x: {same_x}, flush right: {flush}, stage 0 on top and {SRAM_GAP_UM} um apart downward: {stacked}")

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


def corners(polygon):
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    # the core polygon comes back with a vertex on every row, so points on a straight edge go
    kept = []
    for index, point in enumerate(points):
        before, after = points[index - 1], points[(index + 1) % len(points)]
        straight = (before[0] == point[0] == after[0]) or (before[1] == point[1] == after[1])
        if point != before and not straight:
            kept.append(point)
    return kept


def same_corners(found, expected, tolerance):
    if len(found) != len(expected):
        return False
    return all(any(abs(x - ex) <= tolerance and abs(y - ey) <= tolerance for x, y in found)
               for ex, ey in expected)


def l_corners(left, bottom, side, inset):
    notch_x = left + 2 * side / 3
    notch_y = bottom + side / 2
    right = left + side
    top = bottom + side
    return [(left + inset, bottom + inset), (right - inset, bottom + inset), (right - inset, notch_y - inset),
            (notch_x - inset, notch_y - inset), (notch_x - inset, top - inset), (left + inset, top - inset)]


def pin_boxes(bterm):
    return [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]


def check_slice(block):
    dbu = block.getDbUnitsPerMicron()
    tolerance = OUTLINE_TOLERANCE_UM * dbu

    # outline: an L whose notch is x >= 2S/3, y >= S/2, with the core inset from the die
    die = block.getDieArea()
    side = die.dx()
    die_corners = corners(block.getDieAreaPolygon())
    expected = l_corners(die.xMin(), die.yMin(), side, 0)
    die_ok = abs(die.dx() - die.dy()) <= tolerance and same_corners(die_corners, expected, tolerance)
    notch_x = die.xMin() + 2 * side / 3
    notch_y = die.yMin() + side / 2
    judge("die outline", die_ok,
          f"{len(die_corners)} corners in a box of {um(die.dx(), block):.3f} x {um(die.dy(), block):.3f} um, "
          f"against the L with its notch from ({um(notch_x, block):.3f}, {um(notch_y, block):.3f})")
    core = block.getCoreArea()
    inset = core.xMin() - die.xMin()
    core_corners = corners(block.getCoreAreaPolygon())
    judge("core outline", inset > 0 and same_corners(core_corners, l_corners(die.xMin(), die.yMin(), side, inset),
                                                     tolerance),
          f"{len(core_corners)} corners, against the die's L inset by {um(inset, block):.3f} um")

    # bank row: four banks in R0 at one height, in index order from the left
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER),
                   key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in banks]
    orientations = sorted({inst.getOrient() for inst in banks})
    judge("bank orientation", len(banks) == BANK_COUNT and orientations == ["R0"],
          f"{len(banks)} of {BANK_COUNT} {BANK_MASTER}, orientations {orientations}")
    if not banks:
        return
    boxes = [inst.getBBox() for inst in banks]
    in_order = names == [f"u_bank{index}" for index in range(BANK_COUNT)]
    level_row = len({box.yMin() for box in boxes}) == 1
    left_part = boxes[-1].xMax() <= notch_x
    judge("bank row", in_order and level_row and left_part,
          f"{' '.join(names)} from the left: {in_order}, one height: {level_row}, left of the notch: {left_part}")

    # channels between the banks and beside bank 0, where the right side opens to the middle region
    gaps = [boxes[0].xMin() - core.xMin()] + [right.xMin() - left.xMax() for left, right in zip(boxes, boxes[1:])]
    widths = [um(gap, block) for gap in gaps]
    judge("bank channels", max(widths) <= CHANNEL_MAX_UM and min(widths) > 0,
          f"{widths[0]:.3f} um left of {names[0]}, " + ", ".join(f"{width:.3f}" for width in widths[1:])
          + f" um between banks (at most {CHANNEL_MAX_UM})")

    # top srams: columns in R0, the four copies of each encoder adjacent, two M4 tracks apart
    gap = round(SRAM_GAP_UM * block.getDbUnitsPerMicron())
    encoder = [inst for inst in block.getInsts() if inst.getMaster().getName() == ENCODER_SRAM]
    action = [inst for inst in block.getInsts() if inst.getMaster().getName() == ACTION_SRAM]
    srams = encoder + action
    orientations = sorted({inst.getOrient() for inst in srams})
    adjacent = []
    for prefix in ("u_enc_sport", "u_enc_dport"):
        copies = sorted((inst.getBBox() for inst in encoder if inst.getName().startswith(prefix)),
                        key=lambda box: box.yMin())
        adjacent.append(len(copies) == ENCODER_SRAMS // 2 and len({box.xMin() for box in copies}) == 1
                        and all(upper.yMin() == lower.yMax() + gap for lower, upper in zip(copies, copies[1:])))
    action_column = len({inst.getBBox().xMin() for inst in action}) == 1
    judge("top sram columns", len(encoder) == ENCODER_SRAMS and len(action) == ACTION_SRAMS
          and orientations == ["R0"] and all(adjacent) and action_column,
          f"{len(encoder)} of {ENCODER_SRAMS} {ENCODER_SRAM}, {len(action)} of {ACTION_SRAMS} {ACTION_SRAM}, "
          f"orientations {orientations}, "
          f"encoders adjacent {SRAM_GAP_UM} um apart {adjacent}, action column {action_column}")

    # pin sides
    # a box is on the bottom edge, or on an inner edge of the notch (measured from the elbow)
    reach = ELBOW_REACH_UM * dbu
    banks_right = boxes[-1].xMax()

    def on_bottom(box):
        return box.yMin() == die.yMin()

    def from_elbow(box):
        if abs(box.xMax() - notch_x) <= tolerance and box.yMin() >= notch_y - tolerance:
            return box.yMax() - notch_y
        if abs(box.yMax() - notch_y) <= tolerance and box.xMin() >= notch_x - tolerance:
            return box.xMax() - notch_x
        return None

    def centre_x(box):
        return (box.xMin() + box.xMax()) / 2

    groups = {"key": [], "result": [], "control": [], "top scan": [], "bank scan": [], "other": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        index = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
        if name == "key_valid" or name.startswith("key_data"):
            groups["key"].append(bterm)
        elif name.startswith("result_"):
            groups["result"].append(bterm)
        elif name in CONTROL_PINS:
            groups["control"].append(bterm)
        elif index and int(index[1]) >= BANK_COUNT * BANK_CHAIN_PINS:
            groups["top scan"].append(bterm)
        elif index:
            groups["bank scan"].append(bterm)
        else:
            groups["other"].append(bterm)
    result_boxes = [box for bterm in groups["result"] for box in pin_boxes(bterm)]
    results_left = min((box.xMin() for box in result_boxes), default=banks_right)

    def bank_below(bterm, box):
        number = int(re.search(r"\[(\d+)\]", bterm.getName())[1]) // BANK_CHAIN_PINS
        return number < len(boxes) and boxes[number].xMin() <= centre_x(box) <= boxes[number].xMax()

    rules = {
        "key": ("on the notch's inner edges near the elbow", KEY_PINS,
                lambda bterm, box: from_elbow(box) is not None and from_elbow(box) <= reach),
        "result": ("on the bottom edge below the elbow", RESULT_PINS,
                   lambda bterm, box: on_bottom(box) and abs(centre_x(box) - notch_x) <= reach),
        "control": ("on the bottom edge between the banks and the result pins", len(CONTROL_PINS),
                    lambda bterm, box: on_bottom(box) and banks_right <= centre_x(box) <= results_left),
        "top scan": ("on the bottom edge between the banks and the result pins", TOP_CHAIN_PINS,
                     lambda bterm, box: on_bottom(box) and banks_right <= centre_x(box) <= results_left),
        "bank scan": ("on the bottom edge below their bank", BANK_COUNT * 2 * BANK_CHAIN_PINS,
                      lambda bterm, box: on_bottom(box) and bank_below(bterm, box)),
    }
    for group, (where, count, rule) in rules.items():
        wrong = [f"{bterm.getName()} at {box_um(box, block)}" for bterm in groups[group]
                 for box in pin_boxes(bterm) if not rule(bterm, box)]
        wrong += [f"{bterm.getName()} has no pin" for bterm in groups[group] if not pin_boxes(bterm)]
        judge(f"{group} pins", not wrong and len(groups[group]) == count,
              f"{len(groups[group])} of {count} {where}, {len(wrong)} misplaced"
              + (f", first {wrong[0]}" if wrong else ""))
    judge("other pins", not groups["other"],
          f"{len(groups['other'])} with no side in the specification"
          + (f", first {groups['other'][0].getName()}" if groups["other"] else ""))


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
    elif level == "acl_slice":
        check_slice(block)
    else:
        judge("level", False, f"no floorplan targets for {level}")
    check_layers(level, block)
    print(f"{len(failures)} failed" if failures else "floorplan targets met")
    sys.exit(1 if failures else 0)


main()
