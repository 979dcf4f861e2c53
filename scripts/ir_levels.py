#!/usr/bin/env python3
# ============================================================================
# ir_levels.py : tile and top drops added at every tile copy
# ============================================================================

"""Usage: ir_levels.py solve TOP_IR
          ir_levels.py check TILE_IR TOP_IR OUT [--pending FILE]

solve reads the top's decks (NET.sp), the analysis tool's voltages at the
cell pins (NET.voltage.csv), the tiles (tiles.csv) and the middles of the
tiles' supply pin shapes (tile_pins.csv). Each tile's current enters a node
of its own, tied to the middle of each of its pin shapes, as in sign-off's
analysis. solve finds the voltage of every node twice: on the deck alone,
with the top's cells, to check its reading against the tool's voltages,
and with the tiles' nodes and currents added. It writes tile_drops.csv
(the drop at each tile's node), worst.csv (each net's worst node) and
NET.crossings.csv (the drop at each node of the tiles' M6 pins under an M7
via). check adds, at every tile copy, the top's drop
interpolated from those crossings to the tile's own drop at each clock cell
and at each cell pin, writes levels.rpt, levels.csv, clock_levels.csv and,
for each copy, the drop at every cell pin (COPY.csv) and maps at virus
power (COPY.png) and at 1.25 times it (COPY_125.png). It exits 1 over a
limit, unless FILE lists that limit's misses (ibis_top_levels_clock,
ibis_top_levels_cell). Any missing file or unparsed line also exits 1.
"""

import math
import multiprocessing
import os
import pathlib
import re
import struct
import sys
import zlib

# One solver process a net and network, each on one thread
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

NETS = ("VDD", "VSS")
CLOCK_LIMIT_PCT = 1.6
TOTAL_LIMIT_PCT = 2.4
TILE_CLOCK_TARGET_PCT = 0.5
TOP_PIN_TARGET_PCT = 1.1

# The limits proper hold at 1.25 times virus power. Drop is linear in
# current, so the maps at that power scale the virus figures.
MARGIN = 1.25
MARGIN_CLOCK_LIMIT_PCT = 2.0
MARGIN_TOTAL_LIMIT_PCT = 3.0

# Solver tolerances: relative residual, and the largest difference allowed
# from the analysis tool's own voltage at any cell pin. 50 uV is about 1% of
# the top's drop at virus power; the routed top's grid agreed within 12 uV.
RESIDUAL = 1e-9
MAX_ITERATIONS = 20000
AGREEMENT_V = 50e-6

# The tool ties a cell's pin node to its pin shapes by this resistance.
PIN_OHMS = 1e-3
PARTS = ("check", "total")


