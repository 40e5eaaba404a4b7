# ============================================================================
# check_floorplan.py
# Floorplan, pin and scan targets of a placed database
# ============================================================================
#
# Run with openroad -python. --inject plants one fault in the loaded
# database before the checks, and the run must then fail. An unreadable
# database or an unknown fault ends with status 1 as well.

import argparse
import fnmatch
import os
import re
import sys

import odb

# ============================================================================
# Lane targets
# ============================================================================
LANE_UTILIZATION_PCT = 58.0
LANE_UTILIZATION_TOLERANCE = 2.0

# A placed lane has no clock tree and no hold buffers yet. Its utilization
# is projected to the final database with the growth measured through the
# tree and hold repair, which also sizes the outline.
LANE_TREE_ALLOWANCE = {"place": 1.03, "final": 1.00}

LANE_NORTH_KEEPOUT_UM = 40.0
LANE_PIN_LAYERS = {"M3", "M5"}
LANE_SOUTH_PORTS = re.compile(r"^(adc_data\[\d+\]|clk_adc|adc_rst_n)$")
LANE_TOP_LAYER = "M6"
LANE_FLOW_SCRIPTS = ["flow/lane/floorplan.tcl", "flow/lane/pdn.tcl", "flow/lane/place.tcl"]

# Flops that stay plain, each with its reason.
LANE_SCAN_EXCEPTIONS = [
    ("*.stage1[[]*", "DFFHQNx1", "first stage of an rxfe_sync, no chain may end there"),
    ("*.stage[12]$*", "DFFASRHQNx1", "rxfe_reset_sync flop, asynchronous reset, no scan twin"),
]

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLOP_MASTER = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_MASTER = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {label:<22} {detail}")
        if not passed:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain_name(inst):
    return inst.getName().replace("\\", "")


# ============================================================================
# Faults for --inject
# ============================================================================
def inject(block, fault):
    core = block.getCoreArea()
    if fault == "utilization":
        shrink = (core.xMax() - core.xMin()) // 4
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - shrink, core.yMax()))
    elif fault in ("pin_keepout", "pin_side", "pin_layer"):
        bterm = block.findBTerm("cfg_valid")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                width, height = box.getDX(), box.getDY()
                x, y = box.xMin(), box.yMin()
                layer = box.getTechLayer()
                if fault == "pin_keepout":
                    x = block.getDieArea().xMin() + 10 * block.getDbUnitsPerMicron()
                if fault == "pin_side":
                    y = block.getDieArea().yMin()
                if fault == "pin_layer":
                    layer = block.getDataBase().getTech().findLayer("M7")
                odb.dbBox.destroy(box)
                odb.dbBox.create(pin, layer, x, y, x + width, y + height)
    elif fault == "plain_flop":
        for inst in block.getInsts():
            if SCAN_MASTER.match(inst.getMaster().getName()):
                name = inst.getName()
                master = block.getDataBase().findMaster("DFFHQNx1_ASAP7_75t_L")
                location = inst.getLocation()
                odb.dbInst.destroy(inst)
                plain = odb.dbInst.create(block, master, name)
                plain.setLocation(*location)
                plain.setPlacementStatus("PLACED")
                break
    else:
        raise SystemExit(f"unknown fault {fault}")
    print(f"injected fault: {fault}")


# ============================================================================
# Lane checks
# ============================================================================
def lane_utilization(block, stage, report):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    allowance = LANE_TREE_ALLOWANCE[stage]
    utilization = 100.0 * area * allowance / core_area
    passed = abs(utilization - LANE_UTILIZATION_PCT) <= LANE_UTILIZATION_TOLERANCE
    report.item(passed, "utilization",
                f"{utilization:.1f}% of the core ({area:.0f} um2 of cells x {allowance:.2f} "
                f"over {core_area:.0f} um2), target {LANE_UTILIZATION_PCT:.0f} +- "
                f"{LANE_UTILIZATION_TOLERANCE:.0f}")


