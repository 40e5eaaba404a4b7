#!/usr/bin/env python3
# ============================================================================
# flat_summary.py
# Table and verdict of the flat timing sessions
# ============================================================================

import argparse
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SESSIONS = [("flat", mode, corner) for mode in MODES for corner in CORNERS]
LEVEL_CORNER = "SS"
LEVELS = [(level, mode, LEVEL_CORNER) for level in ("lane", "top") for mode in MODES]
LANE_COUNT = 8

# Functional limits, in ps, on the latest sink of each clock from its top
# port, and on clk_core's spread across the hierarchy. scan_clk is shown
# but not judged, since the shift mode runs at 10 ns.
INSERTION_LIMITS_PS = {"clk_core": 600.0, "clk_half": 715.0, "clk_adc": 350.0}
SKEW_LIMIT_PS = 100.0
SKEW_CLOCK = "clk_core"
CLOCKS = ("clk_core", "clk_half", "clk_adc", "scan_clk")

# A slack this large means that no path was timed.
NO_PATH_PS = 1e6

REPORT_END = "Worst hold paths"

FIELD = re.compile(r"^(\w+)=(\S+)$")
NUMBERS = ("setup_wns_ps", "hold_wns_ps", "setup_tns_ps", "hold_tns_ps", "seconds")
COUNTS = ("setup_violators", "hold_violators", "endpoints", "timed", "untimed",
          "hold_endpoints", "output_ports", "view_pins", "unconstrained", "unclocked")
WORDS = ("scope", "mode", "corner", "status", "parasitics", "constants")
INSERTIONS = tuple(f"{clock}_ps" for clock in CLOCKS)

# fault: (scope, mode, corner, expected failure)
FAULTS = {
    "missing":        ("flat", "shift", "FF", "session missing"),
    "crashed":        ("flat", "func",  "TT", "session error, injected crash"),
    "garbled":        ("flat", "shift", "SS", "unparsed"),
    "negative_setup": ("flat", "func",  "SS", "setup WNS -12.5 ps"),
    "negative_hold":  ("flat", "func",  "FF", "hold WNS -3.5 ps"),
    "skew":           ("flat", "func",  "SS", "clk_core skew 150.0 ps over 100 ps"),
    "incomplete":     ("flat", "shift", "TT", "report incomplete"),
    "untimed":        ("flat", "shift", "SS", "5 untimed endpoints"),
    "insertion":      ("flat", "func",  "TT", "clk_adc insertion 362.5 ps over 350 ps"),
    "count":          ("flat", "func",  "FF", "flat endpoints 58,568 against 58,580 from the levels"),
    "level_untimed":  ("lane", "shift", "SS", "3 untimed endpoints"),
}