class InputError(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: not a number: {text!r}") from None
    if not math.isfinite(value):
        raise InputError(f"{path}:{line_number}: not finite: {text!r}")
    return value


def read_figures(path):
    path = need(path)
    figures = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{path}:{line_number}: unparsed line: {line!r}")
        figures[words[0]] = words[1]
    return figures


def figure(figures, name, path):
    if name not in figures:
        raise InputError(f"{path}: no {name} line")
    return number(figures[name], path, 0)


def read_csv(path, header):
    """Rows of a CSV whose first line must be header, as lists of strings."""
    path = need(path)
    rows = []
    with open(path) as source:
        first = source.readline().rstrip("\n")
        if first != header:
            raise InputError(f"{path}:1: header is {first!r}, not {header!r}")
        width = header.count(",") + 1
        for line_number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != width:
                raise InputError(f"{path}:{line_number}: unparsed line: {line.rstrip()!r}")
            rows.append((line_number, fields))
    if not rows:
        raise InputError(f"{path}: no rows")
    return path, rows


# ----------------------------------------------------------------------------
# Top deck
# ----------------------------------------------------------------------------

CONTROL_CARDS = {".OPTION", ".OP", ".SAVE", ".END"}
NODE = re.compile(r"(?:ITerm)?Node_(\w+?)_(-?\d+)_(-?\d+)$")
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def parse_deck(path):
    """Conductances, injected currents and sources of one supply deck."""
    index = {}
    ends_a, ends_b, conductance = [], [], []
    pin_of = {}
    sinks, sources = [], []

    def node(name, line_number):
        if name not in index:
            if not NODE.match(name):
                raise InputError(f"{path}:{line_number}: unknown node {name!r}")
            index[name] = len(index)
        return index[name]

    with open(need(path)) as source:
        for line_number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("*") or words[0].upper() in CONTROL_CARDS:
                continue
            kind = words[0][0]
            if kind == "R" and len(words) == 4 and words[3].startswith("R="):
                ohms = number(words[3][2:], path, line_number)
                if ohms <= 0:
                    raise InputError(f"{path}:{line_number}: resistance {ohms}")
                # A cell pin hangs on one grid node; its current goes there.
                if words[2].startswith("ITermNode") and not words[1].startswith("ITermNode"):
                    pin_of[words[2]] = words[1]
                    continue
                ends_a.append(node(words[1], line_number))
                ends_b.append(node(words[2], line_number))
                conductance.append(1.0 / ohms)
            elif kind == "I" and len(words) == 5 and words[3] == "DC":
                sinks.append((words[1], words[2], number(words[4], path, line_number), line_number))
            elif kind == "V" and len(words) == 5 and words[2] == "0" and words[3] == "DC":
                sources.append((words[1], number(words[4], path, line_number), line_number))
            else:
                raise InputError(f"{path}:{line_number}: unparsed line: {line.rstrip()!r}")

    if not conductance or not sources:
        raise InputError(f"{path}: no network or no sources")
    levels = {level for _, level, _ in sources}
    if len(levels) != 1:
        raise InputError(f"{path}: sources at several voltages {sorted(levels)}")

    injected = np.zeros(len(index))
    for plus, minus, amperes, line_number in sinks:
        for name, sign in ((plus, -1.0), (minus, 1.0)):
            if name == "0":
                continue
            name = pin_of.get(name, name)
            injected[node(name, line_number)] += sign * amperes
    fixed = np.zeros(len(index), bool)
    for name, _, line_number in sources:
        fixed[node(pin_of.get(name, name), line_number)] = True
    return (index, np.array(ends_a), np.array(ends_b), np.array(conductance),
            injected, fixed, levels.pop())


def read_tiles(top_ir):
    path, rows = read_csv(top_ir / "tiles.csv", "instance,orient,x0_um,y0_um,x1_um,y1_um,power_mw")
    tiles = {}
    for line_number, fields in rows:
        if fields[1] != "R0":
            raise InputError(f"{path}:{line_number}: orientation {fields[1]} is not handled")
        values = [number(text, path, line_number) for text in fields[2:]]
        tiles[fields[0]] = {"box": tuple(values[0:4]), "power_mw": values[4]}
    return tiles


def read_pin_middles(top_ir, tiles):
    """Deck node names of the middles of each tile's pin shapes, by net."""
    path, rows = read_csv(top_ir / "tile_pins.csv", "instance,net,layer,x_dbu,y_dbu")
    middles = {net_name: {name: [] for name in tiles} for net_name in NETS}
    for line_number, fields in rows:
        if fields[1] not in middles or fields[0] not in tiles:
            raise InputError(f"{path}:{line_number}: unknown pin {fields[0]}/{fields[1]}")
        x, y = (int(number(text, path, line_number)) for text in fields[3:5])
        middles[fields[1]][fields[0]].append(f"Node_{fields[2]}_{x}_{y}")
    for net_name, by_tile in middles.items():
        for name, nodes in by_tile.items():
            if not nodes:
                raise InputError(f"{path}: no {net_name} pin of {name}")
    return middles


# A pin middle that falls between the V6 cuts under its M7 strap takes the
# nearest node of the pin's layer on the same line, within half the strap's
# width (0.544 um), where the cuts stand.
MIDDLE_REACH_DBU = 272
GRID_NODE = re.compile(r"^Node_(\w+?)_(\d+)_(\d+)$")


def middle_node(index, pin, lines):
    """The deck's node for a pin middle, or None."""
    if pin in index:
        return pin
    match = GRID_NODE.match(pin)
    if not match:
        return None
    if not lines:
        for name in index:
            found = GRID_NODE.match(name)
            if found:
                lines.setdefault((found[1], int(found[3])), []).append(int(found[2]))
    layer, x, y = match[1], int(match[2]), int(match[3])
    nearest = min(lines.get((layer, y), []), key=lambda other: abs(other - x), default=None)
    if nearest is None or abs(nearest - x) > MIDDLE_REACH_DBU:
        return None
    return f"Node_{layer}_{nearest}_{y}"


def build_network(deck_path, middles, tiles, volts, with_tiles=True):
    """The deck's network, with one more node a tile that draws the tile's
    current over a link to each of its pin middles."""
    index, ends_a, ends_b, conductance, injected, fixed, level = parse_deck(deck_path)
    tile_nodes = {}
    links_a, links_b = [], []
    lines = {}
    for name in sorted(tiles) if with_tiles else []:
        tile_nodes[name] = len(index)
        index[f"Tile_{name}"] = len(index)
        for pin in middles[name]:
            node = middle_node(index, pin, lines)
            if node is None:
                raise InputError(f"{deck_path}: no node within {MIDDLE_REACH_DBU} dbu of {pin} "
                                 f"at a pin middle of {name}")
            links_a.append(tile_nodes[name])
            links_b.append(index[node])
    size = len(index)
    ends_a = np.concatenate([ends_a, links_a]).astype(np.int64)
    ends_b = np.concatenate([ends_b, links_b]).astype(np.int64)
    conductance = np.concatenate([conductance, np.full(len(links_a), 1.0 / PIN_OHMS)])

    # A tile draws from the supply rail and feeds the ground rail.
    currents = np.zeros(size)
    currents[:len(injected)] = injected
    sign = -1.0 if level > 0 else 1.0
    for name, position in tile_nodes.items():
        currents[position] = sign * tiles[name]["power_mw"] / 1000 / volts
    fixed = np.concatenate([fixed, np.zeros(len(tile_nodes), bool)])
    return {"index": index, "ends_a": ends_a, "ends_b": ends_b, "conductance": conductance,
            "fixed": fixed, "level": level, "tile_nodes": tile_nodes, "currents": currents}


def conjugate_gradients(network, rhs, deck_path):
    """Voltage of every node as an offset from the sources' level, by
    conjugate gradients with a diagonal preconditioner."""
    ends_a, ends_b, conductance = network["ends_a"], network["ends_b"], network["conductance"]
    size = len(network["index"])
    free = ~network["fixed"]
    diagonal = np.bincount(ends_a, conductance, size) + np.bincount(ends_b, conductance, size)
    if np.any(diagonal[free] <= 0):
        raise InputError(f"{deck_path}: node without a resistor")

    def apply(vector):
        vector = np.where(free, vector, 0.0)
        result = diagonal * vector
        result -= np.bincount(ends_a, conductance * vector[ends_b], size)
        result -= np.bincount(ends_b, conductance * vector[ends_a], size)
        return np.where(free, result, 0.0)

    rhs = np.where(free, rhs, 0.0)
    inverse = np.where(free, 1.0 / diagonal, 0.0)
    offset = np.zeros(size)
    residual = rhs.copy()
    direction = inverse * residual
    product = residual @ direction
    scale = np.linalg.norm(rhs)
    for iteration in range(MAX_ITERATIONS):
        applied = apply(direction)
        step = product / (direction @ applied)
        offset += step * direction
        residual -= step * applied
        if np.linalg.norm(residual) <= RESIDUAL * scale:
            break
        preconditioned = inverse * residual
        next_product = residual @ preconditioned
        direction = preconditioned + (next_product / product) * direction
        product = next_product
    else:
        raise InputError(f"{deck_path}: no solution after {MAX_ITERATIONS} iterations")
    return offset, iteration + 1


def agreement(network, offset, top_ir, net_name, dbu):
    """Pins found and largest difference from the analysis tool's voltages,
    which hold the top's cells alone."""
    path, rows = read_csv(top_ir / f"{net_name}.voltage.csv", VOLTAGE_HEADER)
    index, level = network["index"], network["level"]
    worst = 0.0
    matched = 0
    for line_number, fields in rows:
        x = round(number(fields[3], path, line_number) * dbu)
        y = round(number(fields[4], path, line_number) * dbu)
        position = index.get(f"Node_{fields[2]}_{x}_{y}")
        if position is None:
            continue
        matched += 1
        worst = max(worst, abs(level + offset[position] - number(fields[5], path, line_number)))
    if matched < len(rows) // 2:
        raise InputError(f"{path}: only {matched} of {len(rows)} pins found in the deck")
    if worst > AGREEMENT_V:
        raise InputError(f"{top_ir / net_name}.sp: solution differs from the tool's by {worst * 1e6:.1f} uV")
    return matched, worst


def solve_part(job):
    top_ir, net_name, part, dbu, volts, tiles, middles = job
    deck = top_ir / f"{net_name}.sp"
    network = build_network(deck, middles[net_name], tiles, volts, part == "total")
    offset, iterations = conjugate_gradients(network, network["currents"], deck)
    if part == "check":
        return net_name, part, None, iterations, agreement(network, offset, top_ir, net_name, dbu)
    return net_name, part, offset, iterations, None


def crossings_over(network, drop, tiles, dbu):
    """M6 nodes under an M7 via over each copy, with their drops."""
    names = list(network["index"])
    crossings = []
    for a, b in zip(network["ends_a"].tolist(), network["ends_b"].tolist()):
        if names[a].startswith("Tile_") or names[b].startswith("Tile_"):
            continue
        layers = (names[a].split("_")[1], names[b].split("_")[1])
        if sorted(layers) != ["M6", "M7"]:
            continue
        lower = a if layers[0] == "M6" else b
        _, x, y = NODE.match(names[lower]).groups()
        x, y = int(x) / dbu, int(y) / dbu
        for instance, tile in tiles.items():
            x0, y0, x1, y1 = tile["box"]
            if x0 <= x <= x1 and y0 <= y <= y1:
                crossings.append((instance, x, y, drop[lower]))
    return crossings


def command_solve(top_ir):
    figures_path = top_ir / "ibis_top.ir"
    figures = read_figures(figures_path)
    dbu = figure(figures, "dbu", figures_path)
    volts = figure(figures, "supply_volts", figures_path)
    tiles = read_tiles(top_ir)
    middles = read_pin_middles(top_ir, tiles)
    jobs = [(top_ir, net_name, part, dbu, volts, tiles, middles) for net_name in NETS for part in PARTS]
    with multiprocessing.Pool(len(jobs)) as pool:
        results = pool.map(solve_part, jobs)
    solved = {(net_name, part): (offset, iterations, checked)
              for net_name, part, offset, iterations, checked in results}

    rows = []
    worst_rows = []
    for net_name in NETS:
        deck = top_ir / f"{net_name}.sp"
        network = build_network(deck, middles[net_name], tiles, volts)
        drop = np.abs(solved[(net_name, "total")][0]) * 1000

        crossings = crossings_over(network, drop, tiles, dbu)
        found = {instance for instance, *_ in crossings}
        if found != set(tiles):
            raise InputError(f"{net_name}: no M6/M7 crossing over {sorted(set(tiles) - found)}")
        with open(top_ir / f"{net_name}.crossings.csv", "w") as target:
            target.write("instance,x_um,y_um,drop_mv\n")
            for instance, x, y, value in crossings:
                target.write(f"{instance},{x:.3f},{y:.3f},{value:.5f}\n")

        for name, position in network["tile_nodes"].items():
            rows.append((name, net_name, drop[position]))
        worst = int(drop.argmax())
        matched, agreed = solved[(net_name, "check")][2]
        print(f"{net_name}: {solved[(net_name, 'check')][1]} and {solved[(net_name, 'total')][1]} iterations, "
              f"{matched} cell pins within {agreed * 1e6:.2f} uV of the tool, {len(crossings)} crossing nodes")
        print(f"{net_name}: worst drop {drop[worst]:.3f} mV ({100 * drop[worst] / 1000 / volts:.3f}%) "
              f"at {list(network['index'])[worst]}")
        worst_rows.append((net_name, drop[worst], list(network["index"])[worst]))

    with open(top_ir / "worst.csv", "w") as target:
        target.write("net,drop_mv,node\n")
        for row in worst_rows:
            target.write("{},{:.4f},{}\n".format(*row))

    with open(top_ir / "tile_drops.csv", "w") as target:
        target.write("instance,net,drop_mv\n")
        for row in sorted(rows):
            target.write("{},{},{:.4f}\n".format(*row))
    print(f"{'instance':<10}{'net':<5}{'drop mV':>9}")
    for row in sorted(rows, key=lambda row: (row[1], row[0])):
        print("{:<10}{:<5}{:>9.3f}".format(*row))


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

class Crossings:
    """Top drop over one copy, bilinear between the M6/M7 crossings and held
    constant beyond the outermost ones."""

    def __init__(self, points):
        points = np.array(points)
        self.xs = self.cluster(points[:, 0], 1.0)
        self.ys = self.cluster(points[:, 1], 0.2)
        column = np.abs(points[:, 0, None] - self.xs[None, :]).argmin(axis=1)
        row = np.abs(points[:, 1, None] - self.ys[None, :]).argmin(axis=1)
        total = np.zeros((len(self.ys), len(self.xs)))
        count = np.zeros_like(total)
        np.add.at(total, (row, column), points[:, 2])
        np.add.at(count, (row, column), 1)
        grid = np.divide(total, count, out=np.full_like(total, np.nan), where=count > 0)
        # Crossings without a via take the value of the nearest one with.
        known = np.argwhere(count > 0)
        for r, c in np.argwhere(count == 0):
            distance = (self.ys[known[:, 0]] - self.ys[r]) ** 2 + (self.xs[known[:, 1]] - self.xs[c]) ** 2
            nearest = known[distance.argmin()]
            grid[r, c] = grid[nearest[0], nearest[1]]
        self.grid = grid
        self.worst = float(points[:, 2].max())

    @staticmethod
    def cluster(values, gap):
        values = np.sort(values)
        groups = np.split(values, np.nonzero(np.diff(values) > gap)[0] + 1)
        return np.array([group.mean() for group in groups])

    @staticmethod
    def weights(axis, values):
        if len(axis) == 1:
            zero = np.zeros(len(values), int)
            return zero, zero, np.zeros(len(values))
        upper = np.clip(np.searchsorted(axis, values), 1, len(axis) - 1)
        lower = upper - 1
        share = np.clip((values - axis[lower]) / (axis[upper] - axis[lower]), 0.0, 1.0)
        return lower, upper, share

    def at(self, x, y):
        left, right, across = self.weights(self.xs, np.asarray(x, float))
        low, high, up = self.weights(self.ys, np.asarray(y, float))
        grid = self.grid
        return ((1 - up) * ((1 - across) * grid[low, left] + across * grid[low, right])
                + up * ((1 - across) * grid[high, left] + across * grid[high, right]))


def read_tile_pins(tile_ir, net_name, level):
    """Cell names, and x, y and drop of their pins in the tile."""
    path, rows = read_csv(tile_ir / f"{net_name}.voltage.csv", VOLTAGE_HEADER)
    names = [fields[0] for _, fields in rows]
    values = np.array([[number(fields[index], path, line_number) for index in (3, 4, 5)]
                       for line_number, fields in rows])
    values[:, 2] = np.abs(values[:, 2] - level) * 1000
    return names, values


def read_tile_drops(top_ir, tiles):
    """Drop at each tile's node, by net, into the tiles' entries."""
    path, rows = read_csv(top_ir / "tile_drops.csv", "instance,net,drop_mv")
    for line_number, fields in rows:
        if fields[0] not in tiles or fields[1] not in NETS:
            raise InputError(f"{path}:{line_number}: unknown tile {fields[0]}/{fields[1]}")
        tiles[fields[0]][fields[1]] = number(fields[2], path, line_number)
    for name, tile in tiles.items():
        for net_name in NETS:
            if net_name not in tile:
                raise InputError(f"{path}: no {net_name} drop of {name}")


def read_clock_cells(tile_ir):
    path, rows = read_csv(tile_ir / "clock_cells.csv", "instance,cell,x_um,y_um,vdd_drop_mv,vss_drop_mv")
    names = [fields[0] for _, fields in rows]
    values = np.array([[number(fields[index], path, line_number) for index in (2, 3, 4, 5)]
                       for line_number, fields in rows])
    return names, values


def read_crossings(top_ir, net_name, tiles):
    path, rows = read_csv(top_ir / f"{net_name}.crossings.csv", "instance,x_um,y_um,drop_mv")
    points = {name: [] for name in tiles}
    for line_number, fields in rows:
        if fields[0] not in points:
            raise InputError(f"{path}:{line_number}: unknown instance {fields[0]!r}")
        points[fields[0]].append([number(text, path, line_number) for text in fields[1:]])
    for name, found in points.items():
        if not found:
            raise InputError(f"{path}: no crossing over {name}")
    return {name: Crossings(found) for name, found in points.items()}


# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

PIXELS_PER_UM = 4

# Bump site (i, j) lies at BUMP_OFFSET + BUMP_PITCH * (i, j) from the die's
# lower-left corner and is VDD where i + j is even, as in the top's settings.
BUMP_PITCH = 40.0
BUMP_OFFSET = 20.0
PAD_SIZE = 16.0

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "_": "00000 00000 00000 00000 00000 00000 11111",
    " ": "00000 00000 00000 00000 00000 00000 00000", "%": "11001 11010 00010 00100 01000 01011 10011",
    "V": "10001 10001 10001 10001 01010 01010 00100", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", "m": "00000 00000 11010 10101 10101 10001 10001",
    "u": "00000 00000 10001 10001 10001 10011 01101", "t": "01000 01000 11100 01000 01000 01001 00110",
    "i": "00100 00000 01100 00100 00100 00100 01110", "l": "01100 00100 00100 00100 00100 00100 01110",
    "e": "00000 00000 01110 10001 11111 10000 01110", "a": "00000 00000 01110 00001 01111 10001 01111",
    "x": "00000 00000 10001 01010 00100 01010 10001", "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01101 10011 10001 10001 01111",
    "f": "00110 01001 01000 11100 01000 01000 01000", "g": "00000 01111 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001", "k": "10000 10000 10010 10100 11000 10100 10010",
    "n": "00000 00000 10110 11001 10001 10001 10001", "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "y": "00000 00000 10001 10001 01111 00001 01110",
    "q": "00000 00000 01101 10011 01111 00001 00001", "z": "00000 00000 11111 00010 00100 01000 11111",
    ",": "00000 00000 00000 00000 01100 00100 01000", ":": "00000 01100 01100 00000 01100 01100 00000",
}


