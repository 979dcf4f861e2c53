====================
ibis-rs run register
====================

1 Runs
======

Each run that decided something is listed in the following table. Stage is
the last stage the run reached. Slack is setup at SS with 5% OCV and 25 ps of
uncertainty, with ideal clocks at placement. Hold, overflow and DRC stay
empty until a run reaches the clock tree and routing. Area is the placed
standard-cell area without the tiles.

A commit marked * was never merged to main. Its content is on main from
commit 1aaf35f on, and the runs on merged commits below it take over its
figures.

=====  ========  =============================  ==========  ========  ========  ==========  =====  ===========  ==========================
Run    Commit    Level and change               Stage       WNS (ps)  TNS       Hold (ps)   Overf  DRC          Area (um2)
=====  ========  =============================  ==========  ========  ========  ==========  =====  ===========  ==========================
S1     b24adce   tile, 192 counters a bank      synthesis   met       0                                         8,622, 64,594 cells
P1     b24adce   tile, 192 counters a bank      placement   +12.5     0                                         9,970, 71,049 cells
S2     45eeaee   tile, counter sweep 72 to 112  synthesis                                                       72: 38,344 cells
P3     03431e3   tile, 72 counters a bank       placement   +19.1     0                                         6,418, 43,793 cells
P4     9bc0e07   top, one ring-reset flop       placement   -388.4    -3,397                                    
P5     03431e3   top, reset chain a unit        placement   +9.3      0                     4,713                   11,201, 89,414 cells
R1     60fc7d1   tile, tree and routing         finish      -3.5      -3.6      +1.3        1      0            6,829, 48,255 cells
R2     4a76eb3   tile, buffers kept, ECO        finish      -2.6      -2.7      +4.5        1      0            6,876, 48,613 cells
T1     4a76eb3   top, tree and routing          finish      -53.2     -20,843   +3.7        13     0            11,380, 95,440 cells
R3     ab636dc   tile, 480 ps budgets (trial)   finish      -4.5      -7.9      +1.4        0      0            6,904, 48,019 cells
T2     ab636dc   top on R3, LVT tree (trial)    finish      -21.5     -1,152    +7.4        11     0            11,152, 93,975 cells
R4     fa8539a   tile, 505 and 490 ps budgets   finish      -7.7      -40.6     +1.7        1      0            6,895, 47,347 cells
T3     fa8539a   top on R4, LVT tree            finish      -31.1     -12,690   +5.2        7      0            12,257, 101,432 cells
T4     87f2407   top on R4, SLVT tree           finish      +8.5      0         +5.1        4      0            11,021, 93,381 cells
R5     1b89e80   tile, SLVT tree                finish      -3.5      -24.7     +1.5        2      0            6,945, 47,774 cells
T5     1b89e80   top on R5, SLVT tree           finish      -30.5     -2,519    +4.8        9      0            11,119, 94,710 cells
R6     2115a85   tile, ECO skew on ready paths  finish      +0.4      0         +5.5        1      0            6,908, 47,487 cells
T6     2115a85   top on R6, SLVT tree           finish      -23.9     -4,421    +6.9        14     0            11,343, 96,302 cells
R7     ad6f02b*  tile, 485 ps cluster budgets   finish      -2.2      -10.8     +5.2        1      0            6,883, 48,018 cells
T7     1a8fc79*  top trunk, default width       finish      +2.7      0         +7.1        9      0            10,824, 86,668 cells
T7b    1a8fc79*  top trunk band, 0.16 um wires  finish      +5.1      0         +4.7        11     0            10,953, 91,366 cells
T8     ad6f02b*  top on R7, routed balance      finish      +6.4      0         +3.7        2      0            10,935, 91,515 cells
T9     f9a243e*  top on R7, head sizing         finish      +2.4      0         +5.4        5      0            10,857, 91,410 cells
T10    500b0be*  top on R7, test_mode repair    finish      -15.1     -894      +5.3        5      0            10,930, 91,294 cells
T11    8d46bb5   top on R7, columns, M7 pairs   finish      +5.1      0         +7.6        5      0            10,654, 81,453 cells
T12    ab9fc72   top, tiles' M7 down the spine  route       -25.9     -2,087    -4.3        7      308          10,979, 90,364 cells
T14    ab9fc72   top, spine pairs kept, joined  route       +22.7     0         +5.0        2      532          
T15    ab9fc72   top, sets 0.5 um apart, ECO    finish      -6.8      -17.2     +3.7        3      0            11,030, 91,200 cells
T16    e717887   top, ECO margin 20 ps          finish      -2.1      -6.5      +3.3        3      0            11,030, 91,200 cells
T17    6edc911   top, ECO a corner a session    finish      +1.2      0         +4.0        3      0            11,030, 91,200 cells
R8     cb44443   tile, M5 2.7 um, bus M6 5.4    finish      +2.4      0         +4.1        2      0            6,884, 47,987 cells
T18    cb44443   top on R8, M7 pairs at 2.592   finish      +8.2      0         +4.1        2      0            10,465, 78,337 cells
T19    028bc8e   T18's scripts, clean clones    finish      +8.2      0         +4.1        2      0            10,465, 78,337 cells
T20    53eed5c   mended RTL, tile 157.6 um      finish      +7.8      0         +3.1        0      0            10,726, 89,852 cells
T21    4f74133   counter rewritten, SLVT ports  finish      +15.6     0         +3.4        0      0            11,153, 89,654 cells
=====  ========  =============================  ==========  ========  ========  ==========  =====  ===========  ==========================

