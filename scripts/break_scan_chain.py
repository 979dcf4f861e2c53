#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py : netlist copy with one scan input tied low
# ============================================================================

"""Writes a copy of a netlist in which the SI pin of one flop, picked by chain
and position in the listing of scan_chains.py, is tied to 0."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("listing", help="chain listing of scan_chains.py")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flop = None
    for line in pathlib.Path(args.listing).read_text().splitlines():
        chain, position, name = line.split(maxsplit=2)
        if int(chain) == args.chain and int(position) == args.position:
            flop = name
    if flop is None or "/" in flop:
        print(f"no flop of this netlist at chain {args.chain} position {args.position}")
        return 1

    text = pathlib.Path(args.netlist).read_text()
    declaration = re.compile(r"\s\\?" + re.escape(flop) + r"\s+\(")
    match = declaration.search(text)
    if match is None:
        print(f"{flop}: instance not found in {args.netlist}")
        return 1
    end = text.index(";", match.end())
    pins = text[match.end():end]
    tied, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", pins)
    if count != 1:
        print(f"{flop}: {count} SI pins")
        return 1
    pathlib.Path(args.out).write_text(text[:match.end()] + tied + text[end:])
    print(f"{flop}: SI tied to 0 in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