def draw_text(image, text, left, top, scale=2, colour=(0, 0, 0)):
    for count, char in enumerate(text):
        rows = GLYPHS[char].split()
        for r, bits in enumerate(rows):
            for c, bit in enumerate(bits):
                if bit == "1":
                    y = top + r * scale
                    x = left + (count * 6 + c) * scale
                    image[y:y + scale, x:x + scale] = colour


def colours(share):
    """Blue through green and yellow to red from 0 to 1, magenta above."""
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [220, 0, 0]], float)
    position = np.clip(share, 0, 1) * (len(stops) - 1)
    lower = np.minimum(position.astype(int), len(stops) - 2)
    part = (position - lower)[..., None]
    rgb = stops[lower] * (1 - part) + stops[lower + 1] * part
    rgb[share > 1] = [255, 0, 255]
    return rgb.astype(np.uint8)


def write_png(path, image):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def raster(points, width, height, pixels_per_um):
    """Worst value of the points in each pixel, gaps filled from neighbours."""
    grid = np.full((height, width), -1.0)
    column = np.clip((points[:, 0] * pixels_per_um).astype(int), 0, width - 1)
    row = np.clip(height - 1 - (points[:, 1] * pixels_per_um).astype(int), 0, height - 1)
    np.maximum.at(grid, (row, column), points[:, 2])
    for _ in range(max(width, height)):
        empty = grid < 0
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1:-1, :-2], padded[1:-1, 2:], padded[:-2, 1:-1], padded[2:, 1:-1]], axis=0)
        grid[empty] = neighbours[empty]
    return grid


