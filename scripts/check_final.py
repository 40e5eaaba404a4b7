# ============================================================================
# check_final.py
# Hold buffers, SLVT share, utilization and clock slew
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

import odb

# ============================================================================
# Limits
# ============================================================================
HOLD_LIMIT_PCT             = {"lane": 8.0, "top": 10.0}
# The gated top may hold no more hold-buffer area than the ungated build of
# the same RTL (run R38, this check on its final database).
TOP_HOLD_AREA_UM2          = 214.1
SLVT_LIMIT_PCT             = 32.0
LANE_UTILIZATION_PCT       = 58.0
LANE_UTILIZATION_TOLERANCE = 2.0

# ============================================================================
# Cells
# ============================================================================
# repair_timing -hold names each buffer it inserts hold<N>, with one counter
# shared by all the resizer's new instances, and the routed repair
# (flow/eco_repair.tcl) names its delay buffers hold_eco_<N>. Only these
# names mark a hold buffer, so a buffer that another command adds for hold
# is not counted.
HOLD_NAME = re.compile(r"^hold(_eco_)?\d+$")
TOOL_NAME = re.compile(r"^([a-z_]+?)_?\d+$")

BUFFER_MASTER     = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER_MASTER   = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE_MASTER = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
SCAN_MASTER       = re.compile(r"^SDF\w*_ASAP7_75t_(L|R|SL)$")
FLAVOUR           = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SLVT_FLAVOUR      = "SL"

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_NAMES = ("DECAP", "FILLER", "TAPCELL")

SRAM_MASTER  = "fakeregfile_32x46"
LANE_MASTER  = "rxfe_lane"
HOLD_CLASSES = ("scan", "sram", "crossing", "other")

# ============================================================================
# Constraints
# ============================================================================
MODES              = ("func", "shift")
MARGINS_FILE       = "constraints/rxfe_margins.tcl"
SLEW_FAULT_COMMAND = "set_max_transition -clock_path 5 [all_clocks]"
SLEW_TIMEOUT_S     = 1800


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {label:<16} {detail}")
        if not passed:
            self.failures += 1

    def record(self, text):
        print(f"{'':24}{text}")


def plain_name(inst):
    return inst.getName().replace("\\", "")


def area_um2(block, master):
    unit = block.getDbUnitsPerMicron()
    return master.getWidth() / unit * master.getHeight() / unit


def physical_only(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_NAMES)


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]


