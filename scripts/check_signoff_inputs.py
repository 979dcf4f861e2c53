#!/usr/bin/env python3
# ============================================================================
# check_signoff_inputs.py : every build file that sign-off reads is made by
#                           make signoff
# ============================================================================
"""Usage: check_signoff_inputs.py [MAKE_VARIABLE=VALUE ..]

Collects every path under build/ that signoff/ibis_tile.toml and
signoff/ibis_top.toml name, with the files they include. Asks make which
targets make signoff would build with every target out of date (make -n -B,
which runs no recipe; the arguments are passed to that make). Each path must
be one of them, so that a clean checkout builds it before the runs start.

Prints one line a path and exits 1 when any path is not among them, also
when a configuration cannot be read or names no build file, or when make
fails or its output names no target signoff.
"""

import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIGS = ["signoff/ibis_tile.toml", "signoff/ibis_top.toml"]


def fail(message):
    print("signoff-inputs FAIL: " + message)
    sys.exit(1)


def build_paths(value, found):
    """Every string under build/ in a parsed configuration."""
    if isinstance(value, str):
        if value.startswith("build/"):
            found.add(value)
    elif isinstance(value, dict):
        for item in value.values():
            build_paths(item, found)
    elif isinstance(value, list):
        for item in value:
            build_paths(item, found)


def config_paths(config, found, seen):
    if config in seen:
        return
    seen.add(config)
    path = os.path.join(ROOT, config)
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("cannot read %s: %s" % (config, error))
    build_paths(data, found)
    include = data.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        config_paths(name, found, seen)


def remade_targets(arguments):
    """Targets that make signoff would build in an empty build folder."""
    # -n runs no recipe (no recipe here calls make again), -B takes every
    # target as out of date, so the list does not depend on what build/
    # holds now, and --debug=b names each target that would be made.
    command = ["make", "-n", "-B", "--debug=b", "-C", ROOT, "BUILD=build"] + arguments + ["signoff"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail("make -n signoff exited with %d: %s"
             % (result.returncode, (result.stderr or result.stdout).strip()[-400:]))
    remade = set()
    for line in result.stdout.splitlines():
        line = line.strip()
        if line.startswith("Must remake target '") and line.endswith("'."):
            remade.add(line[len("Must remake target '"):-2])
    if "signoff" not in remade:
        fail("make -n signoff named no target signoff; its output was not understood")
    return remade


def main():
    arguments = sys.argv[1:]
    paths = set()
    seen = set()
    for config in CONFIGS:
        config_paths(config, paths, seen)
    if not paths:
        fail("the configurations name no file under build/")

    remade = remade_targets(arguments)

    missing = []
    for path in sorted(paths):
        if path in remade:
            print("built   %s" % path)
        else:
            print("MISSING %s" % path)
            missing.append(path)
    if missing:
        fail("%d of %d files that sign-off reads are not built by make signoff"
             % (len(missing), len(paths)))
    print("signoff-inputs PASS: make signoff builds all %d files under build/ that the "
          "sign-off configurations name" % len(paths))


if __name__ == "__main__":
    main()