The overflow of P5 is a trial global route at the kit's layer derating, run
at the end of placement to read congestion. R2 to R6 and T1 to T6 give the
router's slack, and the top's runs count its cells without the tiles. R3 and
T2 ran with cluster budgets of 480 ps that were never committed. R6 and T6
ran at 7 threads, the others at 8. From R7 and T9 on, the slack is the worst
of the finish stage's one-corner mode reports; T7 to T8 give the two-corner
session's. T7 and T7b were built while the trunk was written, from the
scripts of the commit named and uncommitted edits. T10 is the build of the CI
run of its commit, which T9's scripts and the test_mode repair make; the
same scripts at 3 threads gave the same cells and slack. T12 to T15 were
built from the scripts of the commit named while its grid was being drawn:
T12 carried the tiles' M7 straps down into the spine, and T14 joined the
spine's and the tiles' straps end to end, which the router counted as 524
shapes that are not rectangles. From T15 on the slack is that of the kit's
extraction, and T17 is the build of the CI run of its commit. T19 is the
rebuild of T18's scripts from nothing in two clean clones of its commit,
whose layouts have equal checksums; its tile reads as R8. T20 and T21 lay
out the mended RTL; their tiles read setup -2.8 ps (listed while it stood)
and +0.2 ps, hold +4.7 ps and +6.5 ps, and their rows give the top.

The function runs are given in the following table.

=====  ========  ===============================================  ==============================================
Run    Commit    What ran                                         Result
=====  ========  ===============================================  ==============================================
B1     8445dae   both benches, 11 runs each, on the RTL           all pass; snoop_rate_pm and data_rate_pm 1,000
M1     8445dae   sign-off coverage and mutants, tile              coverage passes; mutants 22 of 30, 13 of 20
M2     adf29a0   sign-off coverage and mutants, top               coverage passes; mutants 21 of 30, 10 of 20
M3     c3fa01a   sign-off mutants, tile, sharper bench            mutants 29 of 30, 17 of 20
M4     e1b31e0   sign-off mutants, top, with +test=sweep          mutants 29 of 30, 19 of 20
E1     03431e3   sign-off early run on both placed DEFs           lock, placement, sdc, constrained, exceptions
                                                                  pass at both levels
Q1     a41f44c   equivalence of both placed netlists to the RTL   equivalent at both levels
Q2     4a76eb3   equivalence of both routed netlists to the RTL   equivalent at both levels
V1     4a76eb3   scan shift and reset runs on the final netlists  all chains pass, all control outputs known
F1     4a76eb3   flat timing, SLVT share                          setup -55.0 ps, hold -15.7 ps; SLVT 10.0%
                                                                  and 12.6%
I1     4a76eb3   IR of both levels at every clock cell            worst 1.20%, tile alone 0.90%
G1     4a76eb3   whole sign-off run, tile                         SIGNOFF PASS
G2     4a76eb3   whole sign-off run, top                          15 checks pass, ir (3.39%) and crossings
                                                                  fail, timing and DRC unfinished when recorded
A1     807ddf7   tile bench under the simulator with assertions   6 short runs pass; a broken request ready
                 live, and its planted fault                      fires ``pin_drain_on_ready``
C1     54d0299   sign-off crossings on the build of 4a76eb3       12 of 12 items pass
G4     54d0299   sign-off ir alone, top, build of 4a76eb3         VDD 1.95%, VSS 1.71% at the south edge's
                                                                  ``cl_`` output buffers, tiles at 0 W
