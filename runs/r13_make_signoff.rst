.. ===========================================================================
.. r13_make_signoff.rst : make signoff from a clean checkout
.. ===========================================================================

====================================
make signoff from a clean checkout
====================================

1 What make signoff builds
==========================

Sign-off reads the files that ``signoff/ibis_tile.toml`` and
``signoff/ibis_top.toml`` name under ``build/``: each level's synthesized
netlist, finished DEF and GDS, and the tile's LEF and Liberty views at SS,
TT and FF, ten files in all. From commit ``1c19d10`` on, ``make signoff``
has the make targets of these files as its prerequisites (``tile-finish``,
``tile-gds``, ``tile-views``, ``top-finish`` and ``top-gds``), so in a
clean checkout it builds both levels from the synthesis on before the
first run, and in a built one it starts no stage whose inputs are
unchanged. The configurations name ``build/`` itself, so make stops before
any stage when ``BUILD`` names another folder.

``make signoff-inputs`` (commit ``0f4b983``) asks make which targets
``make signoff`` would build with every target out of date (``make -n -B``,
which runs no recipe) and fails when a file that the configurations name
is not among them. On ``0f4b983`` it passes with all ten files. Its
self-test, ``make signoff-inputs-selftest``, runs it with the
prerequisites removed and must see it fail: the check then names all ten
files as missing and exits 1. The check itself, run in a checkout of
``993ac5e``, whose ``make signoff`` had no prerequisites, fails in the same
way with all ten files. Both targets are CI steps.

2 The whole sign-off from a clean checkout
==========================================

``make signoff CPUS=0-14`` ran in a clean clone of commit ``1c19d10`` with
an empty build folder and an empty HOME (``-j 8``, the default
thread count). Make built both levels first (build T23): the tile from
synthesis to its views in under 4 minutes, the top through finish and GDS
by 19 minutes after the start. T23's finished DEF and GDS have T21's
SHA-256 sums at both levels (tile DEF ``ce206a90ae8a560d``, GDS
``01b99e8f952a914f``; top DEF ``ff59a54f44c49f0f``, GDS
``8efc013595568049``), as the layout files are T21's.

The tile's run G53 then gave SIGNOFF PASS with 27 checks in 1,465 s:
setup +0.015 ps at SS, hold +8.4 ps at FF, 55.024 mW over the virus
window, static drop 0.447% (3.13 mV on VSS), die 9,891.7 um2, mutants 30
of 30 and 19 of 20 (survivor 107), record 33 of 33, every figure as G51's.
The locked limits did not lie beside the clone when G53 started, so its
lock check reads N/A; the lock check alone in the same clone afterwards
passes, 2 of 2 items (run G55). The locked limits were beside the clone
before the top's run started, and its lock check passes.

The top's run G54 followed with ``-j 8`` on the same build and the new top
bench tests, and gave SIGNOFF PASS with 30 checks in about 18,000 s: setup
+15.5 ps at SS in func and capture and +287.3 ps in shift, hold +3.4 ps at
FF in every mode, 628.3 mW over the virus window with each tile at the
55.02 mW of G53, static drop 1.318% on VDD (``u_tile_6``) and 1.590% on VSS
(11.1 mV, ``u_tile_4``) against 1.6%, drc on 432 of 2,160 windows, lvs,
routing (0 of 102,751 nets open), mutants 29 of 30 and 19 of 20
(survivors 7 and 101, as G50), levels reading G53, goals and record 34 of
34. These figures are G50's. Its ``exceptions`` audits ran one mode at a
time on one thread, about 50 minutes a mode. ``make signoff`` printed both
verdicts and ended without an error, about 5 hours 45 minutes after it
started.

Commit ``0f4b983`` adds the check of section 1 and its documents, and
leaves the ``signoff`` target as at ``1c19d10``, so these runs stand for it.

3 CI dry run
============

``.ci/run`` on a clean clone of ``0f4b983`` with an empty HOME and cores 7
to 14 (run V9) passes 37 of 37 steps in about 67 minutes, among them
``signoff-inputs`` and ``signoff-inputs-fault``. Both levels rebuild with
T21's DEF and GDS sums; flat timing reads setup +11.9 ps and hold +3.4 ps
(as F12), and the levels check reads 1.49% at the worst clock cell and
1.37% at the tiles' pins (as I21). A first attempt of this dry run, started
with an emptied environment rather than CI's, could not find the flow's kit
folder and failed 32 steps; it is not counted.

Excerpts: ``g53_tile_signoff.txt`` and ``g54_top_signoff.txt``.
