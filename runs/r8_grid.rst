.. ===========================================================================
.. r8_grid.rst : virus power in the levels check, grids of both levels
.. ===========================================================================

=================================================
Virus power in the levels check and both grids
=================================================

1 Cause
=======

The levels check adds the tile's own drop at each clock cell to the top's
drop at that place. The tile's part was solved at a uniform toggle rate of
0.2, which gave 42.2 mW, while the top's part took each tile at the virus
window's 55.1 mW. The tile's part was therefore 23% short. Solved at the
window's activity on the final netlist, the tile of T17 drops 1.10% at its
clock cells and not 0.91%, and the check on T17 reads as follows (run I11).

==========================  ============  ============  ============
Figure                      Before (I9)   I11           Limit
==========================  ============  ============  ============
tile's own, clock cells     0.91%         1.10%         0.5% target
worst clock cell, sum       2.06%         2.33%         1.6%
worst cell, sum             2.15%         2.44%         2.4%
top at the tiles' pins      1.64%         1.64%         1.1% target
==========================  ============  ============  ============

At 1.25 times virus power ``u_tile_5`` then reads 3.05% on VDD at its worst
cell, over the 3% of the requirement, and twelve of the sixteen rails miss
2% at a clock cell. Release 1.0 (T17) carries these misses.

The tile's own drop on T17 peaked in two places. Between the last bus-band
M6 pair (39.6 um) and the first north pair (50.4 um) lay 10.8 um with M5 at
5.4 um, where the clock leaves stand. In the bus band itself the M6 pairs
stood 10.8 um apart.

The top's drop at ``u_tile_5`` on VDD (11.88 mV at the tile's node, T17) was
split over the layers by solving the project's deck once more with a unit
current at the tile's node, so that each resistor's share is R I I'. The
shares are given in the following table.

=====================  ==========
Part                   Share (mV)
=====================  ==========
M8, across the tile    5.52
M6 of the tile's pins  1.90
V6                     1.41
M9                     1.21
M7                     1.11
V8                     0.41
V7                     0.32
=====================  ==========

Sign-off draws each tile's current at the middle of each M6 pin. The M8
share is the current crossing from that middle line to the nearest bump
columns, which lie 1 to 23 um away depending on the instance, and M6, V6
and M7 carry it from the pin middles up to M8.

2 Changes
=========

- The tile's analysis takes the virus window's activity from the tile's
  netlist simulation (``flow/tile/ir.tcl``).
- Tile: the second set of M5 straps, which halves the M5 pitch to 2.7 um,
  covers the whole tile instead of the south and bus bands, and the bus
  band's M6 pairs stand at the north's 5.4 um (15 pairs a net, 14 before).
- Top: over the tiles, where M7 carries no signal, the M7 pairs repeat at
  2.592 um (a quarter of the pitch), and beside each tile's middle the nets
  alternate at 0.688 um out to 2.752 um. The tile's analysis feeds its pins
  at the pair pitch.
- The top's scan and grid stages stamp the tile's views. Their databases
  hold the tile's abstract, which the DEF does not show, so an incremental
  build after a tile change kept the old tile's pins (trials B and C below
  were first built that way and were built again).

3 Trials
========

Each trial was built through the flow in a worktree at commit ``2e3f60c``
with the changes not yet committed, and with the tile's and the top's virus
activity simulated on its own final netlists. As committed (``cb44443``),
the second M5 set ends where the first does, 23 nm above the core, where the
trials cut it at the core's edge. The figures of the levels
check at the virus window's power are given in the following table.

======  =====================================  ========  ========  ========  ========  ============
Run     Change                                 Tile own  Clock     Any cell  Top at    Top flow
                                               (clock)   cell sum  sum       pins      setup, hold
======  =====================================  ========  ========  ========  ========  ============
I11     T17 as built                           1.10%     2.33%     2.44%     1.64%     +1.2, +4.0
I12     tile grid above                        0.53%     1.94%     2.08%     1.53%     -3.5, +3.0
I13     and M7 pairs at 2.592 um               0.53%     1.76%     1.92%     1.37%     +14.1, +7.7
I14     and both nets beside the middle, the   0.44%     1.60%     1.76%     1.32%     +1.7, +7.9
        tile fed at the pair pitch
======  =====================================  ========  ========  ========  ========  ============

