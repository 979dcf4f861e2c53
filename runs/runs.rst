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
=====  ========  =============================  ==========  ========  ========  ==========  =====  ===========  ==========================

The overflow of P5 is a trial global route at the kit's layer derating, run
at the end of placement to read congestion. R2 and T1 give the router's
slack, and T1 counts the top's cells without the tiles.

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
=====  ========  ===============================================  ==============================================

2 Records
=========

- `Tile size <s2_tile_size.rst>`_ (S1, S2, P3)
- `Top reset distribution <p5_top_reset.rst>`_ (P4, P5)
- `Benches and mutants <m1_mutants.rst>`_ (B1, M1, M2)
- `First pass to GDS and sign-off <r2_first_pass.rst>`_ (R2, T1, Q2, V1, F1, I1, G1, G2)
