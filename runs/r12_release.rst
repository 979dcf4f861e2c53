.. ===========================================================================
.. r12_release.rst : release 1.3 and further sign-off draws
.. ===========================================================================

======================================
Release 1.3 and further sign-off draws
======================================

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

5 Further draws of sign-off's DRC windows
=========================================

Sign-off's drc check reads 36 of the tile's 112 windows of 10 um and 432 of
the top's 2,160, and ``--seed`` draws others. Runs D1 to D5 (tile, seeds 1
to 5) and D6 to D8 (top, seeds 1 to 3) ran ``signoff run --only drc --seed
N`` on build T21, from commits ``4a93cb5`` to ``ae9d61d``, whose layout files
are T21's. Every draw passes with no marker in a judged rule, as G51 and G50
do, and the markers of the rules that stock blocks break too are given in
the following table.

=====  =====  ====  =======================  ======
Run    Level  Seed  Markers in stock rules   Result
=====  =====  ====  =======================  ======
G51    tile         28,648 in 10 rules       pass
D1     tile   1     26,185 in 10 rules       pass
D2     tile   2     27,733 in 11 rules       pass
D3     tile   3     28,440 in 11 rules       pass
D4     tile   4     27,494 in 10 rules       pass
D5     tile   5     29,902 in 11 rules       pass
G50    top          970,062 in 17 rules      pass
D6     top    1     957,210 in 17 rules      pass
D7     top    2     955,974 in 17 rules      pass
D8     top    3     962,973 in 17 rules      pass
=====  =====  ====  =======================  ======

Draws can overlap, and the windows that they cover together were not
counted, so neither die has been checked whole.

6 Further draws of sign-off's mutants
=====================================

Sign-off's mutant check with ``--seed 1`` at commit ``ae9d61d`` drew other
mutants: the tile's bench caught 28 of 30 and 19 of 20 (run M11), and the
top's 27 of 30 and 17 of 20 (run M12), all within the bars of 26 and 14.
Each survivor was read against *ibis-rs ports, formats and registers*, and
the verdicts are given in the following table. A test was added where the
change can alter an output; its entry in the bench's run list is given.

=====  ======  ===========================================  ===========================================
Level  Mutant  Change                                       Verdict
=====  ======  ===========================================  ===========================================
tile   14      ``reserve_valid`` stuck at 1 in the match    can change an output: a CW flit repeating the
               of a bounced CW flit with the reservation    header of a claimed reservation meets a CCW
                                                            flit with one entry free, and both are
                                                            taken; test ``header_reuse``
                                                            (``reservation,header_reuse``)
tile   30      ``hit`` stuck at 1 in the snoop queue's      cannot change an output while the cluster
               overflow                                     keeps the rule of at most 4 stall cycles:
                                                            the queue grows only in a stall with a hit,
                                                            so a full queue stalled once more is a
                                                            fifth stall
tile   98      the CCW injector marks a slot that another   can change an output: the stop waits for a
               stop has marked                              reserved empty slot that never comes; test
                                                            ``ccw_mark`` (``hole_wait,starve,ccw_mark``)
top    3       ``u_tile_4``: the ejection tie turn stuck    test ``eject_ties`` (``random,eject_ties,
               at CCW                                       mark_wait``, seed 2)
top    8       ``u_tile_5``, bank 1, counter 68 steps       test ``filter_steps`` (``random,
               without a report                             filter_steps``, seed 3)
top    10      ``u_tile_2``: a bit of the CCW queue's       test ``mark_wait`` (``random,eject_ties,
               head age inverted                            mark_wait``, seed 2)
top    96      ``u_tile_5``, bank 1, counter 38: bit 1 of   test ``filter_steps``
               the eviction step stuck at 0
top    97      ``u_tile_3``: the request queue's pin        cannot change an output: stop 3 injects
               register never holds                         CCW, where only completions for stops 4 to
                                                            7 arrive and leave at their stops, so every
                                                            request slot reaching it is empty and its
                                                            pin register never holds a request
top    101     ``u_tile_5``, bank 3, counter 54 steps on    test ``filter_steps``
               every report to its bank
=====  ======  ===========================================  ===========================================