The tile of I12 to I14 read setup -1.7 ps and hold +5.4 ps in the
flow's one-corner reports, with router DRC 0, where T17's tile read -2.2 ps
and +5.2 ps. Every top trial routed with router DRC 0. In I14 the worst
clock cell is ``clkbuf_1_0_0_ring_clk``, which stands at the tile's middle,
at 11.22 mV on VDD of ``u_tile_5`` and 11.21 mV of ``u_tile_6``, against
the limit of 11.20 mV. Of that, 9.4 mV is the top's. The worst cell of any
kind reads 1.76%, which is 2.20% at 1.25 times virus power.

Earlier tile trials were judged at the old toggle rate. Starting the north
pairs one north pitch above the last bus pair cut the tile's own drop from
6.39 to 4.89 mV (0.2 toggle rate), and the second M5 set over the whole
tile to 3.85 mV. The flow's setup moved between -4.2 and +3.3 ps over
these trials with no change to timing settings.

A trial that cut each M6 pin into abutting shapes, one for each top M7
strap of its net, read the top's drop at the tiles' pins as 0.19% (run
I15). It was rejected. The analysis ties every shape of one pin to a single
node of the instance, so the shapes short each other through it, and the
tile then behaves as an ideal conductor that moves its current to the
shapes nearest the bumps. The figure is optimistic and says nothing about
the layout.

4 Build T18
===========

T18 is the CI build of commit ``cb44443`` (tile R8, top T18), made from a
clean clone by the README's test command. Its figures are given in the
following table, beside those of T17.

==================================  ===============  ===============
Figure                              T17              T18
==================================  ===============  ===============
tile setup, hold (flow)             -2.2, +5.2 ps    +2.4, +4.1 ps
top setup, hold (flow)              +1.2, +4.0 ps    +8.2, +4.1 ps
flat setup func, hold               +5.0, +1.3 ps    +4.3, +1.8 ps
flat setup shift                    +181.6 ps        +193.1 ps
router DRC, tile and top            0, 0             0, 0
top cells without the tiles         91,200           78,337
tiles' and top's registers, SS      493.8, 498.9 ps  481.6, 487.2 ps
tiles' and top's registers, FF      351.2, 356.5 ps  340.1, 344.8 ps
tile's own drop, VDD and VSS        1.08%, 1.10%     0.64%, 0.57%
tile's own drop, clock cells        1.10%            0.44%
worst clock cell, both levels       2.33%            1.59%
worst cell, both levels             2.44%            1.89%
top at the tiles' pins              1.64%            1.32%
==================================  ===============  ===============

The tile of T18 passes its whole sign-off run G26 (commit ``78e7c0d``,
excerpt ``runs/g26_tile_signoff.txt``) with 28 checks: setup +5.6 ps at SS,
hold +5.7 ps at FF, and a static drop of 0.38% at 49.5 mW, against 0.75% on
T17.

The top's slack, electrical, corners and parasitics checks pass on T18
(run G27, excerpt ``runs/g27_top_signoff.txt``): setup +20.3 ps at SS and
hold +4.1 ps at FF in every mode, against +19.9 and +4.5 ps on T17. Its
power and ir checks pass too (run G28, ``runs/g28_top_signoff.txt``): the
static drop at sign-off's power is 1.420% (9.9 mV) on the worse rail, and
VDD reads 1.18% at ``u_tile_5``, against 1.563% and 1.446% on T17.

The levels check passes on T18 (run I16): the worst clock cell reads
11.13 mV on VDD of ``u_tile_6`` against 11.20 mV, which is 1.99% at 1.25
times virus power, and the worst cell 13.26 mV on VDD of ``u_tile_5``, 2.37%
at 1.25 times. The pending list is empty from commit ``78e7c0d`` on.

The tile's layout picture of T18 is ``runs/t18_ibis_tile_finish.png`` and
the map of both levels' drop over ``u_tile_5`` at 1.25 times virus power
``runs/t18_u_tile_5_ir_125.png``, both drawn by the flow on the CI build.
The top's picture of T18 was not drawn.

The router's finish report leaves 1,968 markers between supply straps and
the M7 blockage over the tiles uncounted, against 528 on T17, since the
tiles now hold four times as many M7 straps.

5 Open
======

- The worst clock cell on T18 lies 0.07 mV within its limit, and the
  top's part at the tiles' pins (1.32%) is over its 1.1% target. The largest share is still
  the M8 crossing to the bump columns. A tile pitch of a multiple of 40 um,
  which would put every tile at the best bump offset (``u_tile_1`` reads
  4.0 mV on VDD), has not been tried.
- No whole sign-off run of the top has been made on T18, so its drc, lvs,
  routing, ir and constraint checks have not run on the top's new grid.
- Sign-off's power still averages the whole workload run, 11% below the
  virus window.