G3     87f2407   whole sign-off run, tile R4                      fails slack only: setup -8.1 ps at SS on
                                                                  ``cl_snp_ready``, hold -0.5 ps at FF
F2     87f2407   flat timing and SLVT share on R4 and T4          setup +0.5 ps, hold +2.4 ps; SLVT 9.9% and
                                                                  12.8%
I2     2115a85   IR of both levels on R4 and T4                   worst clock cell 1.14%, top 1.04%, tile alone
                                                                  0.86%
V2     87f2407   scan shift, reset runs and equivalence on R4     all chains pass, all control outputs known,
                 and T4                                           both netlists equivalent
F3     2115a85   flat timing and SLVT share on R6 and T6          setup -69.6 ps, hold -8.7 ps; SLVT 9.9% and
                                                                  11.3%
I3     2115a85   IR of both levels on R6 and T6                   worst clock cell 1.15%, top 1.14% and 1.21%,
                                                                  tile alone 0.87%
V3     2115a85   scan shift, reset runs and equivalence on R6     all chains pass, all control outputs known,
                 and T6                                           both netlists equivalent
G5     2115a85   whole sign-off run, tile R6                      SIGNOFF PASS: setup +3.1 ps, hold +4.0 ps,
                                                                  IR 0.63%
G6     2115a85   whole sign-off run, top T6                       18 checks pass; slack (-8.1 ps on scan_in)
                                                                  and electrical (test_mode slew) fail; ir
                                                                  unfinished when recorded
P6     ccb3225*  virus activity of both levels on the final       tile 55.21 mW (69.01 mW at 1.25 times), top
                 netlists, power at TT over the steady window     618.91 mW with the tiles, every clause met
G7     ad6f02b*  whole sign-off run, tile R7                      SIGNOFF PASS, 26 checks: setup +2.3 ps, hold
                                                                  +7.1 ps, IR 0.75%, lock N/A (no locked
                                                                  limits beside that checkout)
F4     f9a243e*  flat timing on R7 and T9                         setup -3.4 ps, hold +5.4 ps, shift +157.1 ps
G8     f9a243e*  whole sign-off run, top T9                       17 checks pass, slack +6.5 ps and hold
                                                                  +4.4 ps among them; crossings (scan_in
                                                                  unlisted) and electrical (test_mode
                                                                  inverter) fail; ir: VSS 1.32% with the
                                                                  tiles at 0 W, VDD feed point off the grid;
                                                                  unfinished when recorded
F5     500b0be*  flat timing on R7 and T10 (CI run)               setup -16.8 ps, hold +5.3 ps, shift +147.6 ps
I4     500b0be*  IR of both levels on R7 and T10 (CI run)         worst clock cell 1.30%, top 1.82% and 1.81%,
                                                                  tile alone 0.92%
V4     500b0be*  chain files, scan shift, scan input proof,       all pass, and each fails on its planted fault
                 reset runs and equivalence on R7 and T10
I5     7c7617e*  sign-off power and ir alone, top, first build    VDD 3.38%, VSS 3.28% at 472.5 mW, tiles at
                 of the trunk, tiles at 41.9 mW                   41.9 mW; 71% of the drop in the tiles' M6
                                                                  straps; a version of the project's script
                                                                  that agreed within 1% per rail was never
                                                                  merged and is not in this repository
G9     500b0be*  sign-off slack, electrical, crossings, clocks,   slack +6.4 ps at SS and hold +4.3 ps at FF
                 power, ir and levels, top T10                    in every mode, electrical, crossings and
                                                                  power pass; ir unfinished when recorded
G10    6973dfb   whole sign-off run, tile R7 rebuilt (identical)  SIGNOFF FAIL on record alone: runs/signoff.csv
                                                                  held the figures of G5; every other check
                                                                  passed, lock included
G11    6973dfb   whole sign-off run, tile, with --record          SIGNOFF PASS, 27 checks: setup +2.3 ps, hold
                                                                  +7.1 ps, IR 0.75%, 49.3 mW, lock passes
F6     8d46bb5   flat timing on R7 and T11                        setup +4.0 ps in func and capture, +189.5 ps
                                                                  in shift; hold +7.6 ps in every mode
I7     8d46bb5   IR of both levels on R7 and T11, project's       top 1.04% and 1.09%, worst clock cell 1.29%,
                 script                                           worst cell 1.29%, tile at clock cells 0.91%
V5     8d46bb5   chain files, scan shift, scan input proof,       all pass
                 reset runs and equivalence on R7 and T11