def pixel_drops(tile, tile_pins, crossings):
    """Both levels' drop at each pixel of a copy's map, in mV."""
    x0, y0, x1, y1 = tile["box"]
    width = int(math.ceil((x1 - x0) * PIXELS_PER_UM))
    height = int(math.ceil((y1 - y0) * PIXELS_PER_UM))
    local = raster(tile_pins, width, height, PIXELS_PER_UM)
    columns = (np.arange(width) + 0.5) / PIXELS_PER_UM
    rows = (height - np.arange(height) - 0.5) / PIXELS_PER_UM
    grid_x, grid_y = np.meshgrid(columns + x0, rows + y0)
    return local + crossings.at(grid_x.ravel(), grid_y.ravel()).reshape(height, width)


def bump_pads(box, net_name):
    """Pads of one net that overlap a box, as x0, y0, x1, y1 in um."""
    x0, y0, x1, y1 = box
    half = PAD_SIZE / 2
    columns = range(max(0, math.ceil((x0 - half - BUMP_OFFSET) / BUMP_PITCH)),
                    math.floor((x1 + half - BUMP_OFFSET) / BUMP_PITCH) + 1)
    rows = range(max(0, math.ceil((y0 - half - BUMP_OFFSET) / BUMP_PITCH)),
                 math.floor((y1 + half - BUMP_OFFSET) / BUMP_PITCH) + 1)
    parity = NETS.index(net_name)
    pads = []
    for i in columns:
        for j in rows:
            if (i + j) % 2 == parity:
                x = BUMP_OFFSET + BUMP_PITCH * i
                y = BUMP_OFFSET + BUMP_PITCH * j
                pads.append((x - half, y - half, x + half, y + half))
    return pads