def signal_pins(inst, output):
    return [iterm for iterm in inst.getITerms()
            if (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def single_pin(inst, output):
    pins = signal_pins(inst, output)
    if len(pins) != 1:
        raise Unparsed(f"{plain_name(inst)} ({inst.getMaster().getName()}) has "
                       f"{len(pins)} signal {'outputs' if output else 'inputs'}")
    return pins[0]


def read_block(path):
    if not os.path.isfile(path):
        raise Unparsed(f"cannot read {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise Unparsed(f"cannot read {path}")
    return db.getChip().getBlock()


# ============================================================================
# Netlist tracing
# ============================================================================
# A register's domain is the clock mux or input port that its clock pin
# leads back to through buffers, inverters and clock gates. Data is traced
# back from a pin to its launching registers and ports, and forward to the
# register, macro and port pins that end its paths.
class Netlist:
    def __init__(self, block, lane_view=None):
        self.block = block
        self.lane_view = lane_view
        self.domains = {}
        self.sequential = {}
        self.launch_memo = {}
        self.endpoint_memo = {}

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def input_port(self, net):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    def mux_name(self, inst):
        name = inst.getName()
        if not name.endswith(".u_mux") or not inst.getMaster().getName().startswith("NAND2"):
            return None
        if self.block.findInst(name[:-len("u_mux")] + "u_gate0") is None:
            return None
        return plain_name(inst)[:-len(".u_mux")]

    def clock_domain(self, net):
        visited = []
        domain = None
        while domain is None:
            if net is None:
                domain = "unresolved: open clock pin"
                break
            if net.getId() in self.domains:
                domain = self.domains[net.getId()]
                break
            visited.append(net.getId())
            port = self.input_port(net)
            source = self.driver(net)
            if port is not None and source is None:
                domain = f"port {port.getName()}"
            elif source is None:
                domain = f"unresolved: {net.getName()} has no driver"
            elif len(visited) > 64:
                domain = f"unresolved: more than 64 cells above {net.getName()}"
            else:
                inst = source.getInst()
                master = inst.getMaster().getName()
                mux = self.mux_name(inst)
                if mux:
                    domain = f"mux {mux}"
                elif BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                    net = single_pin(inst, output=False).getNet()
                elif CLOCK_GATE_MASTER.match(master):
                    net = inst.findITerm("CLK").getNet()
                else:
                    domain = f"unresolved: {plain_name(inst)} ({master}) drives a clock"
        for key in visited:
            self.domains[key] = domain
        return domain

    def is_sequential(self, master):
        name = master.getName()
        if name not in self.sequential:
            self.sequential[name] = any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())
        return self.sequential[name]

    def instance_domain(self, inst):
        clock_pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"]
        return self.clock_domain(clock_pins[0].getNet())

    # Launch points are ("register", domain) or ("port", name).
    def launches(self, net):
        key = net.getId()
        if key in self.launch_memo:
            return self.launch_memo[key]
        self.launch_memo[key] = frozenset()
        found = set()
        port = self.input_port(net)
        if port is not None:
            found.add(("port", port.getName()))
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName() == LANE_MASTER:
                found |= self.lane_launches(inst, iterm.getMTerm().getName())
            elif self.is_sequential(master):
                found.add(("register", self.instance_domain(inst)))
            else:
                for pin in signal_pins(inst, output=False):
                    if pin.getNet() is not None:
                        found |= self.launches(pin.getNet())
        self.launch_memo[key] = frozenset(found)
        return self.launch_memo[key]

    # Endpoints are (kind, domain) with kind scan, sram, register or clock,
    # or ("port", name) for an output port.
    def endpoints(self, net):
        key = net.getId()
        if key in self.endpoint_memo:
            return self.endpoint_memo[key]
        self.endpoint_memo[key] = frozenset()
        found = {("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"}
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm()
            if master.getName() == LANE_MASTER:
                found |= self.lane_endpoints(inst, pin.getName())
            elif master.getName() == SRAM_MASTER:
                found.add(("sram", self.instance_domain(inst)))
            elif self.is_sequential(master):
                if pin.getSigType() == "CLOCK":
                    kind = "clock"
                elif pin.getName() == "SI" and SCAN_MASTER.match(master.getName()):
                    kind = "scan"
                else:
                    kind = "register"
                found.add((kind, self.instance_domain(inst)))
            elif master.isBlock():
                found.add(("macro", master.getName()))
            else:
                for out in signal_pins(inst, output=True):
                    if out.getNet() is not None:
                        found |= self.endpoints(out.getNet())
        self.endpoint_memo[key] = frozenset(found)
        return self.endpoint_memo[key]

    # ========================================================================
    # Lane pins at the top
    # ========================================================================
    # A domain inside the lane becomes a top domain: a lane clock port
    # takes the domain of the top net on that pin, and a lane mux keeps its
    # name under the lane instance.
    def lane_domain(self, inst, domain):
        if domain.startswith("port "):
            iterm = inst.findITerm(domain[len("port "):])
            if iterm is None:
                raise Unparsed(f"{plain_name(inst)} has no pin {domain[len('port '):]}")
            return self.clock_domain(iterm.getNet())
        kind, name = domain.split(" ", 1)
        return f"{kind} {plain_name(inst)}.{name}"

    def lane_pin_net(self, inst, pin):
        iterm = inst.findITerm(pin)
        if iterm is None:
            raise Unparsed(f"{plain_name(inst)} has no pin {pin}")
        return iterm.getNet()

    def lane_launches(self, inst, pin):
        if self.lane_view is None:
            raise Unparsed(f"{plain_name(inst)}/{pin} needs the lane database")
        found = set()
        for kind, value in self.lane_view.launches(pin):
            if kind == "register":
                found.add(("register", self.lane_domain(inst, value)))
            else:
                net = self.lane_pin_net(inst, value)
                if net is not None:
                    found |= self.launches(net)
        return found

    def lane_endpoints(self, inst, pin):
        if self.lane_view is None:
            raise Unparsed(f"{plain_name(inst)}/{pin} needs the lane database")
        found = set()
        for kind, value in self.lane_view.endpoints(pin):
            if kind == "port":
                net = self.lane_pin_net(inst, value)
                if net is not None:
                    found |= self.endpoints(net)
            elif kind == "macro":
                found.add((kind, value))
            else:
                found.add((kind, self.lane_domain(inst, value)))
        return found


class LaneView:
    def __init__(self, path, lane_master):
        self.path = path
        self.block = read_block(path)
        self.netlist = Netlist(self.block)
        ports = {bterm.getName() for bterm in self.block.getBTerms()}
        pins = {mterm.getName() for mterm in lane_master.getMTerms()
                if mterm.getSigType() not in ("POWER", "GROUND")}
        if pins - ports:
            raise Unparsed(f"{path} lacks lane pins {sorted(pins - ports)[:3]}")

    def port_net(self, pin):
        net = self.block.findBTerm(pin).getNet()
        if net is None:
            raise Unparsed(f"lane port {pin} has no net in {self.path}")
        return net

    def launches(self, pin):
        return self.netlist.launches(self.port_net(pin))

    def endpoints(self, pin):
        return self.netlist.endpoints(self.port_net(pin))


# ============================================================================
# Faults for --inject
# ============================================================================
def inject_hold_buffers(block, level):
    # Large buffers go in front of scan inputs, under the hold repair's
    # names, until they pass one and a half times the level's limit.
    db = block.getDataBase()
    master = db.findMaster("BUFx16f_ASAP7_75t_R")
    limit = HOLD_LIMIT_PCT[level] / 100.0
    cell_area = sum(area_um2(block, inst.getMaster()) for inst in standard_cells(block))
    added, added_area = 0, 0.0
    for inst in list(block.getInsts()):
        if added_area > 1.5 * limit * (cell_area + added_area):
            break
        scan_in = inst.findITerm("SI") if SCAN_MASTER.match(inst.getMaster().getName()) else None
        if scan_in is None or scan_in.getNet() is None:
            continue
        number = 900000 + added
        while block.findInst(f"hold{number}") is not None:
            number += 1
        net = odb.dbNet.create(block, f"net_hold_fault{number}")
        buffer = odb.dbInst.create(block, master, f"hold{number}")
        buffer.findITerm("A").connect(scan_in.getNet())
        scan_in.disconnect()
        scan_in.connect(net)
        buffer.findITerm("Y").connect(net)
        added += 1
        added_area += area_um2(block, master)
    return f"{added} {master.getName()} in front of SI pins, {added_area:.1f} um2"


def inject_slvt_share(block, level):
    db = block.getDataBase()
    swapped = 0
    # swapMaster aborts the process on a dont_touch cell.
    for inst in standard_cells(block):
        name = inst.getMaster().getName()
        match = FLAVOUR.search(name)
        if not match or match.group(1) == SLVT_FLAVOUR or inst.isDoNotTouch():
            continue
        twin = db.findMaster(name[:match.start(1)] + SLVT_FLAVOUR)
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    return f"{swapped} cells swapped to their SLVT twins"


def inject_utilization(block, level):
    if level != "lane":
        raise Unparsed("the utilization fault applies to the lane only")
    core = block.getCoreArea()
    shrink = (core.xMax() - core.xMin()) // 4
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - shrink, core.yMax()))
    return "core a quarter narrower"


def inject_register_clocks(block, level):
    for inst in block.getInsts():
        if not SCAN_MASTER.match(inst.getMaster().getName()):
            continue
        data_net = inst.findITerm("D").getNet()
        source = data_net.getITerms() if data_net is not None else []
        if any(iterm.isOutputSignal() and not iterm.getInst().getMaster().getName().startswith(("SDF", "DFF"))
               for iterm in source):
            clock_pin = inst.findITerm("CLK")
            clock_pin.disconnect()
            clock_pin.connect(data_net)
            return f"{plain_name(inst)}/CLK moved onto its own data net {data_net.getName()}"
    raise Unparsed("no scan flop with a gate on its D pin for the register_clocks fault")


DATABASE_FAULTS = {
    "hold_buffers": inject_hold_buffers,
    "hold_buffer_area": inject_hold_buffers,
    "slvt_share": inject_slvt_share,
    "utilization": inject_utilization,
    "register_clocks": inject_register_clocks,
}
FAULTS = sorted(DATABASE_FAULTS) + ["clock_pin_slew"]


# ============================================================================
# Register clocks
# ============================================================================
def check_register_clocks(netlist, report):
    counts, unresolved = {}, []
    for inst in netlist.block.getInsts():
        master = inst.getMaster()
        if physical_only(master) or not netlist.is_sequential(master):
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() != "CLOCK":
                continue
            domain = netlist.clock_domain(iterm.getNet())
            if domain.startswith("unresolved"):
                unresolved.append(f"{plain_name(inst)}/{iterm.getMTerm().getName()} {domain}")
            else:
                counts[domain] = counts.get(domain, 0) + 1
    listed = ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items()))
    report.item(not unresolved, "register_clocks",
                f"{sum(counts.values())} clock pins traced ({listed}), "
                f"{len(unresolved)} untraced {unresolved[:2]}")


