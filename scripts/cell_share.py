#!/usr/bin/env python3
# ============================================================================
# cell_share.py : SLVT share and utilization of each level
# ============================================================================
"""Usage: cell_share.py [--summary FILE] DEF [DEF ...]

Counts the cells of each level from its DEF. Counted are the components
whose master is a standard cell of the kit, except the physical-only ones
(LEF class CORE SPACER or CORE WELLTAP, that is fillers, decaps and taps).
Instances of another level given on the command line (the top's tiles) are
left out. A cell is SLVT when its master ends in _ASAP7_75t_SL, and at most
32% of the counted cells of each level may be SLVT.

Utilization is the area of the counted cells over the area of the rows,
less what macros and hard placement blockages cover.

Exits 1 above the limit, and on any input it cannot parse: a missing file,
an unknown master or component line, a component count that differs from
the header, or a level without rows. The summary file is written only when
every level passes.
"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLVT_LIMIT_PCT = 32.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

LEF_LIST = r"""
source flow/settings/asap7.tcl
puts $tech_lef
puts [join $cell_lefs \n]
"""


class Unparsed(Exception):
    pass


def kit_lefs():
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    run = subprocess.run(["tclsh"], input=LEF_LIST, capture_output=True, text=True, cwd=ROOT, env=env)
    if run.returncode:
        raise Unparsed("kit settings: " + run.stderr.strip())
    return run.stdout.split()


def read_lefs(paths):
    """Masters as {name: (width, height, class)} and sites as {name: (width, height)}, in microns."""
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unparsed("no LEF " + path)
        kind = name = None
        size = None
        klass = ""
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if kind is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name, size, klass = words[0], words[1], None, ""
                elif kind and words[0] == "CLASS" and not klass:
                    klass = " ".join(words[1:])
                elif kind and words[0] == "SIZE" and len(words) == 4 and size is None:
                    size = (float(words[1]), float(words[3]))
                elif kind and words[0] == "END" and len(words) == 2 and words[1] == name:
                    if size is None:
                        raise Unparsed("%s: %s %s has no size" % (path, kind, name))
                    if kind == "MACRO":
                        masters[name] = (size[0], size[1], klass)
                    else:
                        sites[name] = size
                    kind = name = None
    if not masters or not sites:
        raise Unparsed("no masters or sites in " + " ".join(paths))
    return masters, sites


def statements(path, start):
    """The ';'-ended statements between a section's start and end lines."""
    lines = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not inside and words[:1] == [start]:
                inside = True
                lines.append(line)
            elif inside and words[:2] == ["END", start]:
                return " ".join(lines)
            elif inside:
                lines.append(line)
    if inside:
        raise Unparsed("%s: %s never ends" % (path, start))
    return None


