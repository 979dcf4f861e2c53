.. ===========================================================================
.. release_notes.rst : contents and open items of each release
.. ===========================================================================

=====================
ibis-rs release notes
=====================

1 Release 1.3
=============

Release 1.3 is commit ``ecf38f3``. Its layout is build T21 (commit
``4f74133``); the commits between them change no RTL, constraint or layout
script, and add the saturate runs to the top bench and the pin-middle link to
the levels check (*ibis-rs run register*, record of the RTL repairs and build
T21). Against release 1.2 it mends the four faults of section 2.5 in the
RTL, adds a test for each to the benches, makes flat timing fail on
negative slack, and lays both levels out again: the tile pitch is fixed at
16 M7 pitches (165.888 um), the tile is widened to 155.9 um for it, the
tile's ECO repairs hold to 6 ps and the top's pads hold at the tiles' input
pins to 7 ps.

1.1 Contents
------------

The release contains what release 1.2 contains (section 2.1), with the
mended RTL and benches, built as build T21. The hand-off folder of run H5
holds it, listed in its manifest (commit ``ecf38f3``, clean tree), with the
SPEF files of runs G51 and G50 (*ibis-rs run register*, record of release
1.3).

1.2 Sign-off
------------

The verdicts of the whole sign-off runs at commit ``ecf38f3`` are given in
the following table. Each ran ``signoff run`` with no option but ``-j``.

=========  =====  ========  ==============================================
Level      Run    Commit    Verdict
=========  =====  ========  ==============================================
ibis_tile  G51    ecf38f3   SIGNOFF PASS, 28 checks passed
ibis_top   G50    ecf38f3   SIGNOFF PASS, 30 checks passed
=========  =====  ========  ==============================================

The two runs ran side by side (the tile with ``-j 3``, the top with ``-j
12``) rather than one after the other by ``make signoff``, so the top's
levels check read the tile's earlier run G45 at commit ``4f74133``, whose
GDS and RTL are those of G51 and whose figures are the same. The tile's run reads setup +0.015 ps at SS
and hold +8.4 ps at FF, 55.02 mW over its virus window and a static drop of
0.447% against 0.8%. The top's run reads setup +15.5 ps at SS and hold +3.4
ps at FF in every mode, 628.3 mW with each tile at 55.02 mW, and a static
drop of 1.318% on VDD and 1.590% on VSS against 1.6%. Its drc check read
432 of 2,160 windows, and its routing, levels, goals and record checks
passed. ``signoff/pending`` holds one row of the project's own,
``ibis_top_levels_grid`` (section 1.4), so ``signoff run --release`` was
not run.

1.3 Virus IR
------------

The levels check on T21 (run I21) reads, at 1.25 times virus power, 2.19%
at any cell and 1.87% at a clock cell on VDD (``u_tile_5``), and 2.12% and
1.76% on VSS, against 3% and 2%. The project's top analysis, given the
currents of G50 and G45, reads 2.4% over G50's ir figure on VDD and 4.7%
under it on VSS, within the comparison's 5% (run I22).

1.4 Open items
--------------

These items are open in release 1.3.

- The top's drop at the tiles' pins reads 1.37% at the virus window's power
  (run I21), over the plan's 1.1% grid target, and is listed in
  ``signoff/pending``.
- The tile's setup margin at sign-off is nil (+0.015 ps at SS).
- Sign-off's static drop of the top on VSS lies 0.07 mV within its limit
  (1.590% against 1.6%).
- The worst clock cell lies 0.74 mV within its limit at virus power (run
  I21).
- The self-test of the project's top analysis against sign-off, which
  makes the analysis' drops 10% high, fails on T21: the VSS figure then
  reads 4.8% over sign-off's, within the comparison's 5% (run I22). A copy
  with each net's drop 10% over sign-off's fails on both nets (run I23).
- One mutant survives at the tile and two at the top, and none can change
  an output.
- The levels check links a tile's current to the nearest grid node within
  272 dbu of a pin middle that falls between V6 cuts.
