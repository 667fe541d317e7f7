import collections
import re
import sys

import numpy

SLICE = re.compile(r"g_slice\\?\[(\d+)\\?\]")
FANOUT_LIMIT = 24

# COLOURS
SPINE_COLOUR = "#4d4d4d"
SLICE_COLOURS = {f"slice {index}": colour for index, colour in
                 enumerate(["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#17becf", "#8c564b", "#e377c2"])}
MACRO_COLOUR = "#d9d9d9"
UNKNOWN_COLOUR = "#bdbdbd"


# NAMES

class InputError(Exception):
    pass


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def unit_colour(unit):
    if unit == "spine":
        return SPINE_COLOUR
    return SLICE_COLOURS.get(unit, UNKNOWN_COLOUR)


def macro_label(name):
    parts = name.split(".")
    return parts[-2] if len(parts) >= 2 else name


def named_unit(name):
    """Unit of a cell that kept its hierarchical or register name, or None."""
    match = SLICE.search(name)
    if match:
        return f"slice {match.group(1)}"
    if name.startswith("u_") or "$_" in name:
        return "spine"
    return None


def role(name):
    if "u_rotator_" in name or ".products" in name:
        return "rotator"
    if ".taps" in name or name.startswith("shadow_coef"):
        return "coefficient"
    return None


# INPUT

def plain(name):
    return name.replace("\\", "")


def read_units(path):
    """Die, standard cells, macros and physical cells from the dump of flow/unit_dump.tcl, by
    instance name without escapes, as the power report writes them."""
    die = None
    cells = {}
    macros = {}
    physical = set()
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    lines = text.splitlines()
    if not lines:
        raise InputError(f"{path}: empty file")

    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        expected = {"die": 6, "macro": 6, "physical": 6, "cell": 7}.get(kind)
        if expected is None or len(fields) != expected:
            raise InputError(f"{path} line {number}: cannot parse '{line[:80]}'")
        try:
            box = tuple(float(value) for value in fields[2:6])
            nets = [int(net) for net in fields[6].split(",") if net] if kind == "cell" else []
        except ValueError:
            raise InputError(f"{path} line {number}: cannot parse '{line[:80]}'")
        name = plain(fields[1])
        if kind != "die" and (name in cells or name in macros or name in physical):
            raise InputError(f"{path} line {number}: second instance named {name}")
        if kind == "die":
            die = box
        elif kind == "macro":
            macros[name] = box
        elif kind == "physical":
            physical.add(name)
        else:
            cells[name] = {"box": box, "nets": nets}

    if die is None or not cells or not macros:
        raise InputError(f"{path}: no die, cell or macro rows")
    assign_units(cells)
    return die, cells, macros, physical


# UNITS

def assign_units(cells):
    """Registers and named instances carry their unit in the name. Every other cell takes the unit
    of the nearest named cell through nets of at most FANOUT_LIMIT pins, so that clock, reset and
    broadcast nets do not carry a unit across the block."""
    pins = collections.defaultdict(list)
    for name, cell in cells.items():
        for net in cell["nets"]:
            pins[net].append(name)
        cell["unit"] = named_unit(name)
        cell["role"] = role(name)

    queue = collections.deque(name for name, cell in cells.items() if cell["unit"])
    while queue:
        name = queue.popleft()
        for net in cells[name]["nets"]:
            if len(pins[net]) > FANOUT_LIMIT:
                continue
            for other in pins[net]:
                if cells[other]["unit"] is None:
                    cells[other]["unit"] = cells[name]["unit"]
                    queue.append(other)

    for cell in cells.values():
        if cell["unit"] is None:
            cell["unit"] = "unassigned"


def unit_names(cells):
    slices = sorted({cell["unit"] for cell in cells.values() if cell["unit"].startswith("slice ")},
                    key=lambda unit: int(unit.split()[1]))
    return ["spine"] + slices


def unit_grid(cells, die, step):
    """Majority unit of each bin of the die by cell area, as indices into unit_names, -1 where
    no cell lies."""
    names = unit_names(cells)
    columns = int(numpy.ceil((die[2] - die[0]) / step))
    rows = int(numpy.ceil((die[3] - die[1]) / step))
    area = numpy.zeros((len(names), rows, columns))
    for cell in cells.values():
        if cell["unit"] not in names:
            continue
        x0, y0, x1, y1 = cell["box"]
        column = min(int(((x0 + x1) / 2 - die[0]) / step), columns - 1)
        row = min(int(((y0 + y1) / 2 - die[1]) / step), rows - 1)
        area[names.index(cell["unit"]), row, column] += (x1 - x0) * (y1 - y0)

    # Smooth over the eight neighbours so that a lone cell of another unit draws no island.
    padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
    smooth = sum(padded[:, 1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                 for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    grid = numpy.argmax(smooth, axis=0)
    grid[smooth.sum(axis=0) == 0] = -1
    return names, grid


# DRAWING

def draw_outlines(axes, cells, die, step=3.0):
    names, grid = unit_grid(cells, die, step)
    rows, columns = grid.shape
    x = die[0] + (numpy.arange(columns) + 0.5) * step
    y = die[1] + (numpy.arange(rows) + 0.5) * step
    for index, unit in enumerate(names):
        mask = grid == index
        if mask.any():
            axes.contour(x, y, mask.astype(float), levels=[0.5], colors="black", linewidths=1.0)


def draw_labels(axes, cells, die, size, step=3.0, smallest=40):
    """Each unit's name in its colour on every part of its region of at least `smallest` bins, at
    the bin of the part nearest the part's centroid, since the centroid of a bent part can lie
    outside it."""
    names, grid = unit_grid(cells, die, step)
    for index, unit in enumerate(names):
        for part in regions(grid == index):
            if len(part) < smallest:
                continue
            rows, columns = numpy.array(part).T
            best = numpy.argmin((rows - rows.mean()) ** 2 + (columns - columns.mean()) ** 2)
            axes.text(die[0] + (columns[best] + 0.5) * step, die[1] + (rows[best] + 0.5) * step, unit,
                      color="white", fontsize=size, fontweight="bold", ha="center", va="center",
                      bbox=dict(boxstyle="round,pad=0.25", facecolor=unit_colour(unit), edgecolor="white"))


def regions(mask):
    """Bins of each connected part of a mask, by their four neighbours."""
    seen = numpy.zeros_like(mask, dtype=bool)
    parts = []
    for start in zip(*numpy.nonzero(mask)):
        if seen[start]:
            continue
        seen[start] = True
        part = [start]
        queue = collections.deque([start])
        while queue:
            row, column = queue.popleft()
            for neighbour in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                if (0 <= neighbour[0] < mask.shape[0] and 0 <= neighbour[1] < mask.shape[1]
                        and mask[neighbour] and not seen[neighbour]):
                    seen[neighbour] = True
                    part.append(neighbour)
                    queue.append(neighbour)
        parts.append(part)
    return parts


# MARKED CELLS

def read_marked(path, cells):
    """Centres of the cells named in the file, one name a line, each of which must be a cell."""
    try:
        names = [plain(line.strip()) for line in open(path) if line.strip()]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    missing = [name for name in names if name not in cells]
    if not names or missing:
        raise InputError(f"{path}: {len(missing)} of {len(names)} names are no cell, {missing[:3]}")
    return numpy.array([[(cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2]
                        for cell in (cells[name]["box"] for name in names)])