def lane_pins(block, report):
    die = block.getDieArea()
    keepout_x = die.xMin() + LANE_NORTH_KEEPOUT_UM * block.getDbUnitsPerMicron()
    wrong_side, wrong_layer, in_keepout, unplaced = [], [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        south = bool(LANE_SOUTH_PORTS.match(name))
        for box in boxes:
            on_south = box.yMin() == die.yMin()
            on_north = box.yMax() == die.yMax()
            if (south and not on_south) or (not south and not on_north):
                wrong_side.append(name)
            if box.getTechLayer().getName() not in LANE_PIN_LAYERS:
                wrong_layer.append(name)
            if on_north and box.xMin() < keepout_x:
                in_keepout.append(name)
    report.item(not unplaced, "pins/placed", f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.item(not wrong_side, "pins/sides",
                f"{len(wrong_side)} off their edge {wrong_side[:3]} (ADC south, the rest north)")
    report.item(not wrong_layer, "pins/layers",
                f"{len(wrong_layer)} off {sorted(LANE_PIN_LAYERS)} {wrong_layer[:3]}")
    report.item(not in_keepout, "pins/keepout",
                f"{len(in_keepout)} in the west {LANE_NORTH_KEEPOUT_UM:.0f} um of the north edge "
                f"{in_keepout[:3]}")


def lane_layers(block, report):
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(LANE_TOP_LAYER).getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    high.add(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    high.add(net.getName())
    report.item(not high, "layers/database",
                f"{len(high)} pins or supply wires above {LANE_TOP_LAYER} {sorted(high)[:3]}")

    settings = []
    for path in LANE_FLOW_SCRIPTS:
        with open(path) as handle:
            settings += re.findall(r"set_routing_layers\s+(.*)", handle.read())
    layers = re.findall(r"M(\d+)", " ".join(settings))
    highest = max((int(layer) for layer in layers), default=0)
    report.item(settings and highest == limit, "layers/flow",
                f"set_routing_layers {'; '.join(settings) or 'missing'}, top layer M{highest}")

    supply_pins = {box.getTechLayer().getName()
                   for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                   for pin in bterm.getBPins() for box in pin.getBoxes()}
    report.item(supply_pins == {LANE_TOP_LAYER}, "layers/supply_pins",
                f"supply pins on {sorted(supply_pins) or 'nothing'}")


def lane_scan(block, report):
    scan, kept, plain = 0, {}, []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not FLOP_MASTER.match(master):
            continue
        if SCAN_MASTER.match(master):
            scan += 1
            continue
        name = plain_name(inst)
        reason = next((why for pattern, cell, why in LANE_SCAN_EXCEPTIONS
                       if fnmatch.fnmatchcase(name, pattern) and master.startswith(cell)), None)
        if reason:
            kept[reason] = kept.get(reason, 0) + 1
        else:
            plain.append(f"{name} ({master})")
    listed = ", ".join(f"{count} {why}" for why, count in kept.items())
    report.item(not plain, "scan/flops",
                f"{scan} scan flops, {len(plain)} plain flops not listed {plain[:3]}; kept: {listed}")


def check_lane(block, args, report):
    lane_utilization(block, args.stage, report)
    lane_pins(block, report)
    lane_layers(block, report)
    lane_scan(block, report)


# ============================================================================
# Top targets
# ============================================================================
TOP_RATIO = 2.0
TOP_RATIO_TOLERANCE = 0.1
TOP_INSET_UM = (1.0, 3.0)
TOP_CHANNEL_MAX_UM = 12.0
TOP_SRAM_GAP_MAX_UM = 5.0
TOP_SNAP_UM = 0.3

TOP_KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
TOP_WEST_PORTS = re.compile(r"^(clk_core|rst_core_n|scan_clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
TOP_WEST_LAYER = "M6"
TOP_ADC_PORTS = re.compile(r"^(adc(\d)_data\[\d+\]|clk_adc(\d)|rst_adc(\d)_n)$")
TOP_ADC_LAYER = "M5"
TOP_EAST_PORTS = re.compile(r"^(eq\d_|mgmt_)")
TOP_EAST_LAYERS = {"M4", "M6"}
TOP_TOP_LAYER = "M7"
TOP_FLOW_SCRIPTS = ["flow/top/floorplan.tcl", "flow/top/pdn.tcl", "flow/top/place.tcl"]


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def covers(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def top_lanes(block):
    lanes = {}
    for inst in block.getInsts():
        match = re.search(r"u_lane(\d)$", plain_name(inst))
        if inst.getMaster().getName() == "rxfe_lane" and match:
            lanes[int(match.group(1))] = inst
    return lanes


# ============================================================================
# Faults for --inject at the top
# ============================================================================
def move_pin(block, port, layer=None, x=None, y=None):
    bterm = block.findBTerm(port)
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            width, height = box.getDX(), box.getDY()
            new_x = box.xMin() if x is None else x
            new_y = box.yMin() if y is None else y
            new_layer = box.getTechLayer() if layer is None else block.getDataBase().getTech().findLayer(layer)
            odb.dbBox.destroy(box)
            odb.dbBox.create(pin, new_layer, new_x, new_y, new_x + width, new_y + height)


def inject_top(block, fault):
    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    lanes = top_lanes(block)
    if fault == "die_ratio":
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + die.dx() * 3 // 4, die.yMax()))
    elif fault == "lane_orient":
        lanes[5].setPlacementStatus("PLACED")
        lanes[5].setOrient("R0")
    elif fault == "channel":
        lanes[2].setPlacementStatus("PLACED")
        x, y = lanes[2].getLocation()
        lanes[2].setLocation(x + 8 * unit, y)
    elif fault in ("keepout_cell", "keepout_layer"):
        keepout = block.getBlockages()[0].getBBox()
        if fault == "keepout_cell":
            cell = next(inst for inst in block.getInsts()
                        if FLOP_MASTER.match(inst.getMaster().getName()))
            cell.setLocation((keepout.xMin() + keepout.xMax()) // 2, (keepout.yMin() + keepout.yMax()) // 2)
        else:
            for obstruction in block.getObstructions():
                if obstruction.getBBox().getTechLayer().getName() == "M3":
                    odb.dbObstruction.destroy(obstruction)
    elif fault == "west_layer":
        move_pin(block, "clk_core", layer="M4")
    elif fault == "adc_side":
        move_pin(block, "adc5_data[0]", y=die.yMin())
    elif fault == "east_side":
        move_pin(block, "mgmt_in_valid", y=die.yMin() + 10 * unit)
    elif fault == "sram_orient":
        for inst in block.getInsts():
            if re.search(r"u_acc2.*u_ram_a", plain_name(inst)):
                inst.setPlacementStatus("PLACED")
                inst.setOrient("R0")
    elif fault == "top_layer":
        move_pin(block, "scan_out[0]", layer="M8")
    else:
        raise SystemExit(f"unknown fault {fault}")
    print(f"injected fault: {fault}")


# ============================================================================
# Top checks
# ============================================================================
def top_die(block, report):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report.item(abs(ratio - TOP_RATIO) <= TOP_RATIO_TOLERANCE, "die/ratio",
                f"{width:.3f} x {height:.3f} um, ratio {ratio:.3f}, target {TOP_RATIO:.1f} +- "
                f"{TOP_RATIO_TOLERANCE:.1f}")
    return die


def top_lane_rows(block, die, report):
    lanes = top_lanes(block)
    report.item(sorted(lanes) == list(range(8)), "lanes/count", f"lanes {sorted(lanes)}")
    boxes = {lane: box_um(block, inst.getBBox()) for lane, inst in lanes.items()}

    wrong = [f"u_lane{lane} {inst.getOrient()}" for lane, inst in sorted(lanes.items())
             if inst.getOrient() != ("R0" if lane < 4 else "MX")]
    report.item(not wrong, "lanes/orient", f"{len(wrong)} wrong {wrong} (south R0, north MX)")

    low, high = TOP_INSET_UM
    off_edge = []
    for lane, box in sorted(boxes.items()):
        inset = box[1] - die[1] if lane < 4 else die[3] - box[3]
        if not low <= inset <= high:
            off_edge.append(f"u_lane{lane} {inset:.2f} um")
    for lane in (0, 4):
        if lane in boxes and not low <= boxes[lane][0] - die[0] <= high:
            off_edge.append(f"u_lane{lane} west {boxes[lane][0] - die[0]:.2f} um")
    for lane in (3, 7):
        if lane in boxes and not low <= die[2] - boxes[lane][2] <= high:
            off_edge.append(f"u_lane{lane} east {die[2] - boxes[lane][2]:.2f} um")
    report.item(not off_edge, "lanes/rows",
                f"{len(off_edge)} lanes off their edge {off_edge[:3]} (inset {low:.0f} to {high:.0f} um)")

    channels, bad = [], []
    for first in (0, 1, 2, 4, 5, 6):
        if first in boxes and first + 1 in boxes:
            gap = boxes[first + 1][0] - boxes[first][2]
            channels.append(gap)
            if not 0.0 < gap <= TOP_CHANNEL_MAX_UM:
                bad.append(f"u_lane{first}-u_lane{first + 1} {gap:.2f} um")
    widest = max(channels, default=0.0)
    report.item(not bad and len(channels) == 6, "lanes/channels",
                f"widest {widest:.2f} um, limit {TOP_CHANNEL_MAX_UM:.0f} um, west to east {bad}")

    spine = None
    if len(boxes) == 8:
        spine = (max(boxes[lane][3] for lane in range(4)), min(boxes[lane][1] for lane in range(4, 8)))
        height = die[3] - die[1]
        report.item(spine[1] - spine[0] >= height / 4 - 0.01, "lanes/spine",
                    f"{spine[1] - spine[0]:.2f} um between the rows, a quarter of the die is "
                    f"{height / 4:.2f} um")
    return boxes, spine


def top_keepout(block, die, report):
    width, height = die[2] - die[0], die[3] - die[1]
    middle = (die[1] + die[3]) / 2
    nominal = (die[0], middle - height / 8, die[0] + width / 12, middle + height / 8)
    keepout = None
    for blockage in block.getBlockages():
        box = box_um(block, blockage.getBBox())
        if not blockage.isSoft() and covers(box, nominal, TOP_SNAP_UM):
            keepout = box
    report.item(keepout is not None, "keepout/blockage",
                f"hard blockage {keepout or 'missing'}, required "
                f"{tuple(round(value, 2) for value in nominal)}")
    if keepout is None:
        return nominal

    inside = [plain_name(inst) for inst in block.getInsts()
              if not inst.getMaster().isBlock() and overlaps(box_um(block, inst.getBBox()), keepout)]
    report.item(not inside, "keepout/cells", f"{len(inside)} cells inside {inside[:3]}")

    blocked = {layer: False for layer in TOP_KEEPOUT_LAYERS}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName()
        if layer in blocked and covers(box_um(block, box), keepout, 0.001):
            blocked[layer] = True
    missing = [layer for layer, found in blocked.items() if not found]
    report.item(not missing, "keepout/layers",
                f"{'M1 to M4 blocked' if not missing else 'not blocked on ' + ', '.join(missing)}")
    return keepout


def top_ports(block, die, keepout, lanes, spine, report):
    # An ADC port reaches its lane pin through the top's port buffer.
    lane_pins = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        iterms = list(net.getITerms())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF") and iterm.getMTerm().getName() == "A":
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    iterms.extend(output.getITerms())
        for iterm in iterms:
            if iterm.getInst().getMaster().getName() == "rxfe_lane":
                lane_pins[bterm.getName()] = box_um(block, iterm.getBBox())

    unplaced, west, adc, east = [], [], [], []
    counts = {"west": 0, "adc": 0, "east": 0}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        x1, y1, x2, y2 = box_um(block, box)
        adc_match = TOP_ADC_PORTS.match(name)
        if TOP_WEST_PORTS.match(name):
            counts["west"] += 1
            if layer != TOP_WEST_LAYER or x1 != die[0] or y1 < keepout[1] or y2 > keepout[3]:
                west.append(f"{name} {layer} ({x1:.2f}, {y1:.2f})")
        elif adc_match:
            counts["adc"] += 1
            lane = int(next(group for group in adc_match.groups()[1:] if group is not None))
            on_edge = y1 == die[1] if lane < 4 else y2 == die[3]
            lane_box = lanes.get(lane)
            pin_box = lane_pins.get(name)
            aligned = pin_box is not None and abs((x1 + x2) - (pin_box[0] + pin_box[2])) / 2 < 0.001
            inside = lane_box is not None and lane_box[0] <= x1 and x2 <= lane_box[2]
            if layer != TOP_ADC_LAYER or not on_edge or not inside or not aligned:
                adc.append(f"{name} {layer} ({x1:.2f}, {y1:.2f})")
        elif TOP_EAST_PORTS.match(name):
            counts["east"] += 1
            in_band = spine is not None and spine[0] <= y1 and y2 <= spine[1]
            if layer not in TOP_EAST_LAYERS or x2 != die[2] or not in_band:
                east.append(f"{name} {layer} ({x1:.2f}, {y1:.2f})")
    report.item(not unplaced, "ports/placed", f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.item(not west and counts["west"], "ports/west",
                f"{len(west)} of {counts['west']} off M6 at the west edge within the keep-out span {west[:3]}")
    report.item(not adc and counts["adc"], "ports/adc",
                f"{len(adc)} of {counts['adc']} not on M5 at their lane's outer edge, in line with "
                f"its pin {adc[:3]}")
    report.item(not east and counts["east"], "ports/east",
                f"{len(east)} of {counts['east']} not on M4/M6 at the east edge within the spine "
                f"{east[:3]}")


def top_srams(block, lanes, spine, report):
    pairs = {}
    for inst in block.getInsts():
        match = re.search(r"u_acc(\d).*u_ram_([ab])", plain_name(inst))
        if inst.getMaster().getName() == "fakeregfile_32x46" and match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    count = sum(len(pair) for pair in pairs.values())
    report.item(count == 16, "srams/count", f"{count} SRAMs in {len(pairs)} pairs")

    wrong, misplaced = [], []
    for lane, pair in sorted(pairs.items()):
        if set(pair) != {"a", "b"}:
            wrong.append(f"u_acc{lane} has {sorted(pair)}")
            continue
        west, east = box_um(block, pair["a"].getBBox()), box_um(block, pair["b"].getBBox())
        if pair["a"].getOrient() != "MY" or pair["b"].getOrient() != "R0" or west[2] > east[0]:
            wrong.append(f"u_acc{lane} {pair['a'].getOrient()}/{pair['b'].getOrient()}")
        lane_box = lanes.get(lane)
        for box in (west, east):
            if lane_box is None or spine is None:
                misplaced.append(f"u_acc{lane}")
                continue
            gap = box[1] - lane_box[3] if lane < 4 else lane_box[1] - box[3]
            if (not 0.0 <= gap <= TOP_SRAM_GAP_MAX_UM or box[0] < lane_box[0] or box[2] > lane_box[2]
                    or box[1] < spine[0] or box[3] > spine[1]):
                misplaced.append(f"u_acc{lane} gap {gap:.2f} um")
    report.item(not wrong, "srams/orient",
                f"{len(wrong)} pairs not u_ram_a MY west of u_ram_b R0 {wrong[:3]}")
    report.item(not misplaced, "srams/place",
                f"{len(misplaced)} not in the spine within {TOP_SRAM_GAP_MAX_UM:.0f} um of their "
                f"lane's inner edge {misplaced[:3]}")


def top_layers(block, report):
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(TOP_TOP_LAYER).getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    high.add(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    high.add(net.getName())
    report.item(not high, "layers/database",
                f"{len(high)} pins or supply wires above {TOP_TOP_LAYER} {sorted(high)[:3]}")

    settings = []
    for path in TOP_FLOW_SCRIPTS:
        with open(path) as handle:
            settings += re.findall(r"set_routing_layers\s+(.*)", handle.read())
    highest = max((int(layer) for layer in re.findall(r"M(\d+)", " ".join(settings))), default=0)
    report.item(settings and highest == limit, "layers/flow",
                f"set_routing_layers {'; '.join(settings) or 'missing'}, top layer M{highest}")


def check_top(block, args, report):
    die = top_die(block, report)
    lanes, spine = top_lane_rows(block, die, report)
    keepout = top_keepout(block, die, report)
    top_ports(block, die, keepout, lanes, spine, report)
    top_srams(block, lanes, spine, report)
    top_layers(block, report)


LEVELS = {"lane": check_lane, "top": check_top}


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--stage", default="place", choices=sorted(LANE_TREE_ALLOWANCE))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--inject", help="plant this fault first; the run must then fail")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        raise SystemExit(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    if args.inject:
        (inject_top if args.level == "top" else inject)(block, args.inject)

    report = Report()
    LEVELS[args.level](block, args, report)
    print(f"{'FAIL' if report.failures else 'PASS'}  {args.level} floorplan checks, "
          f"{report.failures} failed")
    # openroad -python turns every SystemExit into a traceback and status 1.
    sys.stdout.flush()
    os._exit(1 if report.failures else 0)


main()