def fill(panel, top, bottom, left, right, colour):
    """Fill rows top to bottom and columns left to right, clipped to the panel."""
    height, width = panel.shape[:2]
    top, bottom = max(top, 0), min(bottom, height)
    left, right = max(left, 0), min(right, width)
    if top < bottom and left < right:
        panel[top:bottom, left:right] = colour


def draw_pad(panel, box, pad):
    """Outline of a pad and a cross on its site, black with a white core so
    that it shows on every colour of the scale."""
    height = panel.shape[0]
    left = round((pad[0] - box[0]) * PIXELS_PER_UM)
    right = round((pad[2] - box[0]) * PIXELS_PER_UM)
    top = height - round((pad[3] - box[1]) * PIXELS_PER_UM)
    bottom = height - round((pad[1] - box[1]) * PIXELS_PER_UM)
    middle_row, middle_column = (top + bottom) // 2, (left + right) // 2
    for inset, colour in ((0, (0, 0, 0)), (1, (255, 255, 255))):
        line = 3 - 2 * inset
        for edge in ((top + inset, top + inset + line, left + inset, right - inset),
                     (bottom - inset - line, bottom - inset, left + inset, right - inset),
                     (top + inset, bottom - inset, left + inset, left + inset + line),
                     (top + inset, bottom - inset, right - inset - line, right - inset),
                     (middle_row - 1 + inset, middle_row + 2 - inset, middle_column - 8, middle_column + 9),
                     (middle_row - 8, middle_row + 9, middle_column - 1 + inset, middle_column + 2 - inset)):
            fill(panel, *edge, colour)


