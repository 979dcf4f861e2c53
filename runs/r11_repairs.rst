.. ===========================================================================
.. r11_repairs.rst : RTL repairs, the flat timing gate and build T21
.. ===========================================================================

===============================================
RTL repairs, the flat timing gate and build T21
===============================================

1 Faults and tests
==================

Directed tests at the top's ports found four faults in the RTL frozen at
``ab636dc`` and one check that could not fail. Each fault got a test in the
project's own benches, run first on the RTL of commit ``2cbeab3`` and then on
the mended RTL of commit ``78a2bdc`` (run B2). The sign-off command's design
check allows at most 12 bench runs a level, so both benches take a
comma-separated list (``+test=saturate,filter``), and each new test runs in
the list of an existing one.

=====================================  ======================================  ===========================================
Fault and mend                         Test                                    On ``2cbeab3``
=====================================  ======================================  ===========================================
A filter counter at 255 stepped down   tile ``saturate``: 300 fills and 300    BENCH FAIL, 12 failures: "snoop tag da to
on an eviction. It now stays at 255    evictions of one region with            saturated region a10d42763 not delivered
until a ring reset                     ``forward_all`` clear; top ``sweep``:   after 255 evictions", "ERROR.evict_underflow
                                       256 fills and 256 evictions a bank      set after 300 fills and 300 evictions";
                                                                               top sweep 36 errors
The completion buffer aged each entry  tile ``hole_wait``: five completions    BENCH FAIL, 4 failures: "hole request in
from its push, so a queued completion  queued behind foreign snoops; every     cycle 324, 14 cycles after its head
sent its hole request soon after it    run now checks that no hole request     completion became the head in 310"
became the head. It now counts from    leaves before 64 cycles at the head
the cycle it becomes the head
A ring reset cleared the register      top ``ring_reset_sweep``: the ring pin  BENCH FAIL, 25 errors: "ring reset 40 cycles
master's response under an             low for 16 cycles at every offset from  into the read of OP_INFO: rp_rdata 00000000
acknowledge that the port had already  0 to 200 cycles after ``rp_req``,       rp_err 0, expected 1b150001 and 0" (offsets
synchronized. The response now stays   reads and writes                        38 to 84); seeds 2 and 3 give 24 and 26
through a ring reset, and the master
starts no transfer for 64 cycles
after one
With both resets at their minimum      top ``both_reset_sweep``: 32 points     BENCH FAIL, 11 errors: "register OP_CONTROL
lengths the master left reset first    with a write in flight, released in     after both resets at point 1 (ring first
and carried out the port's unreset     either order; reset bench: power-up     ...) reads 00000000, expected 00000004";
request. The same 64-cycle hold        from all-unknown and three held writes  the reset bench on the old RTL's
keeps it idle until the register                                               synthesized netlists: rp_ack and every
reset has cleared the request                                                  register read unknown after power-up
Flat timing passed at any slack        ``make flat-timing-selftest`` plants a  the gate did not exist; on this build's
                                       hold miss of -0.1 ps                    first top (F10) it failed at -0.8 ps
=====================================  ======================================  ===========================================

On ``78a2bdc`` and later every listed run of both benches passes. The hole
requests of the virus follow from the new count: the top's workload sends
one hole request in the whole run and none in its steady window, and every
stop carries 1,000 snoops per 1,000 cycles in that window. The four-state
bench on the old RTL fails only on register values at the RTL level, since
the simulator takes an unknown request as false there; the unknown outputs
show on the old RTL's synthesized netlists, which the run above read (it
stopped at its 600 s limit with 22 errors). On T20's finished netlists the
bench passes: 50 control outputs known in all 2,140 cycles after reset and
13 register reads at their reset values.

The ring-reset sweep showed that the acknowledge of a transfer may still
rise 7.1 to 11.4 ns after the ring pin falls, within the 3 ``reg_clk``
cycles that the interface gives, so the top bench now allows a rise up to 3
``reg_clk`` cycles after the pin falls, where it allowed 10 ``ring_clk``
cycles before.

