.. ===========================================================================
.. r7_signoff.rst : whole sign-off of both levels on one build
.. ===========================================================================

====================================
Whole sign-off of both levels
====================================

1 Build
=======

Both whole runs read the build that the CI clone of commit ``6edc911`` made
(top T17, tile as in R7), with its checkout moved to commit ``3040958``. The
commits between them change only documents, records, the pending list and
the GDS stream, so the stages' content stamps left every layout stage in
place and ``make top-gds`` streamed both GDS files again. The tile's GDS
of that stream is byte for byte the same as a second stream of the same DEF.

The runs were started by a script that gives the two commands of
``make signoff``, with ``-j 8`` and with ``--record`` on the top's run, and
writes their output beside the build. The tile's run G24 at commit
``e75ecac``, which adds the bench run ``+test=reservation``, read a copy of
the same tile build in a worktree of its own, with ``-j 4`` beside the top's
run. That worktree had no copy of the locked limits beside it, so its lock
check was not applicable. ``signoff lock`` passes on main, and G22 and G23
passed that check.

2 Routing check
===============

The top's earlier whole run G15 was stopped for memory while its routing
check ran. Its first strip had then written 38 markers, which were taken as
the check's result. The check reads every strip twice, with the design rule
engine's tiles 17 um and then 21 um wide, and keeps only a marker that both
readings give. On T17 (run G21) the first reading gave 373 markers in 11
strips and the second 150, with none in common, so the check passed. The
one-net markers of the first reading lie on via stacks whose pieces the GDS
merges into one rectangle. The router's own engine, given the first
reading's tiling, read none of the markers in three boxes around them.

Run with the machine to itself and ``-j 8``, the check took 37 minutes,
against about 20 minutes a strip in G15, which shared the machine with two
other runs.

3 GDS stream
============

Two streams of one DEF differed only at byte 22, the library's date, so a
top run in another build than the tile's counted the tiles at their Liberty
power (runs G16 and G18). The stream now writes no dates, and two streams
of the tile's DEF give the same bytes.

4 Results
=========

The results of the whole runs are given in the following table.

=========================  ===============  ===============  =================
Figure                     Tile, G24        Tile, G22        Top, G25
=========================  ===============  ===============  =================
verdict                    SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
checks passed              27               28               29
setup at SS                +2.3 ps          +2.3 ps          +19.9 ps
hold at FF                 +7.1 ps          +7.1 ps          +4.5 ps
static drop, VDD and VSS   0.751%, 0.730%   0.751%, 0.730%   1.446%, 1.563%
power, workload run at TT  49.3 mW          49.3 mW          533.2 mW
mutants, all and control   29/30, 19/20     29/30, 17/20     passes, 2 survive
DRC windows sampled        36 of 112        36 of 112        432 of 2,160
=========================  ===============  ===============  =================

The top's first whole run G23 (commit ``3040958``) passed 22 checks and
ended with its working session before routing, clocks, sdc, constrained,
exceptions, levels, goals and record reported. The second, G25 at commit
``2e3f60c`` on the same build, beside the layout trials I12 to I15, ended
in SIGNOFF PASS after 14,072 s: slack at 3,329 s, drc at 3,736 s, lvs at
6,394 s, the constraint audits by 11,190 s and routing last. Its levels check read
the tile's run G22. The excerpt is ``runs/g25_top_signoff.txt``, and
``runs/signoff.csv`` holds its recorded figures.

The hand-off folder was made from this build at commit ``2e3f60c`` (run H2,
51 files), and its manifest gives both verdicts. H1 at ``e75ecac`` gave no verdict for
the top.

The levels check of the project on this build was later found to take the
tile's own drop at 42.2 mW instead of the virus window's 55.1 mW. Corrected
(run I11, *ibis-rs run register*, grids of both levels), the build misses
the virus IR requirement at ``u_tile_5`` (3.05% at 1.25 times virus power)
and at twelve instance rails' clock cells.

5 Not checked
=============

- ``signoff run --release``, since ``signoff/pending`` holds two rows.
- A whole run of the top takes about four hours here, so it must start at
  the beginning of a working session.