# ============================================================================
# Hold buffers
# ============================================================================
def classify(netlist, inst):
    input_net = single_pin(inst, output=False).getNet()
    output_net = single_pin(inst, output=True).getNet()
    if input_net is None or output_net is None:
        raise Unparsed(f"hold buffer {plain_name(inst)} has an open pin")
    sources = netlist.launches(input_net)
    sinks = netlist.endpoints(output_net)
    launch_domains = {value for kind, value in sources if kind == "register"}
    kinds = {kind for kind, value in sinks}
    if "scan" in kinds:
        return "scan"
    if "sram" in kinds:
        return "sram"
    if any(kind == "register" and launch_domains - {domain} for kind, domain in sinks):
        return "crossing"
    return "other"


class HoldCensus:
    def __init__(self, netlist):
        block = netlist.block
        cells = standard_cells(block)
        if not cells:
            raise Unparsed("the database holds no standard cells")
        self.cell_area = sum(area_um2(block, inst.getMaster()) for inst in cells)

        self.holds = [inst for inst in cells if HOLD_NAME.match(inst.getName())]
        not_buffers = [f"{plain_name(inst)} ({inst.getMaster().getName()})" for inst in self.holds
                       if not BUFFER_MASTER.match(inst.getMaster().getName())]
        if not_buffers:
            raise Unparsed(f"hold-named cells that are no buffers {not_buffers[:3]}")

        self.classes = {name: [0, 0.0] for name in HOLD_CLASSES}
        for inst in self.holds:
            entry = self.classes[classify(netlist, inst)]
            entry[0] += 1
            entry[1] += area_um2(block, inst.getMaster())
        self.area = sum(area for count, area in self.classes.values())
        self.share = 100.0 * self.area / self.cell_area

        # Other tool-made buffer families are listed, so that a later stage
        # that adds hold buffers under another name shows up here.
        self.families = {}
        for inst in cells:
            match = TOOL_NAME.match(inst.getName())
            if match and not HOLD_NAME.match(inst.getName()) and BUFFER_MASTER.match(inst.getMaster().getName()):
                self.families[match.group(1)] = self.families.get(match.group(1), 0) + 1


