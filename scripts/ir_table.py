#!/usr/bin/env python3
# ============================================================================
# ir_table.py : per-instance drop table of the hand-off notes
# ============================================================================
#
# Reads the levels check's levels.csv and tiles.csv (build/ibis_top/ir) and
# the bump pattern and supply from flow/top/settings.tcl, and prints the
# reStructuredText table of section 7 of the hand-off notes: for each tile
# instance and rail, the bump offset, the worst cell and its place in the
# tile, the worst clock cell, each at virus power and at 1.25 times it, in
# percent of the supply. Drop is linear in the current, so 1.25 times the
# power gives 1.25 times each drop.
#
#   python3 scripts/ir_table.py build/ibis_top/ir [flow/top/settings.tcl]
#
# A missing file, column or setting stops it with an error; it prints no
# partial table.

import csv
import re
import sys
from pathlib import Path


def setting(text, name):
    match = re.search(rf"^\s*set\s+{name}\s+([-0-9.]+)", text, re.M)
    if not match:
        sys.exit(f"ir_table: no '{name}' in the settings")
    return float(match.group(1))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__ if __doc__ else "usage: ir_table.py IR_DIR [SETTINGS]")
    ir_dir = Path(sys.argv[1])
    settings = Path(sys.argv[2] if len(sys.argv) == 3 else "flow/top/settings.tcl").read_text()
    pitch = setting(settings, "bump_pitch")
    first = setting(settings, "bump_offset")
    volts = setting(settings, "supply_volts")

    tiles = {row["instance"]: row for row in csv.DictReader(open(ir_dir / "tiles.csv"))}
    rows = list(csv.DictReader(open(ir_dir / "levels.csv")))
    if not rows or not tiles:
        sys.exit("ir_table: levels.csv or tiles.csv is empty")

    head = ("Instance", "Net", "Offset", "Any cell", "At (x, y)", "Clock cell",
            "Any 1.25x", "Clock 1.25x", "Worst clock cell")
    lines = []
    for row in rows:
        try:
            tile = tiles[row["instance"]]
            offset_x = (float(tile["x0_um"]) - first) % pitch
            offset_y = (float(tile["y0_um"]) - first) % pitch
            any_pct = float(row["total_mv"]) / volts / 10.0
            clock_pct = float(row["clock_sum_mv"]) / volts / 10.0
            place = f"{float(row['any_tile_x_um']):.1f}, {float(row['any_tile_y_um']):.1f}"
        except (KeyError, ValueError) as error:
            sys.exit(f"ir_table: bad row {row}: {error}")
        lines.append((row["instance"], row["net"], f"{offset_x:.1f}, {offset_y:.1f}",
                      f"{any_pct:.2f}%", place, f"{clock_pct:.2f}%",
                      f"{any_pct * 1.25:.2f}%", f"{clock_pct * 1.25:.2f}%",
                      f"``{row['clock_cell']}``"))

    widths = [max(len(head[i]), *(len(line[i]) for line in lines)) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