G12    8d46bb5   sign-off timing, layout and logic checks, top    slack fails: hold -18.9 ps at FF on 11
                 T11, without drc, lvs, power and ir              link-stage endpoints, setup -1.2 ps at SS on
                                                                  4 cluster inputs; the rest as its excerpt
                                                                  lists
G13    8d46bb5   sign-off power, ir, levels and goals, top T11    power 529.8 mW with tiles at 49.3 mW; ir
                                                                  2.04% on VDD and 2.35% on VSS (open);
                                                                  levels passes; goals err without bench
I8     8d46bb5   sign-off power and ir on a trial of T11 with     VDD 1.45%, VSS 2.32%; the flow read setup
                 M7 straps 1.2 um wide (not committed)            -2.1 ps at SS, hold +4.9 ps at FF and 23
                                                                  tracks of global-route overflow, against 5
I10    ab9fc72   grid trials, OpenROAD solve of sign-off's        T11 14.20 and 16.26 mV at the worst tile;
                 model with the tiles alone at 49.3 mW            committed grid 10.08 and 10.69 mV (1.44%
                                                                  and 1.53%); the record of kit extraction lists each
G14    e717887   whole sign-off run, tile, with --record          SIGNOFF PASS, 27 checks, same figures as G11
G15    e717887   whole sign-off run, top T16, with --record       drc, lvs, electrical, crossings, equiv and
                                                                  12 more pass; setup +20.9 ps at SS, hold
                                                                  +3.7 ps at FF; slack failed only on its
                                                                  stale pending row; routing read 38 markers
                                                                  in its first of 11 strips; killed for
                                                                  memory after about 130 minutes, before
                                                                  routing, ir, clocks, sdc, constrained,
                                                                  exceptions and record reported
F7     6edc911   flat timing on R7 and T17 (CI run)               setup +5.0 ps in func and capture, +181.6
                                                                  ps in shift; hold +1.3 ps in every mode
V6     6edc911   chain files, scan shift, scan input proof,       all pass, and each fails on its planted fault
                 reset runs and equivalence on R7 and T17 (CI)
I9     6edc911   IR of both levels on R7 and T17, project's       top at the tiles' pins 1.64% (u_tile_5 VDD),
                 script at the virus window's power (CI)          worst clock cell 2.06%, worst cell 2.15%
G16    e5eaffe   sign-off slack, electrical, power and ir, top    slack: setup +19.9 ps at SS, hold +4.5 ps at
                 T17                                              FF in every mode, failing only on the stale
                                                                  pending row; electrical and power pass; ir
                                                                  stopped, since the clone held no tile run and
                                                                  the tiles counted at their Liberty power
G18    ca1129b   sign-off power and ir, top T17, with the tile's  power passes; stopped during ir, since the
                 run copied beside it                             clone's tile GDS differed from the run's in
                                                                  its bytes (the stream is not byte for byte
                                                                  repeatable) and the tiles again counted at
                                                                  their Liberty power
G19    ca1129b   sign-off ir, top T17, with the tile's GDS of      VDD solved: 10.12 mV (1.45%) at u_tile_5,
                 G11 in place of the clone's (same DEF)           tiles 4.17 to 10.12 mV; VSS had not reported
                                                                  when recorded
G20    ca1129b   sign-off ir, top T17, with the tile's GDS of      VDD 1.446% (10.1 mV) at u_tile_5, VSS
                 G11 in place of the clone's                      1.563% (10.9 mV) at u_tile_4, both within
                                                                  1.6%; failed only on the stale pending row
G21    ca1129b   sign-off routing, top T17, -j 8                  passes: 6 of 6 items in 2,227 s; the markers
                                                                  of its first tiling (373 in 11 strips) are
                                                                  not in its second, as its help says of
                                                                  markers at the checker's tile edges
M5     3040958   sign-off bench and mutants, tile                 mutants 29 of 30, 17 of 20
M6     7d5048c   sign-off bench and mutants, tile, with           mutants 29 of 30, 19 of 20
                 +test=reservation
M7     64b62b8   sign-off function checks, tile, with the ready   mutants 30 of 30, 19 of 20
                 rule of the data input port
M8     64b62b8   sign-off function checks, top, with the ready    mutants 30 of 30, 19 of 20
                 rule and the sweep's ready rounds
P7     6edc911   virus activity of both levels on the final       tile 55.09 mW (68.87 mW at 1.25 times), top
                 netlists of T17 (CI), power at TT over the       607.98 mW with the tiles (759.97 mW); the
                 steady window                                    top's report was written at e75ecac
