.. ===========================================================================
.. r5_top_grid.rst : cluster columns, repair margin and the top's M7 grid
.. ===========================================================================

==========================================
Cluster columns and the top's M7 grid
==========================================

1 Cause
=======

On the build of run T10 the flow's one-corner reports missed setup by
15.1 ps at SS on cluster outputs of ``u_tile_3`` (107 outputs below zero),
and flat timing missed by 16.8 ps on the same paths (run F5). The wire and
buffers from a tile's pin to its port took 93 ps at the median against the
75 ps budgeted. The worst path went south from ``u_tile_3/cl_dout[258]`` at
x = 603.5 um to a buffer at x = 582.1 um and back to the port at 603.5 um,
about 123 um of wire for an 85 um drop. The placement guide of the first
west closing-link stage (583.8 to 623.8 um) lay across that tile's cluster
pins (565.4 to 613.8 um), and the one of the first east stage across those of
``u_tile_4``, so the cluster buffers were placed around them.

The flow's repair did not see these misses. Its sessions load SS and FF
together, and the SDC's port reference then falls on another register than
in a one-corner session. T10's two-corner finish report read +1.6 ps where
its one-corner report read -15.1 ps.

The static drop at the top was 3.38% on VDD and 3.28% on VSS at sign-off
(run I5). Sign-off draws each tile's current at the middle of each of its
M6 pins, and the M7 straps at a 10.8 um pitch left up to 5.4 um of 0.288 um
M6 between that point and the nearest M7 strap of its net, which held 71%
of the drop. In the spine the cell rails reach M7 only through one via stack
at each strap.

2 Changes
=========

- A guide that would stand across a tile's cluster pins, widened by 4 um,
  moves to the nearer side of them (``flow/top/place.tcl``). The first link
  stages now stand at 637.8 um and 707.3 um, either side of the ordering
  point.
- Timing repair keeps 25 ps of setup margin after the tree and 20 ps on
  global and detailed routes, which covers the two-corner reference
  (``flow/top/settings.tcl``).
- The M7 straps repeat at 10.368 um, exactly 16 to the tile pitch of
  165.888 um, as a VDD and VSS pair 1.2 um apart with one pair astride the
  middle of every tile. A thinner pair (0.288 um) stands halfway between
  over the spine, up to its top row (``flow/top/pdn.tcl``). The grid stage
  removed the via stacks of the spine's top VDD rail at the thinner straps
  (129 places), since the strap ends there.

3 Results
=========

Both builds use the tile of run R7. The figures are given in the following
table.

====================================  =====================  =====================
Figure                                T10 (before)           T11 (commit 8d46bb5)
====================================  =====================  =====================
Setup at SS, flow, one corner         -15.1 ps (TNS -894)    +5.1 ps
Hold at FF, flow, one corner          +5.3 ps                +7.6 ps
Flat setup at SS, func                -16.8 ps (F5)          +4.0 ps (F6)
Flat hold at FF, every mode           +5.3 ps (F5)           +7.6 ps (F6)
Pin to port, cluster outputs, median  93.1 ps                78.6 ps
Worst cluster output slack            -15.1 ps               +25.2 ps
Worst cluster input slack             +9.9 ps                +5.1 ps
Top cells                             91,294                 81,453
Mean arrival, tiles / top, SS         476.2 / 480.0 ps       466.4 / 471.1 ps
Mean arrival, tiles / top, FF         318.7 / 322.7 ps       309.8 / 315.0 ps
Project IR script, top, VDD / VSS     1.82% / 1.81% (I4)     1.04% / 1.09% (I7)
Sign-off ir, VDD / VSS                3.38% / 3.28% (I5)     2.04% / 2.35% (G13)
====================================  =====================  =====================

Global routing ended with 5 tracks of overflow, which detailed routing
cleared (0 router violations). The layout picture is
``runs/ibis_top_finish.png``.

4 Sign-off
==========