- The top's registers, grouped by their nearest tile, are clocked 483.5 to
  504.4 ps after ``ring_clk`` at SS on average (21 ps).
- The top counts 89,654 cells against 78,337 in release 1.2, most of them
  buffers that placement adds on the cluster wires.
- Sign-off's DRC deck ran on sampled windows of each die.
- ``make signoff`` in a checkout of this release starts the sign-off runs
  without building anything, so in a clean checkout every check that reads
  a build file fails and the tile's run ends in SIGNOFF FAIL. Build both
  levels first with ``make tile-finish tile-gds tile-views top-finish
  top-gds``. On main from commit ``1c19d10`` on, ``make signoff`` builds
  these files itself.

2 Release 1.2
=============

Release 1.2 is commit ``028bc8e``. Its layout is build T19, which a clean
clone of that commit built from nothing, and which reads as T18 of release
1.1 in every figure (*ibis-rs run register*, record of build T19). Against
release 1.1 it changes no RTL, constraint or layout script: sign-off's power,
and with it sign-off's static drop, counts the workload over its steady
virus window at both levels, and ``make signoff`` ran from the clean clone
end to end, the tile and then the top.

2.1 Contents
------------

The release contains what release 1.1 contains (section 3.1), built again
from commit ``028bc8e``. The hand-off folder of run H4 holds it, listed in
its manifest, with the SPEF files of runs G37 and G38.

2.2 Sign-off
------------

``make signoff`` (``-j 8``, no further options) gave the following
verdicts.

=========  =====  ========  ==============================================
Level      Run    Commit    Verdict
=========  =====  ========  ==============================================
ibis_tile  G37    028bc8e   SIGNOFF PASS, 28 checks passed
ibis_top   G38    028bc8e   SIGNOFF PASS, 30 checks passed
=========  =====  ========  ==============================================

The tile's run reads 54.49 mW over its virus window and a static drop of
0.493% on VDD and 0.490% on VSS against 0.8%. The top's
run reads setup +20.3 ps at SS and hold +4.1 ps at FF in every mode, 615.9
mW with each tile at 54.49 mW, and a static drop of 1.297% on VDD and
1.570% on VSS against 1.6%. Its drc check read 432 of 2,160 windows, and
its routing, levels, goals and record checks passed. The whole command took
294 minutes.
``signoff/pending`` holds one row of the project's own,
``ibis_top_levels_grid`` (section 2.4), so ``signoff run --release`` was
not run.

2.3 Virus IR
------------

The levels check on T19 (run I17) reads as I16 did on T18 (section 3.3):
at 1.25 times virus power, 2.37% at any cell and 1.99% at a clock cell on
VDD, 2.24% and 1.91% on VSS, against 3% and 2%.

2.4 Open items
--------------

These items are open in release 1.2.

- The top's drop at the tiles' pins reads 1.32% at the virus window's power,
  over the plan's 1.1% grid target, and is listed in ``signoff/pending``. A
  trial with the tile pitch on the bump grid read 0.96% with the tiles'
  current alone (run I18), but the requirements fix the tile row off the
  bump pitch.
- The worst clock cell lies 0.07 mV within its limit at virus power.
- The project's top analysis agrees with sign-off within 4.0% on each net
  at the same currents (run I19), but reads up to 19% higher at single
  tiles where the drop is small.
- One mutant survives at each level, and neither can change an output.
- The top's leaf registers spread over 24 ps at SS, and the trunk steps
  around the spine's via stacks.
- Sign-off's DRC deck ran on sampled windows of each die.

2.5 Faults found after the release
----------------------------------

Directed tests at the top's ports found four faults in the RTL of release
1.2, and each has a test in the benches that fails on it. Main mends them
from commit ``78a2bdc`` on, and flat timing there fails on negative slack
(*ibis-rs run register*, record of the RTL repairs and build T21). Build
T21 lays the mended RTL out, and both levels give SIGNOFF PASS on it at
commit ``ecf38f3`` (runs G51 and G50), which is release 1.3 (section 1).