G22    3040958   whole sign-off run, tile, on the build of T17    SIGNOFF PASS, 28 checks: setup +2.3 ps at
                 with its GDS streamed again                      SS, hold +7.1 ps at FF, IR 0.75%, 49.3 mW
G24    e75ecac   whole sign-off run, tile, as G22 with            SIGNOFF PASS, 27 checks, same figures; lock
                 +test=reservation                                N/A (no locked limits beside its worktree)
G23    3040958   whole sign-off run, top T17, with --record       no verdict: 22 checks passed (drc, lvs, ir,
                                                                  slack and the rest of r7); routing, clocks,
                                                                  sdc, constrained, exceptions, levels, goals
                                                                  and record had not reported when the
                                                                  session ended
H1     e75ecac   make handoff on the build of T17                 51 files; the tile's verdict PASS, none for
                                                                  the top
G25    2e3f60c   whole sign-off run, top T17, with --record       SIGNOFF PASS, 29 checks: setup +19.9 ps at
                                                                  SS, hold +4.5 ps at FF, ir 1.563%, 533.2 mW,
                                                                  drc on 432 of 2,160 windows, 14,072 s
H2     2e3f60c   make handoff on the build of T17, release 1.0    51 files, tree clean; both verdicts SIGNOFF
                                                                  PASS (tile G24, top G25)
I11    2e3f60c   IR of both levels on T17, the tile's part at     worst clock cell 2.33%, worst cell 2.44%
                 the virus window's activity                      (3.05% at 1.25 times), tile 1.10% at its
                                                                  clock cells, top at the pins 1.64%
I12    2e3f60c   trial build: tile grid (second M5 set, bus band  worst clock cell 1.94%, worst cell 2.08%, tile
                 M6 at 5.4 um) on the top of T17                  0.53%, top 1.53%; top flow -3.5 / +3.0 ps
I13    2e3f60c   trial build: as I12, M7 pairs at 2.592 um over   worst clock cell 1.76%, worst cell 1.92%, top
                 the tiles                                        1.37%; top flow +14.1 / +7.7 ps