The sign-off runs on this build were run by groups, each with its own
output folder (G12 and G13, excerpts in ``runs/g12_top_signoff.txt`` and
``runs/g13_top_signoff.txt``). No whole sign-off run of the top was made on
this build, so its DRC and LVS were not run on it.

Sign-off's ``ir`` read 2.04% on VDD (14.3 mV at ``u_tile_5``) and 2.35% on
VSS (16.5 mV at ``u_tile_4``) with each tile at its own run's 49.3 mW, where
I5 had the tiles at 41.9 mW. Sign-off draws a tile's current at the middle of
each of its M6 pins, and the M7 pair now takes it up within 0.33 um. The
drop at a tile's middle ranges from 8.5 mV at ``u_tile_1``, whose middle lies
1 um from a VDD bump column, to 14.3 mV at ``u_tile_5``, about 20 um from
the nearest VDD bumps, so most of what is left builds up on the way across
M8 and M9 to the bumps. The top's own cells drop at most 0.96%.

Sign-off's ``slack`` failed. Hold misses by 18.9 ps at FF and 3.7 ps at TT
in every mode on 11 endpoints from ``u_west_link.ccw_data_stage[2]`` to
``u_east_link.ccw_data_stage[0]``::

    0.3338 ^ u_west_link.ccw_data_stage[2][109]$_DFF_P_/CLK
    0.4136 v u_east_link.ccw_data_stage[0][109]$_DFF_P_/D
    0.4228 ^ u_east_link.ccw_data_stage[0][109]$_DFF_P_/CLK
   -0.0189   slack (VIOLATED)

The two registers hang on the trunk's leaves 3 and 4. With the guides moved
off the cluster columns the two link stages beside the ordering point stand
70 um apart, against 140 um before, so the path lost wire delay. The
flow's extraction reads the same path at +7.9 ps with 66.6 ps between the
two clock arrivals, where sign-off's reads 89.0 ps. Setup misses by 1.2 ps
at SS on 4 cluster inputs into ``u_tile_6`` (``cl_din[1642]``). In G12
size, structure, equiv, rtl, placement, crossings, grid, macros, parasitics,
electrical and corners passed, and routing, clocks, sdc, constrained and
exceptions had not reported when this record was written. The power check of G13 passed at
529.8 mW and levels passed on the tile's run G11.

A trial of the same build with M7 straps 1.2 um wide (pair centres 1.6 um
apart) was run through the flow and sign-off's power and ir in a separate
checkout and is not committed (run I8). The drop at the tiles' middles on
VDD fell to between 0.54% (``u_tile_1``) and 1.45% (``u_tile_5``), so the
M7 strap that carries each tile's current to M8 held much of the VDD drop.
VSS read 2.32% against 2.35%, with 14 to 16 mV at every tile's middle
whatever its bump offset, so its drop lies elsewhere. The wider straps took
M7 tracks from the spine: global routing left 23 tracks of overflow against
5, and the flow read setup -2.1 ps at SS and hold +4.9 ps at FF.

5 Open
======

- Hold between the link stages beside the ordering point, at sign-off, and
  the difference between the flow's extraction of the trunk and sign-off's.
  On the capture path above, the output of ``clock_node_2_2`` is reached at
  196.8 ps at FF in the flow's session and at 261.4 ps in sign-off's, and
  each trunk segment takes 30 to 45% longer in sign-off's, so the two
  extractions of the wide trunk wires differ. Where they differ is not yet
  known. The top has no ECO stage yet for the last hold misses.
- The static drop at the top, above 1.6% on both rails, and the cause of
  VSS's drop, which wider M7 straps did not reduce (run I8).
- The project's IR script does not yet model the tiles' current as sign-off
  does (each tile's current at the middle of its M6 pins, sign-off's
  instance powers), so its figures are not the sign-off figure.
- The tiles' mean register arrivals spread over 26 ps at SS from one leaf
  to another (453.6 to 479.3 ps in ``ibis_top.balance.rpt``), though the
  trunk's paths are equal in length and buffering. On T10 the clock pin of
  ``u_tile_0`` saw a slew of 108 ps against about 60 ps at the others. The
  cause has not been looked into.
