.. ===========================================================================
.. r10_rebuild.rst : build T19 from clean clones, make signoff and release 1.2
.. ===========================================================================

==============================================
Build T19, make signoff and release 1.2
==============================================

1 Build
=======

Build T19 is commit ``028bc8e`` built from nothing in two clean clones on
a machine whose build folders were empty: a release clone, which ran
``make tile-finish tile-gds tile-views``, then ``make top-finish top-gds
top-views``, at 8 threads, and a clone that ran ``.ci/run`` with an empty
HOME (the CI dry run below). The commits after ``cb44443`` change no RTL,
constraint or layout script. The two clones' finished layouts have the same
SHA-256 sums (first 16 digits given):

==================================  ====================
File                                SHA-256
==================================  ====================
``ibis_tile/finish/ibis_tile.def``  ``e62b044c2c45e752``
``ibis_top/finish/ibis_top.def``    ``821104bdaf828e29``
``ibis_tile/gds/ibis_tile.gds``     ``605dc1e17ded69bd``
``ibis_top/gds/ibis_top.gds``       ``014c8a4705daab10``
==================================  ====================

No sums of T18's layouts were kept. The layout pictures that the flow draws
from T19's finished databases are byte for byte the pictures committed from
T18 (``runs/t18_ibis_top_finish.png`` and ``runs/t18_ibis_tile_finish.png``),
and the flow's reports read the same slack at both levels (tile setup
+2.4 ps at SS and hold +4.1 ps at FF, top +8.2 ps and +4.1 ps), and the CI
dry run's flat timing (F9) and levels check (I17) read what F8 and I16 read
on T18.
The release clone's virus activity (P9) gives 55.29 mW a tile and 610.72
mW with the tiles at TT, as P8 did.

2 CI dry run
============

``.ci/run`` on a clean clone of commit ``028bc8e`` with an empty HOME ended
with 34 of 34 steps passed in 76 minutes (4,580 s), while the release clone
built and signed off beside it. Its flat timing (F9) reads setup +4.3 ps in
func and capture and hold +1.8 ps in every mode; its levels check (I17)
reads the worst clock cell at 1.59% (11.13 mV, ``u_tile_6`` VDD), the
worst cell at 1.89% (``u_tile_5`` VDD), the tile at its clock cells 0.44%
and the top at the tiles' pins 1.32% (``u_tile_4`` VSS).

A first attempt ran ``.ci/run`` with the environment cleared as well, and
31 of 34 steps failed at once for want of ``FLOW_HOME``; CI keeps the
machine's environment and empties only HOME, so that attempt is not
counted.

3 The grid target and the tile pitch
====================================

The plan's grid target of 1.1% from the bumps to any tile's pins is missed
on T18 and T19 at 1.32% (I16, I17), and the hand-off notes name the cause:
the M8 current from each tile's middle to the nearest bump columns, which
lie at a different offset under each tile. A pitch on the bump grid had not
been tried. Run I18 tries it at placement, with the top's analysis
(``flow/top/ir.tcl`` and ``scripts/ir_levels.py solve``) fed with a table of
every instance's power: each tile at its virus power of 55.29 mW and every
other instance at 1 nW, so that only the tiles' current flows and the
top's own cells, which add about 0.1 to 0.3 mV at the tiles' pins on T19,
are left out of both sides alike.

- Base: T19's placed top (pitch 165.888 um, channels 9.67 um).
- Trial: the patch ``runs/i18_bump_pitch.patch`` on commit ``028bc8e``,
  built to placement at 4 threads: a channel of 3.7 um, which the tile grid
  of 0.432 um rounds to a pitch of 159.84 um (four bump pitches less
  0.16 um) and a channel of 3.62 um; an edge space of 24.624 um, so that
  each tile's lower-left corner lies 4.6 to 3.5 um east of a bump column;
  the M7 pitch at a sixteenth of the new tile pitch (9.99 um, 2.4975 um
  over the tiles); and the M7 straps kept 2 um inside the core, since the
  two outermost straps over the tile band found no M8 strap to join at the
  new die width (check_power_grid stopped on them).

The worst drop at the tiles' M6 pins under an M7 via (the levels check's
"top at tile pins") reads as follows, in mV at 0.7 V.

=====  ============================  ============================
Net    Base, tiles only              Trial, tiles only
=====  ============================  ============================
VDD    9.18 (1.31%), ``u_tile_6``    5.16 (0.74%), ``u_tile_0``
VSS    9.00 (1.29%), ``u_tile_4``    6.69 (0.96%), ``u_tile_0``
=====  ============================  ============================

