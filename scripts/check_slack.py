#!/usr/bin/env python3
# ============================================================================
# check_slack.py : flow slack against the pending list
# ============================================================================

"""Fails on negative setup or hold slack of the last flow stage of a level
unless signoff/pending lists it under LEVEL_STAGE_setup or LEVEL_STAGE_hold.
For the finish stage the figures are the worst of the mode reports, each
timed in a session of one corner as at sign-off: setup at SS, hold at FF.
With --flat the figures are those of each mode in the flat step's summary,
and the rows are LEVEL_flat_MODE_setup and LEVEL_flat_MODE_hold."""

import argparse
import math
import pathlib
import sys

STAGES = ["finish", "route", "cts", "place"]
MODES = ["func", "shift", "capture"]


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f"{path}: unparsed line: {line!r}")
        figures[words[0]] = float(words[1])
    return figures


def read_modes(finish, level):
    """Worst setup at SS and hold at FF over the modes, from each report's
    first line"""
    figures = {}
    for mode in MODES:
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            path = finish / f"{level}.{mode}_{corner}.rpt"
            if not path.exists():
                raise SystemExit(f"{path}: missing mode report")
            words = path.read_text().splitlines()[0].split()
            if len(words) != 8 or words[:4] != ["mode", mode, "corner", corner] or \
                    words[4] != f"{kind}_wns_ps" or words[6] != f"{kind}_tns_ps":
                raise SystemExit(f"{path}: unparsed first line: {' '.join(words)!r}")
            name = "wns_ps" if kind == "setup" else "hold_wns_ps"
            slack, total = float(words[5]), float(words[7])
            if name not in figures or slack < figures[name]:
                figures[name] = slack
            tns = name.replace("wns", "tns")
            figures[tns] = figures.get(tns, 0.0) + total
    return figures


def read_flat(path):
    """Setup and hold of each mode, as the flat step's summary gives them"""
    if not path.exists():
        raise SystemExit(f"{path}: missing flat summary")
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f"{path}: unparsed line: {line!r}")
        if words[0] in values:
            raise SystemExit(f"{path}: {words[0]} given twice")
        values[words[0]] = words[1]

    # A mode with no timed path reads the timer's infinite slack (1e42 ps),
    # so a figure beyond 1 us is refused rather than passed.
    figures = {}
    for mode in MODES:
        for kind in ("setup", "hold"):
            for total in ("wns", "tns"):
                name = f"{mode}_{kind}_{total}_ps"
                if name not in values:
                    raise SystemExit(f"{path}: no {name} line")
                try:
                    value = float(values[name])
                except ValueError:
                    value = math.nan
                if not math.isfinite(value) or abs(value) > 1e6:
                    raise SystemExit(f"{path}: {name} reads {values[name]}, not a timed slack")
                figures[name] = value
    return figures


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


# The figures are rounded to 0.1 ps, so -0.0 stands for a slack just
# below zero and counts as negative.
def judge(key, slack, total, source, pending, pending_path):
    print(f"{key}: WNS {slack:+.1f} ps, TNS {total:+.1f} ps ({source})")
    if math.copysign(1.0, slack) > 0:
        return 0
    if key in pending:
        print(f"{key}: negative slack is listed in {pending_path}")
        return 0
    print(f"{key}: negative slack that {pending_path} does not list")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--flat", metavar="SUMMARY")
    args = parser.parse_args()
    pending = pending_keys(pathlib.Path(args.pending))

    # Flat step, each mode on its own
    if args.flat:
        figures = read_flat(pathlib.Path(args.flat))
        failed = 0
        for mode in MODES:
            for kind in ("setup", "hold"):
                failed += judge(f"{args.level}_flat_{mode}_{kind}", figures[f"{mode}_{kind}_wns_ps"],
                                figures[f"{mode}_{kind}_tns_ps"], args.flat, pending, args.pending)
        return 1 if failed else 0

    # Last stage that has run
    summary = None
    for stage in STAGES:
        candidate = pathlib.Path(args.build) / args.level / stage / f"{args.level}.summary"
        if candidate.exists():
            summary = candidate
            break
    if summary is None:
        print(f"{args.level}: no stage summary under {args.build}/{args.level}")
        return 1

    if summary.parent.name == "finish":
        figures = read_modes(summary.parent, args.level)
        summary = summary.parent / f"{args.level}.MODE_CORNER.rpt"
    else:
        figures = read_summary(summary)
    if "wns_ps" not in figures:
        print(f"{summary}: no wns_ps line")
        return 1
    failed = 0
    for kind, name in (("setup", "wns_ps"), ("hold", "hold_wns_ps")):
        if name not in figures:
            if kind == "hold" and summary.parent.name == "place":
                continue
            print(f"{summary}: no {name} line")
            failed += 1
            continue
        key = f"{args.level}_{summary.parent.name}_{kind}"
        failed += judge(key, figures[name], figures.get(name.replace("wns", "tns"), 0.0),
                        summary, pending, args.pending)
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
