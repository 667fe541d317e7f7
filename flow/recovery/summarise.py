#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re
import sys

CLASSES = ["scan", "slice", "spine", "input", "macro"]
CLASS_NAMES = {
    "scan": "scan links",
    "slice": "flop to flop in a slice",
    "spine": "spine",
    "input": "input ports",
    "macro": "macro pins",
}
STAGES = ["4_cts", "5_global"]
CORNERS = ["ss", "ff"]
KINDS = ["clock", "register", "logic", "hold", "macro"]
KIND_NAMES = {
    "clock": "clock network",
    "register": "registers",
    "logic": "combinational logic",
    "hold": "hold buffers",
    "macro": "macros",
}
SETUP_CLASSES = ["input", "output", "macro", "slice", "spine"]
SETUP_CLASS_NAMES = {
    "input": "input ports",
    "output": "output ports",
    "macro": "macro pins",
    "slice": "flop to flop in a slice",
    "spine": "spine",
}
SLICE = re.compile(r"^u_utx\.g_slice\[(\d+)\]\.")
UNIT = re.compile(r"^u_utx\.u_([A-Za-z0-9_]+?)\.")


def fail(message):
    sys.exit(f"summarise: {message}")


def read_rows(path, columns):
    if not path.is_file():
        fail(f"cannot read {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path}:{number}: {len(fields)} fields, expected {columns}")
        rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(endpoint, end_cell, start, start_cell):
    if end_cell.startswith("SDF") and endpoint.endswith("/SI"):
        return "scan"
    if end_cell == "port" and endpoint.startswith("scan_out["):
        return "scan"
    if start_cell == "port":
        return "input"
    if end_cell.startswith("fakeram") or start_cell.startswith("fakeram"):
        return "macro"
    return slice_or_spine(endpoint, start)


def slice_or_spine(endpoint, start):
    end_slice = SLICE.match(endpoint)
    start_slice = SLICE.match(start)
    if end_slice and start_slice and end_slice.group(1) == start_slice.group(1):
        return "slice"
    return "spine"


# Same order as path_class of the flow's power recovery
def classify_setup(endpoint, end_cell, start, start_cell):
    if start_cell == "port":
        return "input"
    if end_cell == "port":
        return "output"
    if end_cell.startswith("fakeram") or start_cell.startswith("fakeram"):
        return "macro"
    return slice_or_spine(endpoint, start)


# Worst path per endpoint, keyed by corner and endpoint pin
def read_endpoints(path, classifier=classify):
    found = {}
    for corner, slack, endpoint, end_cell, start, start_cell in read_rows(path, 6):
        key = (corner.lower(), endpoint)
        value = (float(slack), classifier(endpoint, end_cell, start, start_cell))
        if key not in found or value[0] < found[key][0]:
            found[key] = value
    return found