- A filter counter at 255 steps down on an eviction, so a cluster whose
  lines in one counter's regions pass 255 stops getting snoops that it
  needs, and ``ERROR.evict_underflow`` can be set although fills and
  evictions balance. This loses snoops.
- A register transfer acknowledged just after the ring reset pin falls can
  return ``rp_rdata`` 0 with ``rp_err`` 0.
- With both resets at their minimum lengths the register master can carry
  out the register port's request from before the resets, and from an
  unknown start the netlist leaves control outputs unknown after reset.
- A completion's hole wait counts from its entry into the completion
  buffer rather than from the cycle it becomes the head.

3 Release 1.1
=============

Release 1.1 is commit ``a18070b``. Its layout is build T18, which the CI
clone of commit ``cb44443`` made. The commits after ``cb44443`` change no
RTL, constraint or layout script. Both levels are signed off on it with the
release bars applied, and it meets the virus IR requirement (section 3.3).
Against release 1.0 it changes the power grids of both levels and the
levels check, which now takes the tile's own drop at the virus window's
activity (*ibis-rs run register*, record of the virus power in the levels
check and both grids).

3.1 Contents
------------

The release contains the following, each built by the make target given in
*ibis-rs hand-off notes*, section 2.1. The hand-off folder of run H3 holds
them, listed in its manifest.

- The RTL, frozen at commit ``ab636dc``, and the benches of both levels,
  with the ready rule of the data input port.
- ``ibis_tile``: routed, filled and streamed layout, scan netlist, abstract
  LEF and Liberty views at SS, TT and FF.
- ``ibis_top``: routed and filled layout with the eight tiles merged into its
  GDS, scan netlist and views.
- SPEF of each level at SS, TT and FF from the release sign-off runs, and SDC
  of each level in func, shift and capture.
- Chain definition files of both levels, the virus activity of each level on
  its final netlist with its power, and the static drop maps of each tile
  instance at virus power and at 1.25 times it, with each rail's bump pads
  drawn, and a CSV of every cell pin's drop.

3.2 Sign-off
------------

The verdicts of the release sign-off runs are given in the following table.
Both ran ``signoff run --release`` with ``-j 8`` on the build of the clean
CI clone.

=========  =====  ========  ==============================================
Level      Run    Commit    Verdict
=========  =====  ========  ==============================================
ibis_tile  G29    d39efb4   SIGNOFF PASS, 28 checks passed, release bars
ibis_top   G31    a18070b   SIGNOFF PASS, 30 checks passed, release bars
=========  =====  ========  ==============================================

The files that the tile's checks read are the same at ``d39efb4`` and
``a18070b``: the commit between them renews the top's size, placement and
routing figures in ``runs/signoff.csv`` (run G30). G31's levels check read
the tile's run G29. ``signoff/pending`` is empty at both commits.

3.3 Virus IR
------------

The project's levels check takes both levels at the virus window's power
(55.3 mW a tile, 610.7 mW with the tiles at TT) and adds each tile's own drop
to the top's at that instance's pins (run I16). At 1.25 times virus power the
worst instance reads, per rail:

====  ======================  =========================================
Rail  Any cell (limit 3%)     Clock cell (limit 2%)
====  ======================  =========================================
VDD   2.37%, ``u_tile_5``     1.99%, ``u_tile_5`` and ``u_tile_6``
VSS   2.24%, ``u_tile_4``     1.91%, ``u_tile_4``
====  ======================  =========================================

The hand-off notes at commit ``792b283``, section 7, give every instance of
run I16 with its bump offset.

3.4 Open items
--------------

These items are open in release 1.1.

- The top's drop at the tiles' pins reads 1.32% at the virus window's power,
  over the plan's 1.1% grid target. The tile pitch is not on the bump grid.
- The worst clock cell lies 0.07 mV within its limit at virus power.
- Sign-off's power, and so its ir check, averages the whole workload run,
  49.5 mW a tile, 10% below the virus window. Main counts it over the
  window from commit ``b560209`` on, and there the top reads 1.570% on VSS
  against 1.6% (run G35); no whole run of the top was made so.