def read_def(path):
    if not os.path.exists(path):
        raise Unparsed("no DEF " + path)
    level = {"path": path, "rows": [], "components": [], "blockages": []}
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) == 2:
                level["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                level["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise Unparsed("%s: unparsed die area: %s" % (path, line.strip()))
                level["die"] = numbers
            elif words[0] == "ROW":
                if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise Unparsed("%s: unparsed row: %s" % (path, line.strip()))
                level["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                      float(words[11]), float(words[12])))
            elif words[0] == "COMPONENTS":
                break
    for key in ("design", "dbu", "die"):
        if key not in level:
            raise Unparsed("%s: no %s" % (path, key.upper()))

    section = statements(path, "COMPONENTS")
    if section is None:
        raise Unparsed("%s: no COMPONENTS" % path)
    header, _, body = section.partition(";")
    declared = header.split()
    if len(declared) != 2 or not declared[1].isdigit():
        raise Unparsed("%s: unparsed COMPONENTS header" % path)
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unparsed("%s: unparsed component: %s" % (path, " ".join(words)[:80]))
        component = {"name": words[1], "master": words[2], "place": None}
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and len(words) > at + 5 and words[at + 1] == "(":
                try:
                    component["place"] = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
                except ValueError:
                    raise Unparsed("%s: unparsed placement of %s" % (path, words[1]))
        level["components"].append(component)
    if len(level["components"]) != int(declared[1]):
        raise Unparsed("%s: %d components, the header says %s" % (path, len(level["components"]), declared[1]))

    section = statements(path, "BLOCKAGES")
    if section:
        for statement in section.partition(";")[2].split(";"):
            words = statement.split()
            if words[:2] != ["-", "PLACEMENT"] or "+" in words:
                continue
            numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
            if len(numbers) != 4:
                raise Unparsed("%s: unparsed blockage: %s" % (path, " ".join(words)))
            level["blockages"].append(numbers)
    return level


def free_row_area(level, sites, macro_sizes):
    """Row area in square microns, less what macros and hard placement blockages cover."""
    dbu = level["dbu"]
    covers = [list(box) for box in level["blockages"]]
    for component in level["components"]:
        size = macro_sizes.get(component["master"])
        if size is None or component["place"] is None:
            continue
        x, y, orient = component["place"]
        width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
        covers.append([x, y, x + width * dbu, y + height * dbu])

    total = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in level["rows"]:
        if site not in sites:
            raise Unparsed("%s: unknown site %s" % (level["path"], site))
        site_width, site_height = sites[site][0] * dbu, sites[site][1] * dbu
        if count_y != 1:
            raise Unparsed("%s: a row of %d sites high" % (level["path"], count_y))
        right = x + (count_x - 1) * step_x + site_width
        top = y + site_height
        spans = sorted((max(box[0], x), min(box[2], right)) for box in covers
                       if box[1] < top and box[3] > y and box[0] < right and box[2] > x)
        covered = 0.0
        reach = x
        for low, high in spans:
            low = max(low, reach)
            if high > low:
                covered += high - low
                reach = high
        total += (right - x - covered) * site_height
    return total / (dbu * dbu)


def figures(level, masters, sites, macro_sizes):
    cells = fast = 0
    area = 0.0
    for component in level["components"]:
        master = component["master"]
        if master in macro_sizes:
            continue
        if master not in masters:
            raise Unparsed("%s: unknown master %s of %s" % (level["path"], master, component["name"]))
        width, height, klass = masters[master]
        if klass in PHYSICAL_CLASSES:
            continue
        cells += 1
        area += width * height
        if master.endswith(SLVT_SUFFIX):
            fast += 1
    if not cells:
        raise Unparsed("%s: no cells counted" % level["path"])
    rows = free_row_area(level, sites, macro_sizes)
    if rows <= 0:
        raise Unparsed("%s: no free row area" % level["path"])
    return {"cells": cells, "slvt_cells": fast, "slvt_pct": 100.0 * fast / cells,
            "cell_area_um2": area, "row_area_um2": rows, "utilization_pct": 100.0 * area / rows}


def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilization of each level")
    parser.add_argument("--summary", help="file for NAME VALUE lines")
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(kit_lefs())
        levels = [read_def(path) for path in arguments.defs]
        macro_sizes = {}
        for level in levels:
            left, bottom, right, top = level["die"]
            macro_sizes[level["design"]] = ((right - left) / level["dbu"], (top - bottom) / level["dbu"])
        results = [(level["design"], figures(level, masters, sites, macro_sizes)) for level in levels]
    except (Unparsed, OSError, ValueError) as fault:
        print("FAIL  unparsed input: %s" % fault)
        return 1

    print("%-10s %8s %8s %9s %14s %14s %16s" % ("level", "cells", "slvt", "slvt_pct", "cell_area_um2",
                                              "row_area_um2", "utilization_pct"))
    failed = False
    lines = []
    for design, values in results:
        print("%-10s %8d %8d %9.1f %14.1f %14.1f %16.1f" % (design, values["cells"], values["slvt_cells"],
              values["slvt_pct"], values["cell_area_um2"], values["row_area_um2"], values["utilization_pct"]))
        for name in ("cells", "slvt_cells"):
            lines.append("%s_%s %d" % (design, name, values[name]))
        for name in ("slvt_pct", "cell_area_um2", "utilization_pct"):
            lines.append("%s_%s %.1f" % (design, name, values[name]))
        if values["slvt_pct"] > SLVT_LIMIT_PCT:
            failed = True
    for design, values in results:
        if values["slvt_pct"] > SLVT_LIMIT_PCT:
            print("FAIL  %s: SLVT %.1f%% of its cells, above %.0f%%" % (design, values["slvt_pct"], SLVT_LIMIT_PCT))

    if arguments.summary and not failed:
        with open(arguments.summary + ".new", "w") as target:
            target.write("\n".join(lines) + "\n")
        os.replace(arguments.summary + ".new", arguments.summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