class Unparsed(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================
def session_name(scope, mode, corner):
    return f"{mode}_{corner}" if scope == "flat" else f"{scope}_{mode}"


def read_session(directory, scope, mode, corner):
    path = os.path.join(directory, session_name(scope, mode, corner) + ".summary")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.read()


def report_complete(directory, scope, mode, corner):
    path = os.path.join(directory, session_name(scope, mode, corner) + ".rpt")
    if not os.path.exists(path):
        return False
    with open(path) as handle:
        return any(line.startswith(REPORT_END) for line in handle)


def insertion(value):
    if value == "-":
        return None
    parts = value.split("/")
    if len(parts) != 3:
        raise Unparsed(f"insertion '{value}'")
    return tuple(float(part) for part in parts)


def parse(text, scope, mode, corner):
    lines = text.strip().splitlines()
    if len(lines) != 1:
        raise Unparsed(f"{len(lines)} lines")
    head, _, message = lines[0].partition(" message=")

    fields = {}
    for token in head.split():
        match = FIELD.match(token)
        if not match:
            raise Unparsed(f"token '{token}'")
        fields[match.group(1)] = match.group(2)
    fields["message"] = message

    if (fields.get("scope"), fields.get("mode"), fields.get("corner")) != (scope, mode, corner):
        raise Unparsed("line of another session")
    if fields.get("status") == "error":
        return fields

    for key in WORDS + NUMBERS + COUNTS + INSERTIONS:
        if key not in fields:
            raise Unparsed(f"no {key}")
    try:
        for key in NUMBERS:
            fields[key] = float(fields[key])
        for key in COUNTS:
            fields[key] = int(fields[key])
        for key in INSERTIONS:
            fields[key] = insertion(fields[key])
    except ValueError as error:
        raise Unparsed(str(error))
    return fields


# ============================================================================
# Verdict
# ============================================================================
def judge_endpoints(fields):
    problems = []
    if fields["untimed"] or fields["timed"] != fields["endpoints"]:
        problems.append(f"{fields['untimed']} untimed endpoints")
    if fields["unconstrained"]:
        problems.append(f"{fields['unconstrained']} unconstrained endpoints")
    if fields["unclocked"]:
        problems.append(f"{fields['unclocked']} unclocked register pins")
    if fields["endpoints"] <= 0:
        problems.append("no endpoint")
    return problems


def judge(fields, development):
    if fields["status"] == "error":
        return [f"session error, {fields['message']}"]
    if fields["status"] != "done":
        return [f"status {fields['status']}"]

    problems = []
    if fields["parasitics"] != "spef" and not development:
        problems.append("no parasitics read")
    problems += judge_endpoints(fields)
    if fields["scope"] != "flat":
        return problems

    for check in ("setup", "hold"):
        slack = fields[f"{check}_wns_ps"]
        count = fields[f"{check}_violators"]
        if not math.isfinite(slack) or abs(slack) > NO_PATH_PS:
            problems.append(f"{check} WNS {slack} ps, no timed path")
        elif slack < 0:
            problems.append(f"{check} WNS {slack:.1f} ps, {count} endpoints")

    if fields["mode"] == "func":
        for clock, limit in INSERTION_LIMITS_PS.items():
            figures = fields[f"{clock}_ps"]
            if figures is None:
                problems.append(f"{clock} insertion not reported")
            elif figures[1] > limit:
                problems.append(f"{clock} insertion {figures[1]:.1f} ps over {limit:.0f} ps")
        figures = fields[f"{SKEW_CLOCK}_ps"]
        if figures is not None and figures[2] > SKEW_LIMIT_PS:
            problems.append(f"{SKEW_CLOCK} skew {figures[2]:.1f} ps over {SKEW_LIMIT_PS:.0f} ps")
    elif fields["scan_clk_ps"] is None:
        problems.append("scan_clk insertion not reported")
    return problems


def load(directory, sessions, development):
    results = {}
    failures = []
    for scope, mode, corner in sessions:
        text = read_session(directory, scope, mode, corner)
        fields = None
        if text is None:
            problems = ["session missing"]
        else:
            try:
                fields = parse(text, scope, mode, corner)
                problems = judge(fields, development)
            except Unparsed as error:
                fields = None
                problems = [f"unparsed, {error}"]
            if fields and fields["status"] == "done" and \
                    not report_complete(directory, scope, mode, corner):
                problems.append("report incomplete")
        label = f"{mode} {corner}" if scope == "flat" else f"{scope} {mode}"
        failures += [f"FAIL {label}: {problem}" for problem in problems]
        results[(scope, mode, corner)] = (fields, problems)
    return results, failures


# ============================================================================
# Endpoint count against the levels
# ============================================================================
# Flat timing drops the lanes' output ports and the top's lane view pins,
# which are endpoints only at their own level, and adds nothing else.
def reconcile(flat, levels):
    lines = []
    failures = []
    for mode in MODES:
        lane = done(levels.get(("lane", mode, LEVEL_CORNER)))
        top = done(levels.get(("top", mode, LEVEL_CORNER)))
        counts = {corner: done(flat.get(("flat", mode, corner))) for corner in CORNERS}
        if lane is None or top is None:
            lines.append(f"{mode}: endpoint count not compared, a level session is missing")
            failures.append(f"FAIL {mode}: endpoint count not compared with the levels")
            continue
        lane_share = LANE_COUNT * (lane["endpoints"] - lane["output_ports"])
        top_share = top["endpoints"] - top["view_pins"]
        expected = lane_share + top_share
        lines.append(f"{mode}: levels give {LANE_COUNT} x ({lane['endpoints']:,} lane endpoints "
                     f"- {lane['output_ports']} lane outputs) + ({top['endpoints']:,} top "
                     f"endpoints - {top['view_pins']:,} lane view pins) = {lane_share:,} + "
                     f"{top_share:,} = {expected:,}")
        for corner, fields in counts.items():
            if fields is None:
                continue
            difference = fields["endpoints"] - expected
            lines.append(f"  flat {corner}: {fields['endpoints']:,} endpoints, "
                         f"difference {difference:+d}")
            if difference:
                failures.append(f"FAIL {mode} {corner}: flat endpoints {fields['endpoints']:,} "
                                f"against {expected:,} from the levels")
    return lines, failures


def done(result):
    if result is None:
        return None
    fields, _ = result
    if fields is None or fields.get("status") != "done":
        return None
    return fields


# ============================================================================
# Planted faults
# ============================================================================
BASELINE = {
    ("lane", "func"):  (5300, 115, 0),
    ("lane", "shift"): (5363, 115, 0),
    ("top", "func"):   (20000, 140, 2900),
    ("top", "shift"):  (20100, 140, 3000),
}


def baseline_line(scope, mode, corner):
    if scope == "flat":
        lane = BASELINE[("lane", mode)]
        top = BASELINE[("top", mode)]
        endpoints = LANE_COUNT * (lane[0] - lane[1]) + top[0] - top[2]
        outputs, view_pins = top[1], 0
    else:
        endpoints, outputs, view_pins = BASELINE[(scope, mode)]
    constants = "ports" if mode == "func" else "pins"
    clocks = {clock: "-" for clock in CLOCKS}
    if scope == "flat" and mode == "func":
        clocks.update(clk_core="450.0/520.0/70.0", clk_half="470.0/540.0/60.0",
                      clk_adc="200.0/300.0/40.0")
    elif scope == "flat":
        clocks["scan_clk"] = "480.0/600.0/120.0"
    insertion_fields = " ".join(f"{clock}_ps={value}" for clock, value in clocks.items())
    return (f"scope={scope} mode={mode} corner={corner} status=done parasitics=spef "
            f"constants={constants} setup_wns_ps=10.0 hold_wns_ps=5.0 setup_tns_ps=0.0 "
            f"hold_tns_ps=0.0 setup_violators=0 hold_violators=0 endpoints={endpoints} "
            f"timed={endpoints} untimed=0 hold_endpoints={endpoints} output_ports={outputs} "
            f"view_pins={view_pins} unconstrained=0 unclocked=0 {insertion_fields} seconds=1\n")


# A passing set of session files, with one fault planted unless clean.
def plant(directory, fault):
    os.makedirs(directory, exist_ok=True)
    for scope, mode, corner in SESSIONS + LEVELS:
        name = session_name(scope, mode, corner)
        with open(os.path.join(directory, name + ".summary"), "w") as handle:
            handle.write(baseline_line(scope, mode, corner))
        with open(os.path.join(directory, name + ".rpt"), "w") as handle:
            handle.write(f"Checker input written by flat_summary.py --plant\n{REPORT_END}\n")
    if fault == "clean":
        print("planted fault: clean, expecting a pass")
        return

    scope, mode, corner, expected = FAULTS[fault]
    name = session_name(scope, mode, corner)
    path = os.path.join(directory, name + ".summary")
    text = baseline_line(scope, mode, corner)
    if fault == "missing":
        os.remove(path)
    elif fault == "incomplete":
        with open(os.path.join(directory, name + ".rpt"), "w") as handle:
            handle.write("Checker input written by flat_summary.py --plant\n")
    else:
        if fault == "crashed":
            text = (f"scope={scope} mode={mode} corner={corner} status=error seconds=1 "
                    f"message=injected crash\n")
        elif fault == "garbled":
            text = text[:len(text) // 2] + "\n"
        elif fault == "negative_setup":
            text = re.sub(r"setup_wns_ps=\S+", "setup_wns_ps=-12.5", text)
            text = re.sub(r"setup_violators=\S+", "setup_violators=3", text)
        elif fault == "negative_hold":
            text = re.sub(r"hold_wns_ps=\S+", "hold_wns_ps=-3.5", text)
            text = re.sub(r"hold_violators=\S+", "hold_violators=1", text)
        elif fault == "skew":
            text = re.sub(r"clk_core_ps=\S+", "clk_core_ps=400.0/550.0/150.0", text)
        elif fault in ("untimed", "level_untimed"):
            count = 5 if fault == "untimed" else 3
            endpoints = int(re.search(r"endpoints=(\d+)", text).group(1))
            text = re.sub(r" timed=\S+", f" timed={endpoints - count}", text)
            text = re.sub(r"untimed=\S+", f"untimed={count}", text)
        elif fault == "insertion":
            text = re.sub(r"clk_adc_ps=\S+", "clk_adc_ps=250.0/362.5/40.0", text)
        elif fault == "count":
            endpoints = int(re.search(r"endpoints=(\d+)", text).group(1)) - 12
            for key in ("endpoints", "timed", "hold_endpoints"):
                text = re.sub(rf" {key}=\S+", f" {key}={endpoints}", text)
        with open(path, "w") as handle:
            handle.write(text)
    label = f"{mode} {corner}" if scope == "flat" else f"{scope} {mode}"
    print(f"planted fault: {fault}, expecting: {label}: {expected}")


# ============================================================================
# Tables
# ============================================================================
def cell(fields, key, form):
    if fields is None or fields.get("status") != "done":
        return "-"
    return format(fields[key], form)


def clock_cell(fields, clock):
    if fields is None or fields.get("status") != "done" or fields[f"{clock}_ps"] is None:
        return "-"
    low, high, skew = fields[f"{clock}_ps"]
    return f"{low:.0f}-{high:.0f}/{skew:.1f}"


def print_table(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if index > 1 else str(value).ljust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default="build/flat")
    parser.add_argument("--development", action="store_true",
                        help="accept sessions run without parasitics")
    parser.add_argument("--plant", choices=sorted(FAULTS) + ["clean"],
                        help="write a passing set of session files with this fault into --into")
    parser.add_argument("--into")
    arguments = parser.parse_args()

    if arguments.plant:
        if not arguments.into:
            parser.error("--plant needs --into")
        plant(arguments.into, arguments.plant)
        return 0

    flat, failures = load(arguments.dir, SESSIONS, arguments.development)
    levels, level_failures = load(arguments.dir, LEVELS, arguments.development)
    failures += level_failures

    rows = []
    for (scope, mode, corner), (fields, problems) in flat.items():
        rows.append((mode, corner,
                     fields.get("constants", "-") if fields else "-",
                     cell(fields, "setup_wns_ps", ".1f"),
                     cell(fields, "hold_wns_ps", ".1f"),
                     cell(fields, "setup_tns_ps", ".1f"),
                     cell(fields, "setup_violators", "d") + "/" + cell(fields, "hold_violators", "d"),
                     cell(fields, "endpoints", ",d"),
                     cell(fields, "untimed", "d"),
                     cell(fields, "seconds", ".0f"),
                     "FAIL" if problems else "PASS"))
    print("Flat sessions")
    print_table(("mode", "corner", "constants", "setup_wns_ps", "hold_wns_ps", "setup_tns_ps",
                 "violators", "endpoints", "untimed", "seconds", "result"), rows)
    print("violators are setup/hold endpoints, constants the place of the mode's constants.")

    rows = []
    for (scope, mode, corner), (fields, problems) in flat.items():
        rows.append((mode, corner) + tuple(clock_cell(fields, clock) for clock in CLOCKS))
    print("\nClock insertion from the top's ports, in ps")
    print_table(("mode", "corner") + CLOCKS, rows)
    limits = ", ".join(f"{clock} {limit:.0f}" for clock, limit in INSERTION_LIMITS_PS.items())
    print(f"min-max/skew over the register sinks of both levels. Limits in func: {limits}, "
          f"{SKEW_CLOCK} skew {SKEW_LIMIT_PS:.0f}. clk_adc skew is the worst lane's, "
          f"scan_clk is not judged.")

    rows = []
    for (scope, mode, corner), (fields, problems) in levels.items():
        rows.append((scope, mode, corner,
                     fields.get("constants", "-") if fields else "-",
                     cell(fields, "setup_wns_ps", ".1f"),
                     cell(fields, "hold_wns_ps", ".1f"),
                     cell(fields, "endpoints", ",d"),
                     cell(fields, "untimed", "d"),
                     cell(fields, "output_ports", "d"),
                     cell(fields, "view_pins", ",d"),
                     "FAIL" if problems else "PASS"))
    print("\nEach level alone")
    print_table(("level", "mode", "corner", "constants", "setup_wns_ps", "hold_wns_ps",
                 "endpoints", "untimed", "outputs", "view_pins", "result"), rows)
    print("Only the endpoints are judged here, since each level's slack is judged at its own sign-off.")

    lines, count_failures = reconcile(flat, levels)
    failures += count_failures
    print("\nEndpoint count")
    for line in lines:
        print(line)

    print()
    for line in failures:
        print(line)
    if arguments.development:
        print("development run, sessions without parasitics accepted")
    if failures:
        print(f"flat timing: FAIL, {len(failures)} problems")
        return 1
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