2 Layout
========

The layout of the mended RTL took two builds. Build T20 (commit
``53eed5c``) laid both levels out once and showed three faults of the flow
and one size miss. Build T21 (commit ``4f74133``) is the layout that
sign-off judged.

The tile of T20 synthesized to 39,672 cells and 5,576 um2, against 38,505
cells and 5,433 um2 for ``2cbeab3`` in the same synthesis here. Synthesis
runs with one file of the old RTL each put the growth in the counter: with
the old counter the mended RTL gave 37,561 cells and 5,370 um2. The mend's
hold condition ``&count || (evict && !nonzero)`` had lost the sharing of
the step's carry, which the old form kept. Written again as a choice on the
eviction (``evict ? (!nonzero || &count) : &count``), the same function gives
37,930 cells and 5,370 um2. At 64% the larger tile was 157.6 x 64.8 um
(10,214 um2), over the 10,100 um2 that the tile's limits allow, and the
smaller one is 155.1 um wide.

=====================================  =========  =========  ============
Tile synthesis                         Cells      Area       Die at 64%
=====================================  =========  =========  ============
``2cbeab3``                            38,505     5,433 um2
mended, ``&count || ...`` (T20)        39,672     5,576 um2  10,214 um2
mended, old counter                    37,561     5,370 um2
mended, choice on the eviction (T21)   37,930     5,370 um2  9,892 um2
=====================================  =========  =========  ============

The top took its pitch from the tile's width plus a 10 um channel. At T20's
width that gave 167.616 um, while the top's M7 straps stand at 16 M7
pitches from each tile's middle, which assumes 165.888 um. The grid stage
then left a VSS strap past the last tile joined to nothing, which the grid
check reported. The
top's floorplan now sets the pitch to 16 M7 pitches and takes the channel
from the tile's width, which must leave 5 to 10 um. The tile of the rewritten
counter was 155.1 um wide and left 10.7 um, over the requirements' 10 um, so
the tile's floorplan now widens a narrower tile to 155.888 um and gives it
fewer rows: 155.9 x 63.5 um at 63.9%.

On the tile, the flow's reports read setup -3.9 ps on the first tile of the
mended RTL, -2.8 ps on T20's (listed in ``signoff/pending`` while it stood)
and -3.4 ps on the widened tile, each time on ring outputs (``cw_out_data``) whose
registers sit on late leaves: the path leaves 36 ps after the mean arrival
that the hop budget counts from. Repair may not size scan flops, so the
tile's ECO now swaps every register that launches an output with under 12
ps of setup to its SLVT twin, which shares the footprint (229 on T21), ahead
of the repair rounds. Three faults of this step showed on the way. The
layout sessions read no SLVT sequential Liberty, so the later stages, the
tile's timing views and flat timing left the swapped registers out (flat
timing stopped on them as black boxes); they now read it, and so does
equivalence. Swapped after the repair rounds, the faster registers missed
hold by 2.8 ps on their scan links. A search of 200 paths missed some
registers. Two other trials were dropped: registers sized up to SDFHx3 read
-17.4 ps, since the clock-to-output was no shorter (82.3 ps), and 118
output registers moved under their pins after global placement read -2.7
ps with hold +3.8 ps. Sign-off's slack check on T20's tile read +1.7 ps
setup and +3.7 ps hold with the ECO's hold margin at 3 ps, and +4.2 ps and
+4.5 ps at 6 ps (G39), so the tile's ECO repairs hold to 6 ps.

