.. ===========================================================================
.. r12_release.rst : release 1.3, the hand-off of build T21
.. ===========================================================================

==========================================
Release 1.3 and the hand-off of build T21
==========================================

1 Release
=========

Release 1.3 is commit ``ecf38f3``, on which both levels give SIGNOFF PASS
with the mended RTL: the tile's whole run G51 (``-j 3``, 28 checks) and the
top's whole run G50 (``-j 12``, 30 checks), both recorded in *RTL repairs,
the flat timing gate and build T21*, section 4. The two runs ran side by
side, so the top's levels check read the tile's run G45 at commit
``4f74133`` (same GDS and RTL as G51, same figures). ``make signoff`` was
not run for this release, and ``signoff run --release`` was not run, since
``signoff/pending`` holds the row ``ibis_top_levels_grid``.

2 Hand-off
==========

``make handoff`` ran in a checkout of commit ``ecf38f3`` on build T21, with
``SIGNOFF_RELEASE`` set to a folder that holds the runs G51 (tile) and G50
(top) with their logs (run H5). It wrote 67 files into ``build/handoff``
with a clean tree, and its manifest gives SIGNOFF PASS for both runs, the
tile DEF ``ce206a90ae8a560d`` and the top DEF ``ff59a54f44c49f0f`` of T21,
and the top GDS ``8efc013595568049`` (excerpt ``h5_handoff_manifest.txt``).
The SS, TT and FF SPEF files of each level are the same file, since the
kit has one set of extraction rules. The drop maps and tables are those of
the levels check on T21 (run I21). The folder is not committed.

3 Drop analysis against sign-off
================================

``make top-ir-agreement`` at commit ``5ad387a`` on T21 (run I22), with
``SIGNOFF_TOP`` at G50 and ``SIGNOFF_TILE`` at G45, gives the project's top
analysis the currents of those runs (188.07 mW of the top's own cells,
55.02 mW a tile) and compares its worst drop on each net with G50's ir
figure (excerpt ``i22_top_ir_agreement.txt``):

===  ==============  ===========  ==========  ============
Net  Project         Sign-off     Difference  Worst node
===  ==============  ===========  ==========  ============
VDD  9.456 mV        9.230 mV     +2.4%       ``u_tile_6``
VSS  10.576 mV       11.100 mV    -4.7%       ``u_tile_4``
===  ==============  ===========  ==========  ============

Both nets lie within the comparison's 5%, and the check passes. On T19 (run
I19) the same comparison read +4.0% and -4.0%. At the tiles with the least
drop the analysis reads up to 12% over sign-off's worst pin on VDD
(``u_tile_1``, 3.776 against 3.359 mV), and on VSS it reads under sign-off
at every tile, by 3.8% to 7.8%.

The levels check adds the tile's own drop to this analysis at the tiles'
pins, so on VSS it can read low by as much. Raising each VSS figure of I21
by the 7.8% of the worst tile, the whole sum and not only the top's part,
the worst VSS clock cell reads 10.61 mV (``u_tile_5``, 1.52%, 1.89% at 1.25
times) against 11.20 mV, and the worst VSS cell 12.80 mV (``u_tile_4``,
1.83%, 2.29% at 1.25 times) against 16.80 mV. Both stay within their
limits. On VDD the analysis reads over sign-off at every tile.

``make ir-agreement-selftest`` makes the analysis' drops 10% high and must
fail on both nets. It fails on VDD only (+12.7%); VSS then reads 4.8% over
sign-off's figure, inside 5%, because the analysis starts 4.7% under it.
The self-test therefore fails on T21, and stays as it is, listed as a miss:
a planted error of 10% is not sure to leave the 5% window when the analysis
starts near the window's far edge.

``make ir-agreement-fault`` (commit ``d54b449``, run I23) sets each net's
drop 10% over sign-off's figure instead, 10.153 mV on VDD and 12.210 mV on
VSS, and the comparison fails on both nets (+10.0% each), as it must. With
the VSS line taken out of the agreement report, the target stops with an
error and runs no comparison.

4 Clock
=======

The finish stage's balance report of T21 groups the top's registers by the
tile that each lies nearest. At SS the groups' mean clock arrival runs from
483.5 to 504.4 ps after ``ring_clk`` (21 ps), and each group lies within 2.8
ps of its tile's registers at SS and FF; over all, the tiles' registers are
clocked at 492.6 ps and the top's at 495.0 ps at SS, and 350.6 and 353.3 ps
at FF. The hand-off notes of release 1.2 gave a spread of 24 ps on T18
(474.8 to 498.2 ps); how that figure was read is not recorded, so the two
are not compared.

5 Open
======

- The self-test of ``make top-ir-agreement`` fails on T21 (section 3); the
  fault copy of I23 fails on both nets as it must.
- The items of the release notes, section 1.4.