Every new test checks its rule at every stop, or every counter of every
bank at every stop, since the next draw will pick other instances.
``filter_steps`` fills every counter 9 times and evicts it as often, and
judges it nonzero at 1 and zero at the end from all eight stops, with
``ERROR`` clear. ``eject_ties`` gives every stop four ties for its last
free ejection entry, where the CCW flit must lose the first and the
directions then take turns. ``mark_wait`` holds one flit of every stop
behind a neighbour's stream of 24 flits, in both directions and through
both entries of each injection queue, and no flit may arrive with the
reserved bit set. ``ccw_mark`` fills every CCW slot and marks the five
around the stop's own wait with other stops' marks, and the stop must mark
the first unmarked slot after them 39 cycles after the flit's acceptance
and fill it one lap later.

Each test fails with its change made in a copy of the RTL, in one instance
at the top, and passes on the RTL, as the following table shows. Both
survivor 97's verdict and survivor 30's rest on reasoning; for 97 a probe of
all twelve top runs found the request pin registers of stops 3 and 4 never
holding a request, while those of the other six stops held one for 216 to
1,123 cycles.

======  ==============  ==================================================================
Mutant  Test            First failure with the change
======  ==============  ==================================================================
14      header_reuse    cycle 239: flits 12 and 14 with one entry free and no reservation
                        held: ejected cw 1 ccw 1
98      ccw_mark        cycle 183: CCW mark for the flit accepted in cycle 142 on the
                        ring-out pins in cycle -1000, expected 181
3       eject_ties      cycle 2433: stop 4: tie 2 bounced 0 CW and 1 CCW flits, expected
                        the CW flit to lose
8       filter_steps    cycle 8736: snoop delivered at stop 5 with forward_all 0 and
                        counter 0
10      mark_wait       cycle 2993: stop 1: 1 flits delivered with the reserved bit in
                        mark round 1, expected none
96      filter_steps    cycle 7569: snoop not delivered at stop 5 (forward_all 0, counter
                        1)
101     filter_steps    cycle 8846: snoop delivered at stop 5 with forward_all 0 and
                        counter 0
======  ==============  ==================================================================

With the tests in (commit ``cc849ad`` for the tile, ``771c929`` for the
top), the seed-1 draws catch 29 of 30 and 20 of 20 at the tile (M13,
survivor 30) and 30 of 30 and 19 of 20 at the top (M14, survivor 97).
Sign-off's own draw reads as before: the tile's function checks (M16, at
``cc849ad``) pass with 30 of 30 and 19 of 20 (survivor 107), and the top's
function and gate-level checks (M15, at ``771c929``: design, bench,
coverage, gatesim and mutants) pass with 29 of 30 and 19 of 20 (survivors 7
and 101), as in G51 and G50 (*Benches and mutants*, section 7). The tile's
whole run G52 at commit ``771c929`` (``-j 4``) ends in SIGNOFF PASS with 28
checks and every figure as G51's, its gate-level check passing all twelve
runs on both netlists (excerpt ``g52_tile_signoff.txt``). The top's whole
run was not repeated for the bench change; of its checks only design,
bench, coverage, gatesim and mutants read the new tests, and M15 passes
them at ``771c929``. A CI dry run of commit ``dbad743`` on a clean clone
with an empty HOME (V8, cores 0 to 7) passes 35 of 35 steps in about 69
minutes, its function steps running the new tests, and rebuilds both levels
with T21's DEF and GDS SHA-256 sums.

The bench run lists keep twelve entries at each level. The top's twelve
runs took 62 s in the sign-off check of M15 against 76 s in G50, on a
machine loaded differently; the new tests add about 9,000 simulated cycles
at the top and 850 at the tile. ``filter_steps`` steps each count down
through 9 to 1, so a stuck bit 0 to 3 of the eviction step is caught at
every counter, and bits 4 to 7 only by ``sweep``, at one counter a bank.

7 Open
======

- The self-test of ``make top-ir-agreement`` fails on T21 (section 3); the
  fault copy of I23 fails on both nets as it must.
- Bits 4 to 7 of a counter's eviction step are checked at one counter a
  bank (section 6).
- The windows of the DRC draws together were not counted (section 5).
- The items of the release notes, section 1.4.