def check_hold_buffers(netlist, level, report):
    census = HoldCensus(netlist)
    limit = HOLD_LIMIT_PCT[level]
    report.item(census.share <= limit, "hold_buffers",
                f"{len(census.holds)} hold buffers, {census.area:.1f} um2, {census.share:.2f}% of "
                f"{census.cell_area:.1f} um2 of cells, limit {limit:.0f}%")

    if level == "top":
        report.item(census.area <= TOP_HOLD_AREA_UM2, "hold_buffer_area",
                    f"{census.area:.1f} um2 of hold buffers, at most {TOP_HOLD_AREA_UM2:.1f} um2 "
                    f"(the ungated build R38)")

    report.record(f"{'class':<10} {'buffers':>8} {'area_um2':>10} {'cells_pct':>10}")
    for name in HOLD_CLASSES:
        count, area = census.classes[name]
        report.record(f"{name:<10} {count:>8d} {area:>10.1f} {100.0 * area / census.cell_area:>10.2f}")
    report.record(f"{'total':<10} {len(census.holds):>8d} {census.area:>10.1f} {census.share:>10.2f}")

    listed = ", ".join(f"{name} {count}" for name, count in
                       sorted(census.families.items(), key=lambda item: -item[1]))
    report.record(f"other inserted buffers: {listed or 'none'}")