On the base every tile reads differently (VDD 3.83 to 9.18 mV), and on the
trial all eight within 0.15 mV of each other. The base's figures lie within
0.1 to 0.3 mV of T19's whole analysis with the top's own cells (9.20 and
9.26 mV, I17), so the trial would read about 1.0% with them, within the
1.1% target. The trial placed with setup +53.0 ps (base +54.4 ps) and
94,976 cells (85,333), and was not routed.

The requirements state that the tile row is off the bump pitch, so that
each instance sees a different bump offset, and the plan draws the tile
pitch at about 170 um. A row on the bump pitch changes what the
requirements fix, so it is not taken into the design: the grid target
stays listed in ``signoff/pending`` with this finding. With the row as it
is, the three grid changes tried (I12 to I14) brought it to 1.32% and no
further.

4 make signoff
==============

``make signoff`` (``-j 8``) ran in the release clone once T19 was built,
beside the CI dry run: the tile's whole run G37 and then the top's whole
run G38, each in its own folder under ``build/signoff``, with sign-off's
power counted over the virus window at both levels.

- G37, ``ibis_tile``: SIGNOFF PASS with 28 checks in 1,453 s; setup +5.6 ps
  at SS and hold +5.7 ps at FF in every mode, 54.49 mW, static drop 0.493%
  on VDD and 0.490% on VSS against 0.8%, mutants as G34. Excerpt
  ``g37_tile_signoff.txt``.
- G38, ``ibis_top``: SIGNOFF PASS with 30 checks; setup +20.3 ps at SS in
  func and capture and +193.4 ps in shift, hold +4.1 ps at FF in every
  mode, 615.9 mW with each tile at G37's 54.49 mW, static drop 1.297% on
  VDD at ``u_tile_5`` and 1.570% on VSS at ``u_tile_4`` against 1.6%, drc
  on 432 of 2,160 windows, routing (6 of 6 items), levels, goals and record
  (34 of 34 figures). Its checks ended in this order: function checks (938
  s), grid, drc (4,542 s), lvs, crossings, placement, parasitics,
  electrical, slack (6,150 s), corners, power (11,056 s), macros, the
  constraint audits (14,166 s), ir (14,707 s) and routing (16,159 s).
  Excerpt ``g38_top_signoff.txt``.

The whole ``make signoff`` took 294 minutes and printed both verdicts.
``signoff/pending`` holds the project's row ``ibis_top_levels_grid``, so
``--release`` was not given.

5 The drop analysis at sign-off's currents
==========================================

Until now the project's top analysis and sign-off's ir check were set side
by side at different powers (*Release sign-off of build T18*, section 3:
the analysis took each tile at 55.29 mW and the top's cells at their own
activity, 168 mW, where sign-off took 54.49 mW and 180.05 mW), and read
5.5% above sign-off on VDD and 2.5% below on VSS. ``make top-ir-agreement``
now gives the analysis sign-off's currents: each of the top's instances
takes its row of the top run's ``power/instances.tsv``, and each tile the
power of the tile's run, which the top's run adds to each copy. Only the
network models then differ.

Run I19 reads G38's table and G37's power on T19 (``make
build/ibis_top/ir_agreement/worst.csv``): 180.05 mW of the top's own cells
and 54.49 mW a tile. The worst drop of each net, in mV at 0.7 V:

====  ======================  =========================  ==========
Net   Analysis                Sign-off, G38's ir check   Difference
====  ======================  =========================  ==========
VDD   9.444, ``u_tile_5``     9.077, ``u_tile_5``        +4.0%
VSS   10.564, ``u_tile_4``    10.989, ``u_tile_4``       -3.9%
====  ======================  =========================  ==========

Both lie within 5% of sign-off's figure, so the per-instance and clock
cell figures of the levels check (I17) rest on an analysis that agrees with
sign-off. At single tiles the two differ more where the drop is small
(``u_tile_1`` on VDD: 3.97 mV against sign-off's worst pin of 3.34 mV),
since the analysis reads a tile's drop at the node behind its pin links and
sign-off at the pins themselves. Once G38 had ended, ``make top-ir-agreement ir-agreement-selftest`` with
``SIGNOFF_TOP`` and ``SIGNOFF_TILE`` at G38 and G37 read sign-off's figures
from G38's ``report.json`` (9.08 mV and 11.0 mV, as its ir items round
them) and passed: +4.0% on VDD and -4.0% on VSS. Its self-test, with the
analysis' drops 10% high, failed on both nets as it must.

6 Hand-off
==========

``make handoff`` at commit ``028bc8e`` on T19 (run H4) wrote 67 files into
``build/handoff`` with a clean tree, and its manifest gives SIGNOFF PASS for
G37 and G38. Its SPEF files are those of G37 and G38, and its drop maps
those of the release clone's levels check, which reads as I17. The folder is
not committed.
