#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off folder and its manifest
# ============================================================================
"""Usage: handoff.py prepare BUILD SIGNOFF OUT
          handoff.py collect BUILD SIGNOFF OUT

prepare empties OUT and looks for every input of the hand-off under BUILD
and the release sign-off folder SIGNOFF. If any is missing, or a sign-off
SPEF is older than the layout of its level, it writes OUT/MISSING.txt,
prints the same list and exits 1. Otherwise it writes OUT/logs/sdc.tcl, the
timer's script that writes one level's constraints in one mode.

collect copies the inputs into OUT, takes the per-mode SDC files that make
has written to OUT/sdc, and writes OUT/MANIFEST.tsv last, with the sha256,
size, make target and source of every file, the checkout's commit and
whether it had uncommitted changes. A folder without MANIFEST.tsv is not a
hand-off.
"""

import hashlib
import pathlib
import shutil
import subprocess
import sys
import time

LEVELS = ("ibis_tile", "ibis_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
STOPS = 8
IR_TABLES = ("levels.rpt", "levels.csv", "clock_levels.csv", "VDD.crossings.csv", "VSS.crossings.csv", "ibis_top.ir")

# Port delays follow the routed tree, as at sign-off, so the parasitics are
# read before the constraints.
SDC_SCRIPT = r"""source flow/settings/asap7.tcl
if {$::env(HANDOFF_LEVEL) eq "ibis_top"} {
  source flow/top/settings.tcl
} else {
  source flow/settings/ibis_tile.tcl
}

read_db $build_dir/finish/$design.odb
read_signoff_corners
if {$design eq "ibis_top"} {
  read_liberty -corner SS $tile_lib_ss
  read_liberty -corner FF $tile_lib_ff
}
read_spef $build_dir/finish/$design.spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
"""

SPEF_NOTE = ("The finish stage writes one SPEF for each level ({finish}), with the kit's one set of "
             "extraction rules. The SS, TT and FF files are taken from the release sign-off run (make signoff).")


class Missing(Exception):
    pass


class Item:
    def __init__(self, path, source, run, note="", after=None):
        self.path = path
        self.source = source
        self.run = run
        self.note = note
        self.after = after


def short(level):
    return level.split("_")[1]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def inputs(build, signoff):
    items = [Item("gds/ibis_top.gds", build / "ibis_top/gds/ibis_top.gds", "make top-gds",
                  "top with the tile's GDS merged into each of its eight instances")]

    for level in LEVELS:
        items.append(Item(f"netlist/{level}.v", build / level / "finish" / f"{level}.v", f"make {short(level)}-finish",
                          "scan netlist after routing and fill"))

    for level in LEVELS:
        layout = build / level / "finish" / f"{level}.def"
        for corner in CORNERS:
            items.append(Item(f"spef/{level}_{corner}.spef", signoff / level / "parasitics" / f"{corner}.spef",
                              "make signoff", f"extracted by sign-off for {corner}", after=layout))

    for level in LEVELS:
        views = build / level / "views"
        items.append(Item(f"views/{level}.lef", views / f"{level}.lef", f"make {short(level)}-views", "abstract"))
        for corner in CORNERS:
            items.append(Item(f"views/{level}_{corner}.lib", views / f"{level}_{corner}.lib",
                              f"make {short(level)}-views", f"timing view at {corner}"))

    for level in LEVELS:
        items.append(Item(f"chains/{level}.chains", build / "chains" / f"{level}.chains", f"make {short(level)}-chains",
                          "scan chains of the final netlist"))

    for level in LEVELS:
        activity = build / "activity"
        items.append(Item(f"activity/{level}.saif", activity / f"{level}.saif", "make virus-activity",
                          "activity of the workload run on the final netlist"))
        items.append(Item(f"activity/{level}_power.rpt", activity / f"{level}_power.rpt", "make virus-activity",
                          "power of that activity at TT"))

    top_ir = build / "ibis_top/ir"
    for stop in range(STOPS):
        items.append(Item(f"ir/u_tile_{stop}.png", top_ir / f"u_tile_{stop}.png", "make top-ir-levels",
                          f"static drop map of u_tile_{stop}, both levels"))
        items.append(Item(f"ir/u_tile_{stop}_125.png", top_ir / f"u_tile_{stop}_125.png", "make top-ir-levels",
                          f"static drop map of u_tile_{stop} at 1.25 times virus power"))
        items.append(Item(f"ir/u_tile_{stop}.csv", top_ir / f"u_tile_{stop}.csv", "make top-ir-levels",
                          f"static drop at every cell pin of u_tile_{stop}"))
    for name in IR_TABLES:
        items.append(Item(f"ir/{name}", top_ir / name, "make top-ir-levels", "static drop figures"))
    items.append(Item("ir/ibis_tile.ir", build / "ibis_tile/ir/ibis_tile.ir", "make tile-ir",
                      "the tile's own drop figures"))
    return items


def layouts(build):
    """The finished databases that the SDC files are written from, not handed over."""
    return [Item(f"{level}.{kind}", build / level / "finish" / f"{level}.{kind}", f"make {short(level)}-finish")
            for level in LEVELS for kind in ("def", "odb", "spef")]


def generated(out):
    items = [Item(f"sdc/{level}_{mode}.sdc", out / "sdc" / f"{level}_{mode}.sdc", "make handoff",
                  f"{mode} mode, constraints/{level}.sdc as the timer reads it on the finished layout")
             for level in LEVELS for mode in MODES]
    items.append(Item("logs/sdc.tcl", out / "logs/sdc.tcl", "make handoff", "the timer's script for the SDC files"))
    items += [Item(f"logs/{level}_{mode}.log", out / "logs" / f"{level}_{mode}.log", "make handoff",
                   f"the timer's log for sdc/{level}_{mode}.sdc")
              for level in LEVELS for mode in MODES]
    return items


def problems(items, build):
    found = []
    spef_missing = set()
    for item in items:
        if not item.source.is_file():
            found.append(f"{item.source} is missing ({item.run})")
            if item.path.startswith("spef/"):
                spef_missing.add(item.path.split("/")[1].rsplit("_", 1)[0])
        elif item.after is not None and item.after.is_file() and \
                item.source.stat().st_mtime < item.after.stat().st_mtime:
            found.append(f"{item.source} is older than {item.after} ({item.run} again)")
    if spef_missing:
        finish = " and ".join(str(build / level / "finish" / f"{level}.spef") for level in sorted(spef_missing))
        found.append("")
        found.append(SPEF_NOTE.format(finish=finish))
    return found


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def copy_with_hash(source, target):
    digest = hashlib.sha256()
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while block := reader.read(1 << 22):
            digest.update(block)
            writer.write(block)
    shutil.copystat(source, target)
    return digest.hexdigest()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        while block := reader.read(1 << 22):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    run = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if run.returncode:
        raise Missing(f"git {' '.join(arguments)}: {run.stderr.strip()}")
    return run.stdout


def verdict(log):
    if not log.is_file():
        return f"no verdict recorded ({log} is missing)"
    lines = log.read_text(errors="replace").strip().splitlines()
    last = lines[-1] if lines else ""
    return last if last.startswith("SIGNOFF ") else f"no verdict line at the end of {log}"


def collect(build, signoff, out):
    items = inputs(build, signoff)
    sdc_items = generated(out)
    found = problems(layouts(build) + items + sdc_items, build)
    if found:
        raise Missing("\n".join(found))

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changed:
        tree = f"uncommitted changes in {len(changed)} paths: {', '.join(changed)}"
    else:
        tree = "clean"

    rows = []
    hashes = {}
    for item in items:
        digest = copy_with_hash(item.source, out / item.path)
        hashes[item.path] = digest
        rows.append((item, digest))
    for item in sdc_items:
        rows.append((item, file_hash(item.source)))

    # Corners with the same extraction
    for item, digest in rows:
        if item.path.startswith("spef/") and not item.path.endswith("_SS.spef"):
            first = item.path.rsplit("_", 1)[0] + "_SS.spef"
            if hashes.get(first) == digest:
                item.note += ", the same file as SS (one set of extraction rules)"

    header = [
        f"# commit\t{commit}",
        f"# tree\t{tree}",
        f"# made\t{time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime())} by make handoff",
    ]
    for level in LEVELS:
        layout = build / level / "finish" / f"{level}.def"
        header.append(f"# layout {level}\t{file_hash(layout)}\t{layout}")
    for level in LEVELS:
        header.append(f"# sign-off {level}\t{verdict(signoff / (level + '.log'))}")
    header.append("path\tsha256\tbytes\trun\tsource\tnote")

    lines = header + [f"{item.path}\t{digest}\t{(out / item.path).stat().st_size}\t{item.run}\t{item.source}\t{item.note}"
                      for item, digest in rows]
    manifest = out / "MANIFEST.tsv"
    manifest.with_suffix(".new").write_text("\n".join(lines) + "\n")
    manifest.with_suffix(".new").rename(manifest)
    print(f"handoff: {len(rows)} files in {out}, commit {commit[:7]}, tree {'clean' if not changed else 'not clean'}")
    for level in LEVELS:
        print(f"handoff: sign-off {level}: {verdict(signoff / (level + '.log'))}")


def prepare(build, signoff, out):
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    found = problems(layouts(build) + inputs(build, signoff), build)
    if found:
        raise Missing("\n".join(found))
    (out / "logs").mkdir()
    (out / "sdc").mkdir()
    (out / "logs/sdc.tcl").write_text(SDC_SCRIPT)


def main(arguments):
    if len(arguments) != 4 or arguments[0] not in ("prepare", "collect"):
        print(__doc__, file=sys.stderr)
        return 2
    build, signoff, out = (pathlib.Path(text) for text in arguments[1:])
    try:
        (prepare if arguments[0] == "prepare" else collect)(build, signoff, out)
    except Missing as error:
        report = f"Nothing is handed over. Missing or stale inputs:\n\n{error}\n"
        out.mkdir(parents=True, exist_ok=True)
        (out / "MANIFEST.tsv").unlink(missing_ok=True)
        (out / "MISSING.txt").write_text(report)
        print(f"handoff: {report}", file=sys.stderr, end="")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
