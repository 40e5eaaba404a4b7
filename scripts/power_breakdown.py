#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Top power on the workload by class and unit
# ============================================================================

import argparse
import collections
import gzip
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|ICG)")
CLOCK_FREQUENCY = 1.125e9


def fail(message):
    print(f"POWER_BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Register group of a flop: its name without bit indices and the suffix
# that synthesis appends
def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"_reg$", "", name)
    return name


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") and "." in name else "rxfe_top"


# Clock and buffer classes by instance name, as the flow names them
CLASSES = [
    ("clock trunk", re.compile(r"^(clk_core_root_buffer|clk_lane_trunk_|delaybuf_\d+_clk_core|"
                               r"clkbuf_regs_\d+_clk_core|clkbuf_\d+_clk_regs$|port_buffer_clk_core|"
                               r"port_buffer_scan_clk|u_io\.u_clock_mux\.)")),
    ("clock leaves", re.compile(r"^clkbuf_leaf_")),
    ("clock branches", re.compile(r"^(clkbuf_\d+_\d+|clkload)")),
    ("SRAM clock branch", re.compile(r"^u_acc\d_u_ram_[ab]_u_mem_clock_buffer")),
    ("gated subtrees", re.compile(r"^clk_gated_")),
    ("clock slew buffers", re.compile(r"^clk_slew_buffer_")),
    ("hold buffers", re.compile(r"^hold(\d+|_eco_\d+)$")),
]


def classify(name, cell):
    if cell.startswith("fakeregfile"):
        return "SRAMs"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    if SEQUENTIAL.match(cell):
        return "flops and latches"
    return "data logic"


# ============================================================================
# Netlist
# ============================================================================
# Each instance's pins and nets, from the final Verilog netlist. Macro pin
# directions come from their module declarations.
def read_netlist(path, macro_outputs):
    text = read_text(path)
    body = text[text.index(");") + 2:]
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", re.S)
    cells = {}
    for match in instance.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        nets = {}
        for pin, net in connection.findall(pins):
            nets[pin] = net.strip().lstrip("\\").strip()
        cells[name] = (cell, nets)
    if not cells:
        fail(f"no instances read from {path}")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, nets) in cells.items():
        outputs = macro_outputs.get(cell)
        for pin, net in nets.items():
            if not net:
                continue
            base = pin
            is_output = base in outputs if outputs is not None else base in OUTPUT_PINS
            if is_output:
                drivers.setdefault(net, []).append(name)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def macro_output_pins(paths):
    outputs = {}
    for path in paths:
        text = read_text(path)
        for module in re.finditer(r"module\s+(\w+)\s*\((.*?)endmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"output\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)[;,)]",
                                           module.group(2)):
                for port in declaration.group(1).split(","):
                    if port.strip():
                        names.add(port.strip())
            outputs[module.group(1)] = names
    return outputs


# Units that a cell's output reaches through data logic: the unit of each
# register, SRAM or lane whose input it feeds, or the ports.
def reached_units(name, cells, loads, cache):
    if name in cache:
        return cache[name]
    cache[name] = {}
    cell, nets = cells[name]
    found = collections.Counter()
    for pin, net in nets.items():
        if pin not in OUTPUT_PINS:
            continue
        for load, load_pin in loads.get(net, []):
            load_cell = cells[load][0]
            if SEQUENTIAL.match(load_cell) or load_cell.startswith("fakeregfile"):
                found[unit_of(load)] += 1
            elif load_cell == "rxfe_lane":
                found["lanes"] += 1
            elif load_cell.startswith(("BUF", "INV")) and load.startswith(("clkbuf", "clk_")):
                continue
            else:
                for unit, share in reached_units(load, cells, loads, cache).items():
                    found[unit] += share
        if loads.get(net) is None or not loads.get(net):
            found["ports"] += 1
    total = sum(found.values())
    result = {unit: count / total for unit, count in found.items()} if total else {"ports": 1.0}
    cache[name] = result
    return result