- One mutant survives at each level, and neither can change an output.
- The top's leaf registers spread over 24 ps at SS, and the trunk steps
  around the spine's via stacks.
- Sign-off's DRC deck ran on sampled windows of each die.

4 Release 1.0
=============

Release 1.0 is commit ``2e3f60c``. Its layout is build T17, which the CI
clone of commit ``6edc911`` made, with both GDS files streamed again at
commit ``3040958`` so that they hold no dates. The commits after ``6edc911``
change no RTL, constraint or layout script. Both levels are signed off on
it, and it does not meet the virus IR requirement (section 4.3).

4.1 Contents
------------

The release contains the following, each built by the make target given in
*ibis-rs hand-off notes*, section 2.1. The hand-off folder of run H2 holds
them, listed in its manifest.

- The RTL, frozen at commit ``ab636dc``, and the benches of both levels.
- ``ibis_tile``: routed, filled and streamed layout, scan netlist, abstract
  LEF and Liberty views at SS, TT and FF.
- ``ibis_top``: routed and filled layout with the eight tiles merged into its
  GDS, scan netlist and views.
- SPEF of each level at SS, TT and FF from the release sign-off runs, and SDC
  of each level in func, shift and capture.
- Chain definition files of both levels, the virus activity of each level on
  its final netlist with its power, and the static drop maps of each tile
  instance.

4.2 Sign-off
------------

The verdicts of the release sign-off runs are given in the following table.

=========  =====  ========  ==============================================
Level      Run    Commit    Verdict
=========  =====  ========  ==============================================
ibis_tile  G24    e75ecac   SIGNOFF PASS, 27 checks passed
ibis_tile  G22    3040958   SIGNOFF PASS, 28 checks passed
ibis_top   G25    2e3f60c   SIGNOFF PASS, 29 checks passed
=========  =====  ========  ==============================================

The files that the tile's checks read are the same at ``e75ecac`` and
``2e3f60c``. G24 ran in a worktree with no copy of the locked limits beside
it, so its lock check was not applicable. G22 and G25 passed that check.
G25's levels check read the tile's run G22, whose GDS and RTL are those of
G24. ``signoff run --release`` was not run, because ``signoff/pending`` is
not empty.

4.3 Open items
--------------

These bars are open in release 1.0.

- The virus IR requirement is not met. With the tile's own drop at the
  virus window's activity (run I11), ``u_tile_5`` reads 2.44% on VDD at its
  worst cell at the window's power, 3.05% at 1.25 times against 3%, and
  twelve of the sixteen instance rails miss 2% at a clock cell at 1.25 times
  (worst 2.91%, ``ibis_top_levels_clock``). The tile's own drop at its clock
  cells is 1.10% and the top's at the tiles' pins up to 1.64%.
- The instance maps and the levels report in the hand-off folder are those
  of run I9, which took the tile's own drop at a uniform toggle rate (42.2
  mW) and read 2.15% at the worst cell. The hand-off notes at commit
  ``da4952c``, section 7, give the figures of I11.
- Sign-off takes the power of the whole workload run, 49.3 mW a tile, which
  is 11% below the 55.1 mW of its steady virus window, so its ir check
  (1.563%) does not judge virus power.
- The tile's flow reads setup -2.2 ps at SS on ``cw_out_data``, where
  sign-off reads +2.3 ps (``ibis_tile_finish_setup``).
- Two mutants survive at each level. Mutant 107 of the tile and mutant 99 of
  the top cannot change an output. The other two change only when
  ``cl_din_ready`` rises, and the release's interface gives no rule for
  that. Main states the rule after the release, and its benches catch both.
- The top's leaf registers spread over 23 ps at SS, and the trunk steps
  around the spine's via stacks.
- Sign-off's DRC deck ran on sampled windows of each die.
- The static drop maps of each instance are drawn at virus power only, and
  show no bump offset.