# ============================================================================
# Hold-buffer table
# ============================================================================
# Both levels in one table, each class as a share of its own level's cell
# area. The all-levels row counts the top once and the lane eight times.
LANE_COPIES = 8
CLASS_TITLES = {"crossing": "cross-clock", "sram": "SRAM", "scan": "scan", "other": "other"}


def write_hold_table(args, report):
    lane_block = read_block(args.lane_odb)
    top_block = read_block(args.odb)
    lane_master = top_block.getDataBase().findMaster(LANE_MASTER)
    if lane_master is None:
        raise Unparsed(f"{args.odb} holds no {LANE_MASTER} macro")
    copies = sum(1 for inst in top_block.getInsts() if inst.getMaster().getName() == LANE_MASTER)
    if copies != LANE_COPIES:
        raise Unparsed(f"{args.odb} holds {copies} lanes, not {LANE_COPIES}")

    if args.inject:
        if args.inject != "hold_buffers":
            raise Unparsed(f"the table takes only the hold_buffers fault, not {args.inject}")
        print(f"injected fault: hold_buffers (lane: {inject_hold_buffers(lane_block, 'lane')})")

    censuses = {"lane": HoldCensus(Netlist(lane_block)),
                "top": HoldCensus(Netlist(top_block, LaneView(args.lane_odb, lane_master)))}

    rule = "-" * 66
    lines = [f"Hold buffers of rxfe_lane ({args.lane_odb}) and rxfe_top ({args.odb})",
             "written by scripts/check_final.py --hold-table",
             "",
             f"{'level':<6} {'class':<12} {'buffers':>8} {'area_um2':>10} {'cells_pct':>10} "
             f"{'limit_pct':>10}  result",
             rule]
    for level in ("lane", "top"):
        census = censuses[level]
        limit = HOLD_LIMIT_PCT[level]
        passed = census.share <= limit
        for name in HOLD_CLASSES:
            count, area = census.classes[name]
            lines.append(f"{level:<6} {CLASS_TITLES[name]:<12} {count:>8d} {area:>10.1f} "
                         f"{100.0 * area / census.cell_area:>10.2f}")
        lines.append(f"{level:<6} {'total':<12} {len(census.holds):>8d} {census.area:>10.1f} "
                     f"{census.share:>10.2f} {limit:>10.1f}  {'PASS' if passed else 'FAIL'}")
        lines.append(f"{level:<6} {'cells':<12} {'':>8} {census.cell_area:>10.1f}")
        lines.append(rule)
        report.item(passed, "hold_buffers",
                    f"{level}: {len(census.holds)} hold buffers, {census.share:.2f}% of cell area, "
                    f"limit {limit:.0f}%")

    lane, top = censuses["lane"], censuses["top"]
    all_area = LANE_COPIES * lane.area + top.area
    all_cells = LANE_COPIES * lane.cell_area + top.cell_area
    lines.append(f"{'all':<6} {'total':<12} {LANE_COPIES * len(lane.holds) + len(top.holds):>8d} "
                 f"{all_area:>10.1f} {100.0 * all_area / all_cells:>10.2f}")
    lines.append(f"{'all':<6} {'cells':<12} {'':>8} {all_cells:>10.1f}")

    with open(args.hold_table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ============================================================================
# SLVT share and utilization
# ============================================================================
def check_slvt_share(block, report):
    flavours = {}
    unknown = []
    for inst in standard_cells(block):
        match = FLAVOUR.search(inst.getMaster().getName())
        if match is None:
            unknown.append(inst.getMaster().getName())
            continue
        flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    if unknown:
        raise Unparsed(f"{len(unknown)} cells of no known flavour {sorted(set(unknown))[:3]}")
    count = sum(flavours.values())
    slvt = flavours.get(SLVT_FLAVOUR, 0)
    share = 100.0 * slvt / count if count else 100.0
    listed = ", ".join(f"{name} {flavours.get(name, 0)}" for name in ("L", "R", "SL"))
    report.item(share <= SLVT_LIMIT_PCT, "slvt_share",
                f"{slvt} of {count} cells SLVT, {share:.1f}%, limit {SLVT_LIMIT_PCT:.0f}% ({listed})")


def check_utilization(block, report):
    cell_area = sum(area_um2(block, inst.getMaster()) for inst in standard_cells(block))
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() / unit * core.dy() / unit
    utilization = 100.0 * cell_area / core_area
    passed = abs(utilization - LANE_UTILIZATION_PCT) <= LANE_UTILIZATION_TOLERANCE
    report.item(passed, "utilization",
                f"{utilization:.1f}% of the core ({cell_area:.1f} um2 of cells over "
                f"{core_area:.1f} um2), target {LANE_UTILIZATION_PCT:.0f} +- "
                f"{LANE_UTILIZATION_TOLERANCE:.0f}")


# ============================================================================
# Clock pin slew
# ============================================================================
def strip_tcl(text):
    lines = []
    for line in text.replace("\\\n", " ").splitlines():
        if not line.lstrip().startswith("#"):
            lines.append(line)
    return lines


def mode_files(level, mode):
    pending = [f"constraints/rxfe_{level}_{mode}.sdc", MARGINS_FILE]
    files = []
    while pending:
        path = pending.pop(0)
        if path in files:
            continue
        if not os.path.isfile(path):
            raise Unparsed(f"constraint file {path} is missing")
        files.append(path)
        with open(path) as handle:
            for line in strip_tcl(handle.read()):
                match = re.match(r"\s*source\s+(\S+)", line)
                if match:
                    if re.search(r"[$\[]", match.group(1)):
                        raise Unparsed(f"{path} sources {match.group(1)}, which cannot be followed")
                    pending.append(match.group(1))
    return files


def clock_path_limits(level, fault):
    limits, read = {}, []
    for mode in MODES:
        commands = []
        for path in mode_files(level, mode):
            if path not in read:
                read.append(path)
            with open(path) as handle:
                commands += [(path, line.strip()) for line in strip_tcl(handle.read())
                             if re.search(r"\bset_max_transition\b", line)]
        if fault == "clock_pin_slew" and mode == "func":
            commands.append(("--inject", SLEW_FAULT_COMMAND))
        clock_commands = [(path, line) for path, line in commands
                          if "-clock_path" in line or
                          (re.search(r"\b(get_clocks|all_clocks)\b", line) and "-data_path" not in line)]
        if clock_commands:
            limits[mode] = clock_commands
    return limits, read


def check_clock_pin_slew(args, report):
    limits, read = clock_path_limits(args.level, args.inject)
    if not limits:
        report.item(True, "clock_pin_slew",
                    f"does not apply, no clock-path transition limit is set in "
                    f"{', '.join(os.path.basename(path) for path in read)}")
        return

    # Each mode is timed by a process of its own, because the second SDC
    # cannot replace the input delays that the first one set on the ports.
    for mode, commands in limits.items():
        written = "; ".join(f"{' '.join(line.split())} ({path})" for path, line in commands)
        command = ["openroad", "-no_splash", "-python", "-threads", str(args.threads), sys.argv[0],
                   "--level", args.level, "--odb", args.odb, "--work", args.work,
                   "--lane-views", args.lane_views, "--slew-mode", mode]
        if args.inject:
            command += ["--inject", args.inject]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=SLEW_TIMEOUT_S)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            run, output = None, f"timed out after {SLEW_TIMEOUT_S} s"
        match = re.search(r"^clock_pin_slew (\d+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$", output, re.M)
        if run is None or run.returncode != 0 or match is None:
            tail = " | ".join(output.strip().splitlines()[-3:])
            report.item(False, "clock_pin_slew", f"{mode}: measurement failed, {tail}")
            continue
        pins, limited, over, worst, worst_pin, limit, parasitics = match.groups()
        report.item(int(limited) > 0 and int(over) == 0, "clock_pin_slew",
                    f"{mode}: {over} of {limited} limited clock pins over their limit, worst "
                    f"{float(worst):.1f} ps at {worst_pin} against {limit} ps, {pins} clock pins, "
                    f"{parasitics} parasitics; limits {written}")