# ============================================================================
# Liberty clock-pin energy of the scan flop
# ============================================================================
def clock_pin_energy(lib_path, cell_name):
    text = read_text(lib_path)
    start = text.find(f"cell ({cell_name})")
    if start < 0:
        fail(f"no cell {cell_name} in {lib_path}")
    end = text.find("\n  cell (", start + 1)
    cell = text[start:end if end > 0 else len(text)]
    pin = cell.find("pin (CLK)")
    if pin < 0:
        fail(f"no CLK pin in {cell_name}")
    section = cell[pin:]
    energies = []
    for group in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", section, re.S):
        values = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{.*?index_1 \(\"([^\"]*)\"\);.*?values \(\s*\\?\s*\"([^\"]*)\"",
                              group.group(1), re.S)
            if table is None:
                break
            slews = [float(v) for v in table.group(1).split(",")]
            energy = [float(v) for v in table.group(2).split(",")]
            nearest = min(range(len(slews)), key=lambda i: abs(slews[i] - 20.0))
            values.append(energy[nearest])
        if len(values) == 2:
            energies.append(values[0] + values[1])
        if "pin (" in section[:group.start()][10:]:
            break
    if not energies:
        fail(f"no clock-pin internal power in {cell_name}")
    return sum(energies) / len(energies)


# ============================================================================
# Activity
# ============================================================================
def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the top")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--macro-rtl", nargs="+", required=True, help="Verilog of the macros")
    parser.add_argument("--lib", required=True, help="TT sequential Liberty of the flops")
    parser.add_argument("--json", required=True, help="figures written here")
    args = parser.parse_args()

    rows = []
    header = None
    for line in read_text(f"{args.signoff}/power/instances.tsv").splitlines():
        fields = line.split("\t")
        if header is None:
            header = fields
            if fields[:2] != ["instance", "cell"] or len(fields) != 6:
                fail("unexpected header in power/instances.tsv")
            continue
        if len(fields) != 6:
            fail(f"unparsed line in power/instances.tsv: {line}")
        rows.append((fields[0], fields[1], *(float(v) for v in fields[2:])))
    report = json.loads(read_text(f"{args.signoff}/report.json"))
    figures = {key: value for key, value in report["figures"].items()
               if key.endswith("_mw")}
    if "power_mw" not in figures:
        fail("no power figure in report.json")

    macro_outputs = macro_output_pins(args.macro_rtl)
    cells, drivers, loads = read_netlist(args.netlist, macro_outputs)
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(float)
    unmatched = 0
    cache = {}
    sys.setrecursionlimit(100000)
    for name, cell, internal, switching, leakage, total in rows:
        label = classify(name, cell)
        by_class[label][0] += 1
        by_class[label][1] += total
        if label == "flops and latches":
            group = register_group(name)
            toggles = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0]
            entry = by_group[group]
            entry[0] += 1
            entry[1] += total
            entry[2] += toggles / (2 * CLOCK_FREQUENCY)
            by_unit[unit_of(name)] += total
        elif label == "data logic":
            if name not in cells:
                unmatched += 1
                continue
            for unit, share in reached_units(name, cells, loads, cache).items():
                by_unit[unit + " logic"] += total * share
    if unmatched > len(rows) // 100:
        fail(f"{unmatched} data cells of the power table are not in the netlist")

    energy = clock_pin_energy(args.lib, "SDFHx1_ASAP7_75t_R")
    clock_pin_uw = energy * 1e-15 * CLOCK_FREQUENCY * 1e6
    flop_count = by_class["flops and latches"][0]
    leaf_share_uw = 1e3 * by_class["clock leaves"][1] * 1e3 / max(flop_count, 1)

    result = {
        "figures_mw": figures,
        "classes": {label: {"cells": count, "mw": power * 1e3} for label, (count, power) in by_class.items()},
        "groups": {group: {"flops": count, "mw": power * 1e3, "q_toggles_per_cycle": toggles / count,
                           "clock_pin_mw": count * (clock_pin_uw + leaf_share_uw) * 1e-3}
                   for group, (count, power, toggles) in by_group.items()},
        "units_mw": {unit: power * 1e3 for unit, power in by_unit.items()},
        "clock_pin_energy_fj": energy,
        "clock_pin_uw_per_flop": clock_pin_uw,
        "leaf_uw_per_flop": leaf_share_uw,
        "unmatched_data_cells": unmatched,
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)

    print(f"power {figures['power_mw']:.2f} mW: clock {figures.get('clock_power_mw', 0):.2f}, "
          f"sequential {figures.get('sequential_power_mw', 0):.2f}, combinational "
          f"{figures.get('combinational_power_mw', 0):.2f}, macro {figures.get('macro_power_mw', 0):.2f}")
    print(f"{'class':24s} {'cells':>7s} {'mW':>9s}")
    for label, (count, power) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        print(f"{label:24s} {count:7d} {power * 1e3:9.3f}")
    print(f"clock-pin energy of SDFHx1 {energy:.3f} fJ a cycle, {clock_pin_uw:.3f} uW a flop, "
          f"leaf buffers {leaf_share_uw:.3f} uW a flop")
    print(f"{'unit':24s} {'mW':>9s}")
    for unit, power in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:24s} {power * 1e3:9.3f}")
    print(f"{'register group':40s} {'flops':>6s} {'mW':>8s} {'Q toggles':>10s} {'clock mW':>9s}")
    for group, (count, power, toggles) in sorted(by_group.items(), key=lambda item: -item[1][1])[:60]:
        print(f"{group:40s} {count:6d} {power * 1e3:8.3f} {toggles / count:10.4f} "
              f"{count * (clock_pin_uw + leaf_share_uw) * 1e-3:9.3f}")
    if by_class["fill and taps"][1] > 0.0:
        print(f"note: fill and tap cells draw {by_class['fill and taps'][1] * 1e3:.4f} mW")
    print(f"POWER_BREAKDOWN PASS: {len(rows)} instances, {unmatched} data cells not in the netlist")


if __name__ == "__main__":
    main()
