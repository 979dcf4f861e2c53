#!/usr/bin/env python3
# ============================================================================
# ir_agreement.py : the top's drop analysis beside a sign-off run's ir figures
# ============================================================================

"""Usage: ir_agreement.py TOP_IR SIGNOFF_RUN [--limit-pct P]
       ir_agreement.py --tile-mw TILE_SIGNOFF_RUN

TOP_IR holds the project's analysis of the top at the currents of the
sign-off run SIGNOFF_RUN (make top-ir-agreement): its worst.csv gives each
net's worst drop and tile_drops.csv the drop at each tile's node.
SIGNOFF_RUN is a top sign-off run whose ir check has reported: its
report.json gives each net's drop in its ir items, and ir/NET.voltage.csv the voltage at
every pin, from which the worst pin of each tile instance is read.

For each net the project's worst drop must lie within P percent (default 5)
of sign-off's figure for that net. The drops at each tile are printed beside
sign-off's worst pin of that tile, for reading only. A missing file, column
or net, or an unparsed line, exits 1 like a miss. --tile-mw prints the power
of a tile's sign-off run, which the top's run adds to each copy.
"""

import csv
import json
import pathlib
import re
import sys

NETS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: unparsed number {text!r}") from None


def read_rows(path, header):
    with open(need(path), newline="") as source:
        reader = csv.reader(source)
        first = next(reader, None)
        if first != header:
            raise InputError(f"{path}: header {first} is not {header}")
        rows = []
        for line_number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise InputError(f"{path}:{line_number}: unparsed line")
            rows.append((f"{path}:{line_number}", fields))
    return rows


def project_figures(top_ir):
    worst = {}
    for where, (net, drop, node) in read_rows(top_ir / "worst.csv", ["net", "drop_mv", "node"]):
        worst[net] = (number(drop, where), node)
    tiles = {}
    for where, (instance, net, drop) in read_rows(top_ir / "tile_drops.csv", ["instance", "net", "drop_mv"]):
        tiles[(instance, net)] = number(drop, where)
    for net in NETS:
        if net not in worst:
            raise InputError(f"{top_ir / 'worst.csv'}: no row for {net}")
    return worst, tiles


def signoff_figures(run, volts):
    """Each net's drop in mV from report.json, and the worst pin of each
    instance from ir/NET.voltage.csv."""
    report_path = need(run / "report.json")
    with open(report_path) as source:
        report = json.load(source)
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise InputError(f"{report_path}: no ir check")
    nets = {}
    for item in checks["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.search(r"\b([0-9.]+) mV\b", item.get("text", ""))
        if not found:
            raise InputError(f"{report_path}: ir item {name} not understood: {item.get('text')!r}")
        nets[name[len("drop/"):]] = number(found.group(1), f"{report_path}: {name}")
    for net in NETS:
        if net not in nets:
            raise InputError(f"{report_path}: the ir check gives no drop for {net}")

    pins = {}
    for net in NETS:
        for where, fields in read_rows(run / "ir" / f"{net}.voltage.csv", VOLTAGE_HEADER):
            voltage = number(fields[5], where)
            drop = 1000 * (volts - voltage if net == "VDD" else voltage)
            key = (fields[0], net)
            pins[key] = max(pins.get(key, 0.0), drop)
    return nets, pins


def tile_mw(run):
    """The power that a tile's sign-off run gives, which the top's run adds
    to each copy."""
    report_path = need(run / "report.json")
    with open(report_path) as source:
        figures = json.load(source).get("figures", {})
    value = figures.get("power_mw")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise InputError(f"{report_path}: no power_mw figure")
    return float(value)


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "--tile-mw":
        print(f"{tile_mw(pathlib.Path(arguments[1])):.6f}")
        return 0
    limit_pct = 5.0
    if "--limit-pct" in arguments:
        at = arguments.index("--limit-pct")
        limit_pct = number(arguments[at + 1], "--limit-pct")
        del arguments[at:at + 2]
    if len(arguments) != 2:
        print(__doc__)
        return 2
    top_ir, run = (pathlib.Path(argument) for argument in arguments)

    figures = {}
    for line in open(need(top_ir / "ibis_top.ir")):
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
    if "supply_volts" not in figures:
        raise InputError(f"{top_ir / 'ibis_top.ir'}: no supply_volts")
    volts = number(figures["supply_volts"], "supply_volts")

    worst, tiles = project_figures(top_ir)
    nets, pins = signoff_figures(run, volts)

    print(f"top drop, project's analysis ({top_ir}) against sign-off ({run}), "
          f"own cells {figures.get('own_power_mw', '?')} mW, tiles up to {figures.get('tile_power_mw', '?')} mW")
    print(f"{'net':<5}{'project mV':>12}{'sign-off mV':>13}{'difference':>12}  worst node of the project")
    failed = 0
    for net in NETS:
        ours, node = worst[net]
        theirs = nets[net]
        share = 100 * (ours - theirs) / theirs
        verdict = "" if abs(share) <= limit_pct else f"  over {limit_pct:g}%"
        failed += bool(verdict)
        print(f"{net:<5}{ours:>12.3f}{theirs:>13.3f}{share:>+11.1f}%  {node}{verdict}")

    print()
    print(f"{'instance':<10}{'net':<5}{'tile node mV':>14}{'sign-off worst pin mV':>23}")
    for (instance, net) in sorted(tiles, key=lambda key: (key[1], key[0])):
        theirs = pins.get((instance, net))
        shown = f"{theirs:>23.3f}" if theirs is not None else f"{'no pin row':>23}"
        print(f"{instance:<10}{net:<5}{tiles[(instance, net)]:>14.3f}{shown}")

    print()
    if failed:
        print(f"FAIL: {failed} of {len(NETS)} nets differ from sign-off by more than {limit_pct:g}%")
        return 1
    print(f"PASS: every net within {limit_pct:g}% of sign-off")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except InputError as error:
        print(f"ir_agreement: {error}")
        sys.exit(1)