# The limit commands are recorded as the SDC runs, so that a limit on a
# named clock applies only to the pins that clock reaches.
SLEW_RECORDER = r"""
set ::clock_path_limits {}
rename ::set_max_transition ::recorded_set_max_transition
proc ::set_max_transition {args} {
    set value {}
    set objects {}
    foreach arg $args {
        if {[string match -* $arg]} {
            continue
        }
        if {$value eq {}} {
            set value $arg
        } else {
            lappend objects {*}$arg
        }
    }
    if {"-data_path" ni $args} {
        set clocks [all_clocks]
        foreach object $objects {
            if {$object in $clocks} {
                set name [get_name $object]
                if {![dict exists $::clock_path_limits $name] ||
                    $value < [dict get $::clock_path_limits $name]} {
                    dict set ::clock_path_limits $name $value
                }
            }
        }
    }
    ::recorded_set_max_transition {*}$args
}
"""

SLEW_MEASURE = r"""
proc measure_clock_pins {names_file result_file} {
    set handle [open $names_file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set out [open $result_file w]
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts $out "missing $name"
            continue
        }
        set limit {}
        foreach clock [get_property $pin clocks] {
            set clock_name [get_name $clock]
            if {[dict exists $::clock_path_limits $clock_name]} {
                set value [dict get $::clock_path_limits $clock_name]
                if {$limit eq {} || $value < $limit} {
                    set limit $value
                }
            }
        }
        puts $out "pin [get_property $pin slew_max] [expr {$limit eq {} ? "-" : $limit}] $name"
    }
    close $out
}
"""


