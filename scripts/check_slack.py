#!/usr/bin/env python3
# ============================================================================
# check_slack.py : flow slack against the pending list
# ============================================================================

"""Fails on negative setup or hold slack of the last flow stage of a level
unless signoff/pending lists it under LEVEL_STAGE_setup or LEVEL_STAGE_hold."""

import argparse
import pathlib
import sys

STAGES = ["finish", "route", "cts", "place"]


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f"{path}: unparsed line: {line!r}")
        figures[words[0]] = float(words[1])
    return figures


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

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

    figures = read_summary(summary)
    if "wns_ps" not in figures:
        print(f"{summary}: no wns_ps line")
        return 1
    pending = pending_keys(pathlib.Path(args.pending))
    failed = 0
    for kind, name in (("setup", "wns_ps"), ("hold", "hold_wns_ps")):
        if name not in figures:
            if kind == "hold" and summary.parent.name == "place":
                continue
            print(f"{summary}: no {name} line")
            failed += 1
            continue
        key = f"{args.level}_{summary.parent.name}_{kind}"
        slack = figures[name]
        total = figures.get(name.replace("wns", "tns"), 0.0)
        print(f"{key}: WNS {slack:+.1f} ps, TNS {total:+.1f} ps ({summary})")
        if slack >= 0:
            continue
        if key in pending:
            print(f"{key}: negative slack is listed in {args.pending}")
            continue
        print(f"{key}: negative slack that {args.pending} does not list")
        failed += 1
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