I14    2e3f60c   trial build: as I13, both nets beside each       worst clock cell 1.60% (11.22 mV against
                 tile's middle, tile fed at the pair pitch        11.20), worst cell 1.76%, tile 0.44%, top
                                                                  1.32%; top flow +1.7 / +7.9 ps
I15    2e3f60c   trial build: each tile pin cut into one shape    top at the pins 0.19%; rejected, since one
                 a top strap                                      node of the instance shorts the shapes
I16    cb44443   IR of both levels on R8 and T18 (CI)             passes: worst clock cell 1.59% (11.13 mV
                                                                  against 11.20), worst cell 1.89% (2.37% at
                                                                  1.25 times), tile 0.44%, top 1.32%
F8     cb44443   flat timing on R8 and T18 (CI)                   setup +4.3 ps in func and capture, +193.1 ps
                                                                  in shift; hold +1.8 ps in every mode
G26    78e7c0d   whole sign-off run, tile R8 of T18               SIGNOFF PASS, 28 checks: setup +5.6 ps at SS,
                                                                  hold +5.7 ps at FF, IR 0.380% at 49.5 mW,
                                                                  mutants 30 of 30 and 19 of 20
G27    78e7c0d   sign-off slack, electrical, corners and          all pass: setup +20.3 ps at SS, hold +4.1 ps
                 parasitics, top T18                              at FF in every mode (54 of 54 items)
G28    78e7c0d   sign-off power and ir, top T18                   both pass: 533.1 mW with the tiles at 49.5 mW;
                                                                  ir 1.420% (9.9 mV) on the worse rail, VDD
                                                                  1.18% at u_tile_5 (1.563% and 1.446% on T17)
G29    d39efb4   whole sign-off run, tile R8 of T18, with         SIGNOFF PASS with the release bars, 28
                 --release                                        checks: setup +5.6 ps at SS, hold +5.7 ps at
                                                                  FF, IR 0.380% at 49.5 mW, 1,354 s
G30    d39efb4   sign-off size, placement and routing, top T18,   all pass; cell area 10,471 um2 (11,036 on
                 with --record                                    T17), wire 2.650 m, renewed in
                                                                  runs/signoff.csv at a18070b
P8     cb44443   virus activity of both levels on the final       tile 55.29 mW (69.11 mW at 1.25 times), top
                 netlists of T18 (CI), power at TT over the       610.72 mW with the tiles (763.40 mW); the
                 steady window                                    top's report was written at d39efb4
G31    a18070b   whole sign-off run, top T18, with --release      SIGNOFF PASS with the release bars, 30
                                                                  checks: setup +20.3 ps at SS, hold +4.1 ps at
                                                                  FF, ir 1.420%, 533.1 mW, drc on 432 of 2,160
                                                                  windows, 13,758 s
G32    d39efb4   sign-off power and ir, tile T18, power over the  54.49 mW, static drop 0.493%; trial, the
                 virus window (configuration not committed)       window added in a clone
G33    d39efb4   sign-off power and ir, top T18, power over the   615.9 mW, ir 1.297% VDD, 1.570% VSS; trial,
                 virus window, tiles at G32's power by            tiles at 54.487 mW by power.macro_mw
                 power.macro_mw (not committed)
G34    b560209   whole sign-off run, tile T18, power over the     SIGNOFF PASS, 27 checks: 54.49 mW, static
                 virus window, with --record                      drop 0.493% VDD, 0.490% VSS; setup +5.6 ps,
                                                                  hold +5.7 ps
G35    b560209   sign-off power and ir, top T18, power over the   both pass: 615.9 mW with the tiles at 54.49
                 virus window, with --record, G34 beside it       mW (G34); ir 1.297% VDD at u_tile_5, 1.570%
                                                                  VSS at u_tile_4
H3     a18070b   make handoff on the build of T18, release 1.1    67 files, tree clean; both verdicts SIGNOFF
                                                                  PASS (tile G29, top G31)
P9     028bc8e   virus activity of both levels on the final       tile 55.29 mW (69.11 mW at 1.25 times), top
                 netlists of T19, power at TT over the steady     610.72 mW with the tiles (763.40 mW), as P8
                 window
F9     028bc8e   flat timing on T19 (CI dry run)                  setup +4.3 ps in func and capture, hold +1.8
                                                                  ps in every mode, as F8
I17    028bc8e   IR of both levels on T19 (CI dry run)            passes as I16: worst clock cell 1.59%, worst
                                                                  cell 1.89%, tile 0.44%, top 1.32%
G37    028bc8e   whole sign-off run, tile T19, make signoff       SIGNOFF PASS, 28 checks: setup +5.6 ps at SS,
                                                                  hold +5.7 ps at FF, 54.49 mW, static drop
                                                                  0.493% VDD, 0.490% VSS, 1,453 s
I18    028bc8e   trial at placement: tile pitch on the bump grid  top at the tiles' pins, tiles' current only:
                 (159.84 um), patch runs/i18_bump_pitch.patch     0.74% VDD, 0.96% VSS, against 1.31% and
                                                                  1.29% on T19 read the same way
G38    028bc8e   whole sign-off run, top T19, make signoff,       SIGNOFF PASS, 30 checks: setup +20.3 ps at
                 after G37                                        SS, hold +4.1 ps at FF, 615.9 mW, ir 1.297%
                                                                  VDD and 1.570% VSS, drc on 432 of 2,160
                                                                  windows, routing, levels, 16,159 s
I19    d10b992   the top's drop analysis at G38's and G37's       VDD 9.444 mV, VSS 10.564 mV: +4.0% and
                 power, on T19, make top-ir-agreement             -4.0% of G38's ir figures; self-test fails
H4     028bc8e   make handoff on T19, release 1.2                 67 files, tree clean; both verdicts SIGNOFF
                                                                  PASS (tile G37, top G38)
B2     78a2bdc   new tests on the RTL of 2cbeab3 and of 78a2bdc   each fails on 2cbeab3 and passes on 78a2bdc:
                 (saturate, hole_wait, ring_reset_sweep,          12, 4, 25 and 11 failures, top sweep 36
                 both_reset_sweep, sweep, the reset bench)
M9     9ef6ae1   sign-off function checks, top, mended RTL        mutants 29 of 30, 19 of 20; bench 16 of 16
G39    c1bac14   sign-off slack check, tile of T20                setup +4.2 ps, hold +4.5 ps (+1.7 and +3.7
                                                                  ps with the ECO's hold margin at 3 ps)
F10    c1bac14   flat timing, T20 with the top's old ECO margin   hold -0.8 ps at FF in every mode; the step
                                                                  fails
F11    53eed5c   flat timing on T20                               setup +4.6 ps, hold +3.1 ps in every mode
I20    53eed5c   levels check on T20                              worst clock cell 1.51%, worst cell 1.72%,
                                                                  tile 0.50%, top at the tiles' pins 1.33%
F12    4f74133   flat timing on T21                               setup +11.9 ps in func and capture, +287.1
                                                                  ps in shift, hold +3.4 ps in every mode
B3     941ad0e   sign-off design and bench checks, top, with the  both pass: 12 runs, 63 s in all
                 saturate runs
M10    941ad0e   sign-off mutant check, top, with the saturate    mutants 29 of 30, 19 of 20; mutant 103 caught
                 runs                                             by hog,saturate_bank2; 872 s
P10    4f74133   virus activity on the netlists of T21, power at  tile 55.86 mW (69.82 mW at 1.25 times), top
                 TT over the steady window                        618.50 mW with the tiles (773.13 mW)
I21    1f0cdcd   levels check on T21                              worst clock cell 1.49%, worst cell 1.76%,
                                                                  tile 0.47%, top at the tiles' pins 1.37%
G45    4f74133   whole sign-off run, tile T21                     SIGNOFF PASS, 28 checks: setup +0.015 ps at
                                                                  SS, hold +8.4 ps at FF, 55.02 mW, static
                                                                  drop 0.447%, die 9,891.7 um2
G46    4f74133   whole sign-off run, top T21, after G45, stopped  19 checks passed, none failed, no verdict;
                 when this stop landed                            slack: setup +15.5 ps at SS, hold +3.4 ps at FF
G47    d910209   whole sign-off run, top T21, -j 8; ended by the  no check failed up to lvs (1,762 s); no
                 machine's out-of-memory killer beside G49        verdict, not counted
G48    d910209   whole sign-off run, tile T21, -j 6               SIGNOFF PASS, 28 checks, every figure as G45;
                                                                  2,528 s
G49    d910209   sign-off bench, size, placement and routing,     all pass; written to runs/signoff.csv: 1 hole
                 top T21, --record                                request in the virus run (9 on T18), cell
                                                                  area 11,159 um2 (10,471), wire 2.634 m
G50    ecf38f3   whole sign-off run, top T21, -j 12, reading the  SIGNOFF PASS, 30 checks: setup +15.5 ps at
                 tile run G45 (same GDS and RTL)                  SS, hold +3.4 ps at FF, 628.3 mW, ir 1.318%
                                                                  VDD, 1.590% VSS (u_tile_4); 14,836 s
G51    ecf38f3   whole sign-off run, tile T21, -j 3               SIGNOFF PASS, 28 checks, every figure as G45;
                                                                  4,260 s
T22    621b855   the tile built again from nothing, with the      DEF and GDS SHA-256 equal to T21's
                 chain-end loop of its scan stitching dropped     (ce206a90ae8a560d, 01b99e8f952a914f)
V7     621b855   .ci/run on a clean clone, empty HOME, 6 cores:   35 of 35 steps pass in about 54 min; DEF and
                 T21 built again at both levels, chain files,     GDS SHA-256 equal to T21's at both levels;
                 scan shift, scan input proof, four-state runs,   flat and levels figures as F12 and I21
                 flat timing, levels check, each with its fault
I22    5ad387a   the top's drop analysis at G50's and G45's       VDD 9.456 mV, VSS 10.576 mV: +2.4% and -4.7%
                 power, on T21, make top-ir-agreement and its     of G50's ir figures, pass; self-test fails:
                 self-test                                        VSS +4.8% with drops 10% high
I23    d54b449   make ir-agreement-fault on T21: each net's       +10.0% on both nets, fails on both as it
                 drop 10% over G50's                              must; stops with an error when the
                                                                  agreement report lacks VSS
D1-D5  4a93cb5   sign-off drc, tile T21, --seed 1 to 5, 36 of     each passes; 26,185 to 29,902 markers in the
                 112 windows each                                 rules that stock blocks break
D6-D8  4a93cb5   sign-off drc, top T21, --seed 1 to 3, 432 of     each passes; 955,974 to 962,973 markers in
                 2,160 windows each                               the rules that stock blocks break
M11    ae9d61d   sign-off mutants, tile, --seed 1                 28 of 30, 19 of 20; survivors 14, 30, 98
M12    ae9d61d   sign-off mutants, top, --seed 1                  27 of 30, 17 of 20; survivors 3, 8, 10, 96,
                                                                  97, 101
M13    cc849ad   sign-off mutants, tile, --seed 1, with           29 of 30, 20 of 20; survivor 30 (cannot
                 header_reuse and ccw_mark                        change an output)
M14    771c929   sign-off mutants, top, --seed 1, with            30 of 30, 19 of 20; survivor 97 (cannot
                 filter_steps, eject_ties and mark_wait           change an output)
M15    771c929   sign-off design, bench, coverage, gatesim and    all pass; mutants 29 of 30, 19 of 20,
                 mutants, top, with the new tests                 survivors 7 and 101 as G50; runs 62 s
M16    cc849ad   sign-off design, bench, coverage and mutants,    all pass; mutants 30 of 30, 19 of 20,
                 tile, with the new tests                         survivor 107 as G51
G52    771c929   whole sign-off run, tile T21, -j 4, with the     SIGNOFF PASS, 28 checks, every figure as G51;
                 new tile tests                                   gatesim 24 of 24; about 2,670 s
V8     dbad743   .ci/run on a clean clone, empty HOME, default    35 of 35 steps pass in about 69 min; DEF and
                 cores 0-7, with the new bench tests              GDS SHA-256 equal to T21's at both levels
H5     ecf38f3   make handoff on T21, release 1.3, reading the    67 files, tree clean; both verdicts SIGNOFF
                 sign-off runs G51 and G50                        PASS; top GDS 8efc013595568049
T23    1c19d10   both levels built by make signoff in a clean     DEF and GDS SHA-256 equal to T21's at both
                 clone, empty HOME, 8 threads                     levels; tile in under 4 min, top by 19 min
G53    1c19d10   whole sign-off run, tile T23, by make signoff    SIGNOFF PASS, 27 checks (lock N/A, no locked
                 in the clean clone, -j 8                         limits beside the clone), every figure as
                                                                  G51; 1,465 s
G54    1c19d10   whole sign-off run, top T23, by make signoff     SIGNOFF PASS, 30 checks: setup +15.5 ps at
                 after G53, -j 8, with the new top tests          SS, hold +3.4 ps at FF, 628.3 mW, ir 1.318%
                                                                  VDD, 1.590% VSS, as G50; about 18,000 s
G55    1c19d10   sign-off lock check alone, tile, in the clean    PASS, 2 of 2 items
                 clone of T23
V9     0f4b983   .ci/run on a clean clone, empty HOME, cores      37 of 37 steps pass in about 67 min; DEF and
                 7-14, with signoff-inputs and its fault          GDS SHA-256 equal to T21's at both levels
=====  ========  ===============================================  ==============================================

2 Records
=========

- `Tile size <s2_tile_size.rst>`_ (S1, S2, P3)
- `Top reset distribution <p5_top_reset.rst>`_ (P4, P5)
- `Benches and mutants <m1_mutants.rst>`_ (B1, M1 to M8)
- `First pass to GDS and sign-off <r2_first_pass.rst>`_ (R2, T1, Q2, V1, F1, I1, G1, G2)
- `Cluster ports and the top's tree <r3_cluster_ports.rst>`_ (R3 to R6, T2 to T6, A1, C1, G3, G4, F2,
  F3, I2, I3, V2, V3, G5, G6)
- `The top's clock trunk <r4_top_clock.rst>`_ (R7, T7 to T10, F4, F5, G7, G8, G9)
- `Cluster columns and the top's M7 grid <r5_top_grid.rst>`_ (T11, F6, I7, G10 to G13, I8)
- `Kit extraction, top ECO and tile M7 straps <r6_eco_grid.rst>`_ (T12 to T17, I9, I10, G14 to G16,
  F7, V6)
- `Whole sign-off of both levels <r7_signoff.rst>`_ (G20 to G25, P7, H1, H2)
- `Virus power in the levels check and both grids <r8_grid.rst>`_ (I11 to I16, R8, T18, F8, G26 to G28)
- `Release sign-off of build T18 <r9_release.rst>`_ (G29 to G35, P8, H3)
- `Build T19, make signoff and release 1.2 <r10_rebuild.rst>`_ (T19, P9, F9, I17, G37, G38, I18, I19,
  H4)
- `RTL repairs, the flat timing gate and build T21 <r11_repairs.rst>`_ (B2, M9, T20, T21, G39, F10
  to F12, I20, I21, P10, G45, G46, G47 to G51, T22, V7)
- `Release 1.3 and further sign-off draws <r12_release.rst>`_ (I22, I23, H5, D1 to D8, M11 to M16,
  G52, V8)
- `make signoff from a clean checkout <r13_make_signoff.rst>`_ (T23, G53 to G55, V9)