def measure_slews(args):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)

    # evalTclString returns an error message instead of raising.
    def tcl(script):
        status = design.evalTclString("set ::check_status [catch {" + script + "} ::check_result]")
        result = design.evalTclString("set ::check_result")
        if status != "0":
            raise Unparsed(f"{script.splitlines()[0]}: {result}")
        return result

    os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    os.environ.setdefault("THREADS", str(args.threads))
    os.environ["LEVEL_DIR"] = args.work
    os.environ["LANE_VIEWS"] = args.lane_views

    tcl("source flow/common.tcl")
    if args.level == "top":
        tcl("source flow/top/views.tcl")
        tcl("read_top_libs")
    else:
        tcl("read_cell_libs")
    if not os.path.isfile(args.odb):
        raise Unparsed(f"cannot read {args.odb}")
    tcl(f"read_db {{{args.odb}}}")
    block = design.getBlock()

    tcl(SLEW_RECORDER)
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc constraints/rxfe_{args.level}_{args.slew_mode}.sdc")
    if args.inject == "clock_pin_slew" and args.slew_mode == "func":
        tcl(SLEW_FAULT_COMMAND)
    tcl("rename ::set_max_transition {}; rename ::recorded_set_max_transition ::set_max_transition")

    # The final database has its extracted parasitics beside it.
    tcl("set_flow_rc")
    spef = os.path.splitext(args.odb)[0] + ".spef"
    if os.path.isfile(spef):
        tcl(f"read_spef {{{spef}}}")
        parasitics = "extracted"
    else:
        tcl("estimate_parasitics -placement")
        parasitics = "placement"

    names = [f"{inst.getName()}/{iterm.getMTerm().getName()}"
             for inst in block.getInsts() for iterm in inst.getITerms()
             if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None]
    stem = os.path.join(args.work, f"clock_pins_{args.level}_{args.slew_mode}_{os.getpid()}")
    with open(stem + ".txt", "w") as handle:
        handle.write("\n".join(names) + "\n")
    tcl(SLEW_MEASURE)
    tcl(f"measure_clock_pins {{{stem}.txt}} {{{stem}.rpt}}")
    with open(stem + ".rpt") as handle:
        rows = [line.split(" ", 3) for line in handle.read().splitlines()]
    os.remove(stem + ".txt")
    os.remove(stem + ".rpt")

    missing = [row[1] for row in rows if row[0] == "missing"]
    if missing or len(rows) != len(names):
        raise Unparsed(f"{len(missing)} clock pins not found by the timer {missing[:3]}")
    limited = [(float(slew), float(limit), name) for kind, slew, limit, name in rows if limit != "-"]
    over = [row for row in limited if row[0] > row[1]]
    worst = max(limited or [(0.0, 0.0, "-")])
    print(f"clock_pin_slew {len(rows)} {len(limited)} {len(over)} {worst[0]:.1f} "
          f"{worst[2].replace(chr(92), '')} {worst[1]:g} {parasitics}")