def draw_map(path, headings, tile, panels, clock_xy, limit_mv, clock_limit_mv):
    """One panel a net, each a title and its drop at each pixel in mV."""
    height, width = panels[0][2].shape
    margin, line, title, bar = 10, 18, 24, 64
    top = margin + line * len(headings) + 6
    image = np.full((top + len(panels) * (title + height + margin) + bar, width + 2 * margin, 3),
                    255, np.uint8)
    for count, text in enumerate(headings):
        draw_text(image, text, margin, margin + count * line)

    for text, net_name, drops in panels:
        draw_text(image, text, margin, top + 4)
        top += title
        panel = colours(drops / limit_mv)
        for x, y in clock_xy:
            c = int(x * PIXELS_PER_UM)
            r = height - 1 - int(y * PIXELS_PER_UM)
            panel[max(r - 1, 0):r + 1, max(c - 1, 0):c + 1] = 0
        for pad in bump_pads(tile["box"], net_name):
            draw_pad(panel, tile["box"], pad)
        image[top:top + height, margin:margin + width] = panel
        top += height + margin

    # Scale, with a tick at the clock limit
    scale = colours(np.linspace(0, 1, width))[None, :, :]
    image[top:top + 10, margin:margin + width] = scale
    tick = margin + round(width * clock_limit_mv / limit_mv)
    image[top - 3:top + 13, tick - 1:tick + 1] = 0
    draw_text(image, "0", margin, top + 16)
    middle = f"{limit_mv / 2:.1f}"
    draw_text(image, middle, margin + width // 2 - 6 * len(middle), top + 16)
    clock = f"{clock_limit_mv:.1f} clock"
    draw_text(image, clock, tick - 6 * len(clock), top + 16)
    end = f"{limit_mv:.1f} mV"
    draw_text(image, end, margin + width - 12 * len(end), top + 16)
    draw_text(image, "squares: bump pads of the net, dots: clock cells", margin, top + 36)
    write_png(path, image)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def command_check(tile_ir, top_ir, out_dir, pending=None):
    tile_figures_path = tile_ir / "ibis_tile.ir"
    volts = figure(read_figures(tile_figures_path), "supply_volts", tile_figures_path)
    tiles = read_tiles(top_ir)
    read_tile_drops(top_ir, tiles)
    clock_names, clock_values = read_clock_cells(tile_ir)
    pins = {"VDD": read_tile_pins(tile_ir, "VDD", volts), "VSS": read_tile_pins(tile_ir, "VSS", 0.0)}
    cell_names = {net_name: pins[net_name][0] for net_name in NETS}
    pins = {net_name: pins[net_name][1] for net_name in NETS}
    crossings = {net_name: read_crossings(top_ir, net_name, tiles) for net_name in NETS}

    def pct(millivolts):
        return 100.0 * millivolts / 1000 / volts

    clock_limit = CLOCK_LIMIT_PCT * volts * 10
    total_limit = TOTAL_LIMIT_PCT * volts * 10
    out_dir.mkdir(parents=True, exist_ok=True)
    results = []
    failures = []
    clock_rows = []

    for instance, tile in sorted(tiles.items()):
        x0, y0 = tile["box"][:2]
        result = {"instance": instance}
        cell_sums = {}
        for column, net_name in enumerate(NETS):
            top = crossings[net_name][instance]
            top_at_clock = top.at(clock_values[:, 0] + x0, clock_values[:, 1] + y0)
            clock_sum = top_at_clock + clock_values[:, 2 + column]
            worst = int(clock_sum.argmax())
            pin_sum = top.at(pins[net_name][:, 0] + x0, pins[net_name][:, 1] + y0) + pins[net_name][:, 2]
            cell_sums[net_name] = pin_sum
            hottest = int(pin_sum.argmax())
            result[net_name] = {
                "top_crossing": top.worst,
                "top_pin_node": tile[net_name],
                "top_at_clock": float(top_at_clock.max()),
                "clock_sum": float(clock_sum[worst]),
                "clock_cell": clock_names[worst],
                "total": float(pin_sum.max()),
                "bound": top.worst + float(clock_values[:, 2 + column].max()),
                "any_cell": cell_names[net_name][hottest],
                "any_xy": tuple(pins[net_name][hottest, :2]),
                "clock_xy": tuple(clock_values[worst, :2]),
            }
            for index, name in enumerate(clock_names):
                clock_rows.append((instance, name, net_name, clock_values[index, 0] + x0,
                                   clock_values[index, 1] + y0, top_at_clock[index],
                                   clock_values[index, 2 + column], clock_sum[index]))
            if clock_sum[worst] > clock_limit:
                failures.append(("clock", f"{instance} {net_name}: {clock_names[worst]} sees {clock_sum[worst]:.2f} mV "
                                f"({pct(clock_sum[worst]):.2f}%) over the clock limit of {CLOCK_LIMIT_PCT}%"))
            if pin_sum.max() > total_limit:
                failures.append(("cell", f"{instance} {net_name}: a cell sees {pin_sum.max():.2f} mV "
                                f"({pct(pin_sum.max()):.2f}%) over the limit of {TOTAL_LIMIT_PCT}%"))
        results.append(result)

        # Cell drops beside the maps
        with open(out_dir / f"{instance}.csv", "w") as target:
            target.write("x_um,y_um,net,drop_mv,pct,pct_125,cell\n")
            for net_name in NETS:
                shares = pct(cell_sums[net_name]).tolist()
                target.writelines(
                    f"{x + x0:.3f},{y + y0:.3f},{net_name},{drop:.4f},{share:.3f},{MARGIN * share:.3f},{name}\n"
                    for x, y, drop, share, name in zip(pins[net_name][:, 0].tolist(), pins[net_name][:, 1].tolist(),
                                                       cell_sums[net_name].tolist(), shares, cell_names[net_name]))

        # Maps at virus power and at the margin
        drops = {net_name: pixel_drops(tile, pins[net_name], crossings[net_name][instance]) for net_name in NETS}
        for suffix, factor, headings, total_pct, clock_pct in (
                ("", 1.0, [f"{instance} at virus power"], TOTAL_LIMIT_PCT, CLOCK_LIMIT_PCT),
                ("_125", MARGIN, [f"{instance} at {MARGIN}x virus power",
                                  f"drop linear in current, {MARGIN}x the virus figures"],
                 MARGIN_TOTAL_LIMIT_PCT, MARGIN_CLOCK_LIMIT_PCT)):
            headings = headings + [f"limits {total_pct:g}% any cell, {clock_pct:g}% clock cell"]
            panels = []
            for net_name in NETS:
                peak = factor * float(drops[net_name].max())
                panels.append((f"{instance} {net_name} max {peak:.2f} mV {pct(peak):.2f}%",
                               net_name, factor * drops[net_name]))
            draw_map(out_dir / f"{instance}{suffix}.png", headings, tile, panels, clock_values[:, :2],
                     total_pct * volts * 10, clock_pct * volts * 10)

    # Tables
    with open(out_dir / "clock_levels.csv", "w") as target:
        target.write("instance,clock_cell,net,x_um,y_um,top_mv,tile_mv,sum_mv\n")
        for row in clock_rows:
            target.write("{},{},{},{:.3f},{:.3f},{:.4f},{:.4f},{:.4f}\n".format(*row))
    fields = ["top_crossing", "top_pin_node", "top_at_clock", "clock_sum", "total", "bound"]
    with open(out_dir / "levels.csv", "w") as target:
        target.write("instance,net," + ",".join(f"{name}_mv" for name in fields) + ",clock_cell"
                     + ",any_cell,any_x_um,any_y_um,any_tile_x_um,any_tile_y_um"
                     + ",clock_x_um,clock_y_um,clock_tile_x_um,clock_tile_y_um\n")
        for result in results:
            x0, y0 = tiles[result["instance"]]["box"][:2]
            for net_name in NETS:
                values = result[net_name]
                places = []
                for x, y in (values["any_xy"], values["clock_xy"]):
                    places.append(f"{x + x0:.3f},{y + y0:.3f},{x:.3f},{y:.3f}")
                target.write(f"{result['instance']},{net_name},"
                             + ",".join(f"{values[name]:.4f}" for name in fields)
                             + f",{values['clock_cell']},{values['any_cell']},{places[0]},{places[1]}\n")

    lines = [
        f"Drops in mV at {volts} V; limits {CLOCK_LIMIT_PCT}% ({clock_limit:.2f} mV) at a clock cell and "
        f"{TOTAL_LIMIT_PCT}% ({total_limit:.2f} mV) at any cell",
        "",
        f"{'instance':<10}{'net':<5}{'top pins':>10}{'top node':>10}{'clock sum':>11}{'(%)':>7}"
        f"{'bound':>8}{'any cell':>10}{'(%)':>7}  worst clock cell",
    ]
    for result in results:
        for net_name in NETS:
            values = result[net_name]
            lines.append(f"{result['instance']:<10}{net_name:<5}{values['top_crossing']:>10.2f}"
                         f"{values['top_pin_node']:>10.2f}{values['clock_sum']:>11.2f}"
                         f"{pct(values['clock_sum']):>7.2f}{values['bound']:>8.2f}"
                         f"{values['total']:>10.2f}{pct(values['total']):>7.2f}  {values['clock_cell']}")
    worst_clock = max((result[net_name]["clock_sum"], result["instance"], net_name)
                      for result in results for net_name in NETS)
    worst_total = max((result[net_name]["total"], result["instance"], net_name)
                      for result in results for net_name in NETS)
    worst_pins = max((result[net_name]["top_crossing"], result["instance"], net_name)
                     for result in results for net_name in NETS)
    tile_clock = float(clock_values[:, 2:].max())
    lines += [
        "",
        f"worst clock cell sum  {worst_clock[0]:6.2f} mV  {pct(worst_clock[0]):5.2f}%  "
        f"{worst_clock[1]} {worst_clock[2]}  (limit {CLOCK_LIMIT_PCT}%)",
        f"worst cell sum        {worst_total[0]:6.2f} mV  {pct(worst_total[0]):5.2f}%  "
        f"{worst_total[1]} {worst_total[2]}  (limit {TOTAL_LIMIT_PCT}%)",
        f"tile at clock cells   {tile_clock:6.2f} mV  {pct(tile_clock):5.2f}%  (target {TILE_CLOCK_TARGET_PCT}%)",
        f"top at tile pins      {worst_pins[0]:6.2f} mV  {pct(worst_pins[0]):5.2f}%  "
        f"{worst_pins[1]} {worst_pins[2]}  (target {TOP_PIN_TARGET_PCT}%)",
    ]
    # A miss listed in the pending file is reported as listed and does not
    # fail the run.
    listed = pending_keys(pending) if pending else set()
    unlisted = [text for kind, text in failures if f"ibis_top_levels_{kind}" not in listed]
    lines += [f"FAIL {text}" for kind, text in failures if f"ibis_top_levels_{kind}" not in listed]
    lines += [f"LISTED {text} (ibis_top_levels_{kind} in {pending})"
              for kind, text in failures if f"ibis_top_levels_{kind}" in listed]
    if not failures:
        lines.append("PASS")
    report = "\n".join(lines) + "\n"
    (out_dir / "levels.rpt").write_text(report)
    print(report, end="")
    return 1 if unlisted else 0


def pending_keys(path):
    """First words of the pending file's rows."""
    if not path.exists():
        raise InputError(f"{path}: missing")
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def main(arguments):
    try:
        if len(arguments) == 2 and arguments[0] == "solve":
            command_solve(pathlib.Path(arguments[1]))
            return 0
        if len(arguments) == 4 and arguments[0] == "check":
            return command_check(*(pathlib.Path(text) for text in arguments[1:]))
        if len(arguments) == 6 and arguments[0] == "check" and arguments[4] == "--pending":
            paths = [pathlib.Path(text) for text in arguments[1:4]]
            return command_check(*paths, pending=pathlib.Path(arguments[5]))
    except InputError as error:
        print(f"ir_levels: {error}", file=sys.stderr)
        return 1
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
