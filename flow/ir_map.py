import argparse
import collections
import csv
import os

import numpy
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot
from matplotlib.lines import Line2D
from matplotlib.patches import Rectangle

import unit_map
from unit_map import InputError

SUPPLY = 0.7
RAILS = {"VDD": SUPPLY, "VSS": 0.0}
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_COLUMNS = ["instance", "total_w"]
BIN = 1.0                                   # um
ROTATOR_COLOUR = "#08306b"
COEFFICIENT_COLOUR = "#00a651"


# INPUTS

def open_table(path, columns, delimiter):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    reader = csv.reader(handle, delimiter=delimiter)
    header = next(reader, None)
    if not header:
        raise InputError(f"{path}: empty file")
    missing = [column for column in columns if column not in header]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    return reader, header, [header.index(column) for column in columns]


def read_voltages(path, rail, instances):
    """Drop in % of the supply at each instance's node. Every instance of the database must have
    exactly one row, so that a cut or foreign file cannot pass."""
    reader, header, index = open_table(path, VOLTAGE_COLUMNS, ",")
    drops = {}
    for number, row in enumerate(reader, 2):
        if len(row) != len(header):
            raise InputError(f"{path} line {number}: {len(row)} fields where the header has {len(header)}")
        name, terminal = unit_map.plain(row[index[0]]), row[index[1]]
        try:
            x, y, volts = (float(row[column]) for column in index[3:])
        except ValueError:
            raise InputError(f"{path} line {number}: cannot parse '{','.join(row)[:80]}'")
        if terminal != rail:
            raise InputError(f"{path} line {number}: terminal {terminal}, expected {rail}")
        if name not in instances:
            raise InputError(f"{path} line {number}: instance {name} is not in the database")
        if name in drops:
            raise InputError(f"{path} line {number}: second row for {name}")
        drops[name] = (x, y, 100 * abs(volts - RAILS[rail]) / SUPPLY)
    if len(drops) != len(instances):
        raise InputError(f"{path}: rows for {len(drops)} of the database's {len(instances)} instances")
    return drops


def read_power(path, instances):
    reader, header, index = open_table(path, POWER_COLUMNS, "\t")
    watts = {}
    for number, row in enumerate(reader, 2):
        if len(row) != len(header):
            raise InputError(f"{path} line {number}: {len(row)} fields where the header has {len(header)}")
        name = unit_map.plain(row[index[0]])
        if name not in instances:
            raise InputError(f"{path} line {number}: instance {name} is not in the database")
        try:
            watts[name] = float(row[index[1]])
        except ValueError:
            raise InputError(f"{path} line {number}: cannot parse '{' '.join(row)[:80]}'")
    if len(watts) != len(instances):
        raise InputError(f"{path}: rows for {len(watts)} of the database's {len(instances)} instances")
    return watts


# FIGURES

def place_of(name, cells, macros):
    if name in macros:
        return f"macro {unit_map.macro_label(name)}"
    if name in cells:
        return cells[name]["unit"]
    return "fill or tap cell"


def summarize(run, drops, watts, cells, macros):
    lines = [f"IR drop of run {run}, static, in % of {SUPPLY} V", ""]
    for rail, drop in drops.items():
        worst = max(drop, key=lambda name: drop[name][2])
        x, y, percent = drop[worst]
        lines.append(f"worst {rail}: {percent:.3f}% ({percent * SUPPLY * 10:.2f} mV) at ({x:.2f}, {y:.2f}) um, "
                     f"{worst}, {place_of(worst, cells, macros)}")
        worst_cell = max(cells, key=lambda name: drop[name][2])
        x, y, percent = drop[worst_cell]
        lines.append(f"worst {rail} standard cell: {percent:.3f}% at ({x:.2f}, {y:.2f}) um, {worst_cell}, "
                     f"{cells[worst_cell]['unit']}")
    total = 1000 * sum(watts.values())
    lines += [f"power from power/instances.tsv: {total:.2f} mW; the IR run adds the configuration's macro_mw to each "
              "macro on top of it", ""]

    groups = collections.defaultdict(list)
    for name, cell in cells.items():
        groups[cell["unit"]].append(name)
        if cell["role"]:
            groups[f"{cell['role']} registers"].append(name)
    for name in macros:
        groups[f"macro {unit_map.macro_label(name)}"].append(name)
    order = (unit_map.unit_names(cells) + sorted(unit for unit in groups if unit.startswith("macro "))
             + ["rotator registers", "coefficient registers", "unassigned"])
    header = f"{'unit':24} {'cells':>6} {'power mW':>9} {'VDD mean %':>11} {'VDD max %':>10} {'VSS mean %':>11} {'VSS max %':>10}"
    lines += [header, "-" * len(header)]
    for unit in order:
        if unit not in groups:
            continue
        names = groups[unit]
        power = 1000 * sum(watts[name] for name in names)
        figures = []
        for rail in drops:
            values = numpy.array([drops[rail][name][2] for name in names])
            figures += [f"{values.mean():11.3f}", f"{values.max():10.3f}"]
        lines.append(f"{unit:24} {len(names):6d} {power:9.3f} {' '.join(figures)}")
    return "\n".join(lines) + "\n"