# ============================================================================
# Main
# ============================================================================
def run_checks(args, report):
    block = read_block(args.odb)
    lane_view = None
    if args.level == "top":
        lane_master = block.getDataBase().findMaster(LANE_MASTER)
        if lane_master is None:
            raise Unparsed(f"{args.odb} holds no {LANE_MASTER} macro")
        lane_view = LaneView(args.lane_odb, lane_master)

    if args.inject:
        if args.inject not in FAULTS:
            raise Unparsed(f"unknown fault {args.inject}")
        detail = "clock-path limit of 5 ps added to func"
        if args.inject in DATABASE_FAULTS:
            detail = DATABASE_FAULTS[args.inject](block, args.level)
        print(f"injected fault: {args.inject} ({detail})")

    netlist = Netlist(block, lane_view)
    check_register_clocks(netlist, report)
    check_hold_buffers(netlist, args.level, report)
    check_slvt_share(block, report)
    if args.level == "lane":
        check_utilization(block, report)
    check_clock_pin_slew(args, report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("lane", "top"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lane-odb", default="build/rxfe_lane/6_final.odb",
                        help="lane database behind the top's lane views")
    parser.add_argument("--lane-views", default=os.environ.get("LANE_VIEWS", "build/rxfe_lane/views"))
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--inject", help="plant this fault first; its item must then fail")
    parser.add_argument("--hold-table", metavar="FILE",
                        help="write the hold-buffer table of both levels; --odb is then the top's")
    parser.add_argument("--slew-mode", choices=MODES, help=argparse.SUPPRESS)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    os.makedirs(args.work, exist_ok=True)

    # openroad -python turns every SystemExit into a traceback, so the
    # status is set with os._exit once the output is flushed.
    report = Report()
    try:
        if args.slew_mode:
            measure_slews(args)
        elif args.hold_table:
            write_hold_table(args, report)
        else:
            run_checks(args, report)
    except Unparsed as error:
        report.item(False, "input", str(error))
    if args.hold_table:
        print(f"{'FAIL' if report.failures else 'PASS'}  hold-buffer table, {report.failures} failed")
    elif not args.slew_mode:
        print(f"{'FAIL' if report.failures else 'PASS'}  {args.level} final checks, "
              f"{report.failures} failed")
    sys.stdout.flush()
    os._exit(1 if report.failures else 0)


main()