# Least slack over every slack line of a sign-off timing report, in ps
def report_worst(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    slacks = [float(value) * 1000.0 for value in re.findall(r"^\s+(-?\d+\.\d+)\s+slack \(", path.read_text(), re.M)]
    if not slacks:
        fail(f"no slack line in {path}")
    return min(slacks)


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# Functional endpoints from the functional runs, scan links from the shift runs
def hold_signoff(work, folder, output):
    signoff = {}
    checks = []
    for corner in CORNERS:
        for mode in ["func", "shift"]:
            name = f"{corner.upper()}_{mode}"
            found = read_endpoints(work / f"hold_signoff_{name}.tsv")
            mine = min(slack for slack, _ in found.values())
            theirs = report_worst(folder / "timing" / mode / corner.upper() / "hold.rpt")
            checks.append([corner.upper(), mode, number(mine, 2), number(theirs, 1),
                           "yes" if abs(mine - theirs) < 0.06 else "no"])
            for (_, endpoint), (slack, kind) in found.items():
                if (kind == "scan") == (mode == "shift"):
                    signoff[(corner, endpoint)] = (slack, kind)
    output.append("Worst hold slack against sign-off's reports (ps)\n\n")
    output.append(table(["corner", "mode", "measured", "hold.rpt", "equal"], checks))
    if any(row[-1] == "no" for row in checks):
        print("".join(output))
        fail("measured worst hold slack differs from sign-off's report")
    return signoff


def hold_gaps(work, stages, signoff, limit, output):
    stage_slack = {}
    unmatched = collections.Counter()
    for stage in stages:
        stage_slack[stage] = read_endpoints(work / f"hold_{stage}.tsv")
        rows = []
        for corner in CORNERS:
            gaps = collections.defaultdict(list)
            close = collections.defaultdict(lambda: [0, 0, 0])
            for (key_corner, endpoint), (slack, _) in stage_slack[stage].items():
                if key_corner != corner:
                    continue
                if (corner, endpoint) not in signoff:
                    if slack < limit:
                        unmatched[(stage, corner)] += 1
                    continue
                final, kind = signoff[(corner, endpoint)]
                if slack >= limit and final >= limit:
                    continue
                gaps[kind].append(final - slack)
                for index, bound in enumerate([0.0, 5.0, 10.0]):
                    close[kind][index] += final < bound
            for (key_corner, endpoint), (final, kind) in signoff.items():
                if key_corner == corner and final < limit and (corner, endpoint) not in stage_slack[stage]:
                    unmatched[(stage, corner)] += 1
            for kind in CLASSES:
                values = gaps[kind]
                if not values:
                    rows.append([corner.upper(), CLASS_NAMES[kind], 0, "", "", "", "", 0, 0, 0])
                    continue
                rows.append([corner.upper(), CLASS_NAMES[kind], len(values), number(sum(values) / len(values)),
                             number(min(values)), number(percentile(values, 0.05)), number(max(values)), *close[kind]])
        output.append(f"\nGap of sign-off hold slack less {stage} slack (ps), endpoints below {limit:g} ps at either\n\n")
        output.append(table(["corner", "class", "endpoints", "mean", "min", "5th pct", "max",
                             "final < 0", "< 5", "< 10"], rows))
    for (stage, corner), count in sorted(unmatched.items()):
        output.append(f"\n{count} endpoints below {limit:g} ps at {stage} or sign-off, {corner.upper()}, have no slack at the other\n")
    return stage_slack


# Setup figure of a stage, as the flow wrote it
def report_figure(path, key):
    if not path.is_file():
        fail(f"cannot read {path}")
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == key:
            return float(fields[1])
    fail(f"no {key} in {path}")


def setup(arguments):
    work = arguments.work
    output = []

    # WORST SLACK
    signoff = read_endpoints(work / "setup_signoff_SS_func.tsv", classify_setup)
    mine = min(slack for slack, _ in signoff.values())
    # Before sign-off the flow's own extraction of the routed database stands in for sign-off's,
    # and is held to the ECO stage's figure on it. That figure comes from a session with both
    # corners loaded, which read 0.12 ps apart from one corner alone, so it is held to 0.5 ps.
    if arguments.extracted:
        theirs = report_figure(arguments.extracted, "setup_wns_ss_ps")
        source = arguments.extracted.name
        tolerance = 0.5
    else:
        theirs = report_worst(arguments.signoff / "timing" / "func" / "SS" / "setup.rpt")
        source = "timing/func/SS/setup.rpt"
        tolerance = 0.06
    checks = [["sign-off", number(mine, 2), source, number(theirs, 1),
               "yes" if abs(mine - theirs) < tolerance else "no"]]
    stage_slack = {}
    for stage in arguments.stages:
        stage_slack[stage] = read_endpoints(work / f"setup_{stage}.tsv", classify_setup)
        mine = min(slack for slack, _ in stage_slack[stage].values())
        theirs = report_figure(arguments.reports / f"{stage}.txt", "setup_wns_ss_ps")
        checks.append([stage, number(mine, 2), f"reports/{stage}.txt", number(theirs, 1),
                       "yes" if abs(mine - theirs) < 0.06 else "no"])
    output.append("Worst setup slack at SS against sign-off's and the flow's reports (ps)\n\n")
    output.append(table(["database", "measured", "report", "reported", "equal"], checks))
    if checks[0][-1] == "no":
        print("".join(output))
        fail("measured worst setup slack differs from sign-off's report")

    # A stage that read its constraints before its clock tree was final chose other reference pins
    # for the port budgets than a session on its database, so its port paths are read with another
    # budget. That stage is reported and not stopped on.
    for row in checks[1:]:
        if row[-1] == "no":
            output.append(f"\n{row[0]}: the stage's own figure differs, its port budgets count from other reference pins\n")

    # GAP PER CLASS
    # An endpoint counts with the class of its worst path at the stage, because that is the class
    # whose floor the stage's recovery applies to it.
    limit = arguments.limit
    for stage in arguments.stages:
        gaps = collections.defaultdict(list)
        unmatched = 0
        changed = 0
        for key, (slack, kind) in stage_slack[stage].items():
            if key not in signoff:
                unmatched += slack < limit
                continue
            final, final_kind = signoff[key]
            if slack >= limit and final >= limit:
                continue
            gaps[kind].append(final - slack)
            changed += kind != final_kind
        for key, (final, _) in signoff.items():
            if final < limit and key not in stage_slack[stage]:
                unmatched += 1
        rows = []
        for kind in SETUP_CLASSES:
            values = gaps[kind]
            if not values:
                rows.append([SETUP_CLASS_NAMES[kind], 0, "", "", "", "", ""])
                continue
            rows.append([SETUP_CLASS_NAMES[kind], len(values), number(sum(values) / len(values)), number(min(values)),
                         number(percentile(values, 0.01)), number(percentile(values, 0.05)), number(max(values))])
        output.append(f"\nGap of sign-off setup slack less {stage} slack at SS (ps), endpoints below {limit:g} ps at either\n\n")
        output.append(table(["class", "endpoints", "mean", "min", "1st pct", "5th pct", "max"], rows))
        output.append(f"\n{unmatched} endpoints below {limit:g} ps at {stage} or sign-off have no slack at the other, "
                      f"and {changed} have a worst path of another class at sign-off\n")
    print("".join(output), end="")


def hold(arguments):
    output = []
    signoff = hold_signoff(arguments.work, arguments.signoff, output)
    hold_gaps(arguments.work, arguments.stages, signoff, arguments.limit, output)
    print("".join(output), end="")


def baseline(arguments):
    work = arguments.work
    output = []
    signoff = hold_signoff(work, arguments.signoff, output)
    stage_slack = hold_gaps(work, STAGES, signoff, arguments.limit, output)

    # HOLD BUFFERS
    placed = collections.defaultdict(dict)
    for stage, name, cell, area in read_rows(work / "buffers.tsv", 4):
        placed[stage][name] = (cell, float(area))
    for stage in ["4_cts", "5_global", "6_final"]:
        if not placed[stage]:
            fail(f"no hold buffers in {stage}")
    added = {
        "4_cts": set(placed["4_cts"]) - set(placed.get("3_place", {})),
        "5_global": set(placed["5_global"]) - set(placed["4_cts"]),
    }
    removed = len(set(placed["4_cts"]) - set(placed["5_global"])) + len(set(placed["5_global"]) - set(placed["6_final"]))
    by_cell = collections.defaultdict(lambda: [0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0])
    for stage in STAGES:
        serves = {}
        for name, cell, ends in read_rows(work / f"buffers_{stage}.tsv", 3):
            serves[name] = ends.split()
        for name in sorted(added[stage]):
            cell, area = placed[stage][name]
            by_cell[(stage, cell)][0] += 1
            by_cell[(stage, cell)][1] += area
            worst = None
            for endpoint in serves.get(name, []):
                for corner in CORNERS:
                    found = stage_slack[stage].get((corner, endpoint))
                    if found and (worst is None or found[0] < worst[0]):
                        worst = found
            kind = worst[1] if worst else "none"
            by_class[(stage, kind)][0] += 1
            by_class[(stage, kind)][1] += area
    output.append("\nHold buffers added by stage and cell\n\n")
    rows = [[stage, cell, count, number(area, 2)] for (stage, cell), (count, area) in sorted(by_cell.items())]
    rows.append(["both", "all", sum(v[0] for v in by_cell.values()), number(sum(v[1] for v in by_cell.values()), 2)])
    output.append(table(["stage", "cell", "buffers", "area (um2)"], rows))
    output.append("\nHold buffers added by stage and class of the worst endpoint they serve\n\n")
    rows = []
    for stage in STAGES:
        for kind in CLASSES + ["none"]:
            if (stage, kind) in by_class:
                count, area = by_class[(stage, kind)]
                rows.append([stage, CLASS_NAMES.get(kind, "no timed endpoint"), count, number(area, 2)])
    output.append(table(["stage", "class", "buffers", "area (um2)"], rows))
    output.append(f"\nHold buffers in 6_final: {len(placed['6_final'])}, removed after their stage: {removed}\n")

    # MARGINS
    # The margin only matters where the repair sets the slack, so a class's gap is read on the
    # endpoints that the 4_cts repair had to raise, at the corner where each has the least slack
    # after it. The safe margin covers the worst gap, the other the 1st percentile, each plus the
    # cushion, and the misses that the second leaves are fixed after detailed routing. A smaller
    # margin leaves alone the endpoints whose slack before repair lies between it and the old one,
    # and with them the buffers that serve nothing else.
    before = read_endpoints(work / "hold_4_cts_unrepaired.tsv")
    lowest = collections.defaultdict(lambda: (math.inf, None))
    for (_, endpoint), (slack, kind) in before.items():
        if slack < lowest[endpoint][0]:
            lowest[endpoint] = (slack, kind)
    repaired = {endpoint: kind for endpoint, (slack, kind) in lowest.items() if slack < arguments.margin}
    serves = [ends.split() for name, cell, ends in read_rows(work / "buffers_4_cts.tsv", 3) if name in added["4_cts"]]

    def gaps(stage, kind):
        found = []
        for endpoint, repaired_kind in repaired.items():
            keys = [(corner, endpoint) for corner in CORNERS if (corner, endpoint) in stage_slack[stage] and (corner, endpoint) in signoff]
            if repaired_kind == kind and keys:
                key = min(keys, key=lambda key: stage_slack[stage][key][0])
                found.append(signoff[key][0] - stage_slack[stage][key][0])
        return found

    def savings(kind, margin):
        alone = {endpoint for endpoint, found in repaired.items() if found == kind and lowest[endpoint][0] >= margin}
        saved = sum(1 for ends in serves if any(end in alone for end in ends)
                    and all(end in alone or end not in repaired for end in ends))
        return len(alone), saved

    rows = []
    for kind in CLASSES:
        found = gaps("4_cts", kind)
        later = gaps("5_global", kind)
        if not found or not later:
            rows.append([CLASS_NAMES[kind], 0] + [""] * 10)
            continue
        safe = max(0.0, math.ceil(arguments.cushion - min(found)))
        lean = max(0.0, math.ceil(arguments.cushion - percentile(found, 0.01)))
        misses = sum(1 for gap in found if gap < -lean)
        rows.append([CLASS_NAMES[kind], len(found), number(min(found)), number(percentile(found, 0.01)),
                     number(safe, 0), *savings(kind, safe), number(lean, 0), misses, *savings(kind, lean),
                     f"{max(0.0, math.ceil(arguments.cushion - min(later))):.0f} / {max(0.0, math.ceil(arguments.cushion - percentile(later, 0.01))):.0f}"])
    output.append(f"\nHold margins from the gap of the endpoints that the 4_cts repair raised (slack below {arguments.margin:g} ps "
                  f"without hold buffers), plus {arguments.cushion:g} ps\n\n")
    output.append(table(["class", "raised", "worst gap", "1st pct", "safe margin", "left alone", "buffers saved",
                         "lean margin", "misses", "left alone", "buffers saved", "5_global margins"], rows))

    # POWER BY UNIT AND KIND
    kinds = {}
    for name, kind in read_rows(work / "kinds.tsv", 2):
        kinds[name] = kind
    power = collections.defaultdict(float)
    macros = 0
    missing = 0
    rows = read_rows(arguments.power, 6)
    if rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header in {arguments.power}")
    for name, cell, _, _, _, total in rows[1:]:
        kind = kinds.get(name)
        if kind is None:
            missing += 1
            continue
        if kind == "filler":
            continue
        match = SLICE.match(name)
        unit = f"slice {match.group(1)}" if match else (UNIT.match(name).group(1) if UNIT.match(name) else "top")
        power[(unit, kind)] += float(total) * 1000.0
        if kind == "macro":
            macros += 1
            power[(unit, kind)] += arguments.macro_power
    if missing:
        fail(f"{missing} instances of {arguments.power} are not in the database")
    units = sorted({unit for unit, _ in power}, key=lambda unit: (unit.startswith("slice"), unit == "top", int(unit.split()[1]) if unit.startswith("slice") else 0, unit))
    total = sum(power.values())
    rows = []
    for unit in units:
        values = [power.get((unit, kind), 0.0) for kind in KINDS]
        rows.append([unit] + [number(value, 2) for value in values] + [number(sum(values), 2)])
    sums = [sum(power.get((unit, kind), 0.0) for unit in units) for kind in KINDS]
    rows.append(["all"] + [number(value, 2) for value in sums] + [number(total, 2)])
    rows.append(["share"] + [f"{100.0 * value / total:.1f}%" for value in sums] + ["100%"])
    output.append(f"\nPower at TT by unit and kind (mW), {macros} macros at {arguments.macro_power:g} mW each on top of their Liberty figure\n\n")
    output.append(table(["unit"] + [KIND_NAMES[kind] for kind in KINDS] + ["total"], rows))
    print("".join(output), end="")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, limit in [("baseline", 60.0), ("hold", 60.0), ("setup", 100.0)]:
        command = commands.add_parser(name)
        command.add_argument("--work", required=True, type=pathlib.Path)
        command.add_argument("--signoff", required=True, type=pathlib.Path)
        command.add_argument("--limit", type=float, default=limit)
        if name != "baseline":
            command.add_argument("--stages", required=True, nargs="+")
    commands.choices["setup"].add_argument("--reports", required=True, type=pathlib.Path)
    commands.choices["setup"].add_argument("--extracted", type=pathlib.Path)
    commands.choices["baseline"].add_argument("--power", required=True, type=pathlib.Path)
    commands.choices["baseline"].add_argument("--cushion", type=float, default=3.0)
    commands.choices["baseline"].add_argument("--margin", type=float, default=22.0)
    commands.choices["baseline"].add_argument("--macro-power", type=float, default=2.0)
    arguments = parser.parse_args()
    {"baseline": baseline, "hold": hold, "setup": setup}[arguments.command](arguments)


if __name__ == "__main__":
    main()