T20's top read setup +7.8 ps and hold +3.0 ps in the flow, and flat timing
(F10) read hold -0.8 ps at FF on eight cluster inputs of ``u_tile_2``,
which the tiles' views gave +3.0 to +3.6 ps. The new gate failed the step.
The 88 tile input pins under 7 ps of hold in the views had 63 ps or more of
setup at SS, so the top's ECO now pads hold at the tiles' input pins to 7
ps (129 delay cells on T20, F11: hold +3.1 ps). On T21 the top's scan
stitching met a synchronizer's first stage at the end of chain 5 and
stopped: its loop carried the stage to the chain's start instead of
swapping it once. It now swaps the stage with the nearest flop before it.
The tile's copy of that loop had the same fault without meeting the case,
and commit ``621b855`` drops it (section 4).

Build T21 reads as follows in the flow's per-mode reports, and flat
timing on it (F12) reads setup +11.9 ps at SS in func and capture and
+287.1 ps in shift, and hold +3.4 ps at FF in every mode.

=========================  ================  ================
Figure                     Tile              Top
=========================  ================  ================
setup at SS                +0.2 ps           +15.6 ps
hold at FF                 +6.5 ps           +3.4 ps
router DRC                 0                 0
cells                      48,357            89,654
SLVT share                 10.3%             15.2%
clock at SS, tiles / top                     492.6 / 495.0 ps
clock at FF, tiles / top                     350.6 / 353.3 ps
outline                    155.9 x 63.5 um   1,347.4 x 150.1 um
=========================  ================  ================

The top counts about 11,000 more cells than T19 (78,337), most of them
buffers that placement adds on the cluster wires, for 11,153 um2 of cell
area against 10,465 um2.

The flow's pictures of T21 are ``t21_ibis_top_finish.png`` and
``t21_ibis_tile_finish.png``. The layouts' SHA-256 sums begin ``ce206a90ae8a560d`` (tile DEF),
``ff59a54f44c49f0f`` (top DEF), ``01b99e8f952a914f`` (tile GDS) and
``8efc013595568049`` (top GDS).

3 Checks
========

Every CI step except the layout and the function checks ran outside CI on
T20's build at 3 threads, 30 of 30 passed: assertions, virus runs and
their self-tests, both floorplan, early and slack checks, equivalence,
chains, scan shift, four-state runs, the scan input proof, cell share,
flat timing (F11) and its self-test, and the levels check (I20) with its
self-test.

``.ci/run`` on a clean clone of commit ``4f74133`` (empty HOME, held to
three cores beside the sign-off runs) rebuilt T21 with the same SHA-256
sums at both levels, and passed 33 of 35 steps in 107 minutes. The levels
check and its self-test failed: the tile pin middles of T21 fall between
the V6 cuts under their M7 straps, so the check found no grid node there.
Commit ``1f0cdcd`` links a middle to the nearest node of its layer on the
same line within half the strap's width, and on the same clone at commit
``aa662cc`` the levels check passes (I21) and its self-test fails each planted
case as it must: the low case passes, and the clock, garbled, missing and
deck cases fail.

The virus activity of T21's netlists (P10) gives 55.86 mW a tile and 618.50
mW with the tiles at TT (69.82 and 773.13 mW at 1.25 times). The levels
check at that power (I21, on T21 with the levels check of commit ``1f0cdcd``)
reads as follows.

==================================  ==========================  =========
Figure                              T21 (I21)                   Limit
==================================  ==========================  =========
worst clock cell, both levels       1.49% (10.46 mV, u_tile_5)  1.6%
worst cell, both levels             1.76% (u_tile_5)            2.4%
the same at 1.25 times              1.87% and 2.19%             2% and 3%
tile's own, clock cells             0.47%                       0.5% target
top at the tiles' pins              1.37% (u_tile_6)            1.1% target
==================================  ==========================  =========

4 Sign-off
==========