def drop_grid(drop, die):
    columns = int(numpy.ceil((die[2] - die[0]) / BIN))
    rows = int(numpy.ceil((die[3] - die[1]) / BIN))
    grid = numpy.full((rows, columns), numpy.nan)
    for x, y, percent in drop.values():
        column = min(int((x - die[0]) / BIN), columns - 1)
        row = min(int((y - die[1]) / BIN), rows - 1)
        if not percent <= grid[row, column]:
            grid[row, column] = percent
    return grid


def draw(run, drops, cells, macros, die, path, marked=None):
    scale = max(percent for drop in drops.values() for _, _, percent in drop.values())
    figure, axes_pair = pyplot.subplots(2, 1, figsize=(14, 8.4), dpi=100, layout="constrained")
    palette = matplotlib.colormaps["YlOrRd"].copy()
    palette.set_bad("white")
    rotators = numpy.array([centre(cell["box"]) for cell in cells.values() if cell["role"] == "rotator"])
    coefficients = numpy.array([centre(cell["box"]) for cell in cells.values() if cell["role"] == "coefficient"])

    legend = [Line2D([], [], marker="o", markersize=4, linestyle="none", color=ROTATOR_COLOUR, label="rotator registers"),
              Line2D([], [], marker="o", markersize=4, linestyle="none", color=COEFFICIENT_COLOUR,
                     label="coefficient registers"),
              Line2D([], [], marker="*", markersize=10, linestyle="none", color="black", markerfacecolor="white",
                     label="worst node")]
    if marked is not None:
        legend.append(Line2D([], [], marker="o", markersize=4, linestyle="none", color="black",
                             label=f"{len(marked)} cells of the ECO"))
    for axes, (rail, drop) in zip(axes_pair, drops.items()):
        image = axes.imshow(drop_grid(drop, die), origin="lower", extent=(die[0], die[2], die[1], die[3]),
                            cmap=palette, vmin=0, vmax=scale, interpolation="nearest")
        unit_map.draw_outlines(axes, cells, die)
        axes.scatter(rotators[:, 0], rotators[:, 1], s=3, color=ROTATOR_COLOUR, linewidths=0)
        axes.scatter(coefficients[:, 0], coefficients[:, 1], s=3, color=COEFFICIENT_COLOUR, linewidths=0)
        if marked is not None:
            axes.scatter(marked[:, 0], marked[:, 1], s=4, color="black", linewidths=0, zorder=4)

        # A macro draws its current at one node, so its box takes the colour of that node.
        for name, box in macros.items():
            x, y, percent = drop[name]
            axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], facecolor=palette(percent / scale),
                                     edgecolor="black", linewidth=1))
            axes.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, f"{unit_map.macro_label(name)} {percent:.2f}%",
                      fontsize=8, ha="center", va="center", rotation=90 if box[3] - box[1] > 20 else 0,
                      bbox=dict(boxstyle="square,pad=0.1", facecolor="white", edgecolor="none", alpha=0.8))
        unit_map.draw_labels(axes, cells, die, 8)

        worst = max(drop, key=lambda name: drop[name][2])
        x, y, percent = drop[worst]
        axes.plot(x, y, marker="*", markersize=12, color="black", markerfacecolor="white", zorder=5)
        axes.set_xlim(die[0], die[2])
        axes.set_ylim(die[1], die[3])
        axes.set_aspect("equal")
        axes.set_title(f"{rail} static drop, {run}: worst {percent:.2f}% ({percent * SUPPLY * 10:.1f} mV) "
                       f"at {place_of(worst, cells, macros)}", fontsize=11)
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")
        axes.legend(handles=legend, loc="upper left", fontsize=8, framealpha=0.9)

    bar = figure.colorbar(image, ax=axes_pair, shrink=0.8, pad=0.01)
    bar.set_label(f"drop (% of {SUPPLY} V)")
    figure.savefig(path, pil_kwargs={"optimize": True},
                   metadata={"Description": f"Generated by flow/ir_map.py (make ir-map) of {run}"})


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of a sign-off run, with the units marked.")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--units", required=True, help="dump of flow/unit_dump.tcl")
    parser.add_argument("--design", required=True, help="level name, printed on the picture")
    parser.add_argument("--run", required=True, help="name of the run, printed on the map")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--marked", help="cells to mark, one name a line")
    arguments = parser.parse_args()

    try:
        die, cells, macros, physical = unit_map.read_units(arguments.units)
        instances = set(cells) | set(macros) | physical
        drops = {rail: read_voltages(os.path.join(arguments.signoff, "ir", f"{rail}.voltage.csv"), rail, instances)
                 for rail in RAILS}
        watts = read_power(os.path.join(arguments.signoff, "power", "instances.tsv"), instances)
        marked = unit_map.read_marked(arguments.marked, cells) if arguments.marked else None
    except InputError as error:
        unit_map.fail(error)

    summary = summarize(arguments.run, drops, watts, cells, macros)
    with open(arguments.summary, "w") as handle:
        handle.write(summary)
    print(summary, end="")
    draw(f"{arguments.design}, run {arguments.run}", drops, cells, macros, die, arguments.png, marked)


if __name__ == "__main__":
    main()