The tile's whole run G45 at commit ``4f74133`` ends in SIGNOFF PASS with 28
checks (excerpt ``g45_tile_signoff.txt``): setup +0.015 ps at SS in func and
capture, hold +8.4 ps at FF in every mode, 55.02 mW over the virus window,
static drop 0.447% (3.13 mV), die 9,891.7 um2 against 10,100 um2, mutants
30 of 30 and 19 of 20. Its setup margin is nil: the flow read +0.2 ps on the
same layout. The tile's whole runs G48 (commit ``d910209``, ``-j 6``) and G51
(commit ``ecf38f3``, ``-j 3``) end in SIGNOFF PASS with 28 checks and every
figure equal to G45's (excerpt ``g51_tile_signoff.txt``).

The top's whole run G46 at commit ``4f74133`` had passed 19 checks, with
none failed, when it ended without a verdict (excerpt
``g46_top_signoff.txt``). Its second try G47 (commit ``d910209``, ``-j 8``) was ended by the
machine's out-of-memory killer after 1,762 s, when the run G49 beside it
held 18 GB as well; no check had failed. G49 (``--only
bench,size,placement,routing --record``) wrote the top's bench, size,
placement and routing figures of T21 into ``runs/signoff.csv`` (commit
``ecf38f3``), since the file still held T18's; its power and slack rows and
the tile's rows stay those of earlier builds. Two of the new figures lie
outside the record check's 2% of the old ones: 1 hole request in
the virus run against 9 before the hole-wait mend, and a cell area of
11,159 um2 against 10,471 um2.

The top's whole run G50 at commit ``ecf38f3`` (``-j 12``, 14,836 s) ends in
SIGNOFF PASS with 30 checks (excerpt ``g50_top_signoff.txt``): setup +15.5
ps at SS in func and capture and +287.3 ps in shift, setup +135.6 ps at FF,
hold +3.4 ps at FF in every mode; 628.3 mW over the virus window with each
tile at its run's 55.02 mW; static drop 1.318% on VDD (9.23 mV, u_tile_6)
and 1.590% on VSS (11.1 mV, u_tile_4) against 1.6%; drc on 432 of 2,160
windows, lvs, routing (0 of 102,751 nets open), crossings, clocks, sdc,
constrained, exceptions, levels (the tile's run G45, same GDS and RTL),
goals and record (34 of 34) pass; mutants 29 of 30 and 19 of 20, the
survivors being 7 and 101, which cannot change an output. Both levels
thus give SIGNOFF PASS on commit ``ecf38f3`` with the mended RTL (tile G51,
top G50). Sign-off's VSS drop rose from 1.570% on T19 (G38) to 1.590%
with the top's power from 615.9 to 628.3 mW, and lies 0.07 mV within its
limit.

Commit ``621b855`` drops the loop of the tile's scan stitching that
carried a synchronizer's first stage from a chain's end step by step to its
start and then stopped the placement, as the top's had done on T21; each
tile chain already ends on the free flop nearest its ``scan_out`` pin,
which is no synchronizer's first stage, and the tile had not met the case.
The tile built again with it from nothing (T22 check, 8 threads) has the
same DEF and GDS SHA-256 sums as T21, ``ce206a90ae8a560d`` and
``01b99e8f952a914f``.

Earlier runs on the way were stopped once their layout was replaced: the
tile's whole runs on T20 (one failed the design check on 14 bench runs, the
limit being 12), the top's whole run on T20 after its first 14 checks had
passed, and two tile runs on trial tiles. None of them is counted.

5 Open
======

- Top mutant 103 (stay at 255 of one counter of ``u_tile_4``) survived
  G46's draw and can change an output. The top bench now saturates every
  counter of every bank at every stop (runs ``saturate_bank0`` to
  ``saturate_bank3``), which fails on that change made in a copy of the
  RTL (*Benches and mutants*, section 7). Sign-off's mutant check run again
  with them catches it (M10, and the whole runs G47 and G50, whose draws
  leave only mutants 7 and 101, which cannot change an output).
- The tile's setup margin at sign-off is nil (+0.015 ps).
- ``make top-ir-agreement`` was not run on T21 in this record; run I22
  (*Release 1.3 and further sign-off draws*, section 3) runs it.
