.. ===========================================================================
.. r6_eco_grid.rst : kit extraction, top ECO and the tiles' M7 straps
.. ===========================================================================

============================================
Kit extraction, top ECO and tile M7 straps
============================================

1 Cause
=======

Sign-off's timing of the T11 layout (run G12) failed hold by 18.9 ps at FF
on 11 endpoints between the closing-link stages beside the ordering point,
where the flow read +7.9 ps. Timed by the router's timer on sign-off's own
SPEF, the same path read -19.0 ps, so the gap lay in the extraction and not
in the timer. Sign-off extracts in OpenROAD with the kit's rules, and the
router's extractor reads long chains of single cuts faster. The trunk net
``clock_node_1_1_net`` has 106 single V6 cuts, since its M6 wire steps to M7
and back around the via stacks of every spine strap. It summed to 3,506 ohm
and 90.2 fF in the router's SPEF, and to 6,430 ohm and 63.3 fF in sign-off's,
and the leaves of the trunk were clocked up to 20 ps apart at FF where the
flow saw them balanced.

Sign-off's static drop on the same layout was 2.04% on VDD and 2.35% on VSS
(run G13), against 1.6%. An OpenROAD solve of sign-off's model with the
tiles alone at 49.3 mW, fed at sign-off's feed boxes, read 14.20 mV and
16.26 mV at the tiles, within 0.1 mV of sign-off at every tile, so the
grid's designs below were judged with it in about 8 minutes each. Sign-off
draws each tile's whole current at the middle of each of its 13 M6 pins of a
net, about 5 mA a pin. The VSS strap of the pair stood 0.872 um from that
point, so each pin's current crossed 3 squares of 0.288 um M6 (1.15 ohm)
before it reached M7, and the VDD strap 0.328 um (0.43 ohm). From M7 the
current spreads across the tiles on M8, the only layer above the tiles that
runs east to west, and 2 um straps at their 1 um spacing covered 67% of it.

The project's IR script read 1.04% and 1.09% on the same layout. The router's
solver spreads a block's current over every node of its pin shapes, where
sign-off's solver draws it at one node tied to each pin's middle, so the
script's tiles drew 3 mV where sign-off's drew 14 mV.

2 Changes
=========

- ``flow/extract.tcl`` extracts a routed DEF in OpenROAD with the kit's rules
  and cut resistances, as sign-off does.
- A new stage ``top-eco`` repairs the routed top on that extraction, in one
  session a corner as sign-off times it: setup at SS with cells held in
  place, then one BUFx2 at each register input that misses hold at FF, up to
  four rounds. The finished top's SPEF is the same extraction. The router's
  hold pass on routed wires is left out, since it padded hundreds of cluster
  ports that met hold and cost setup (about 800 buffers for 12 endpoints in
  one trial).
- Over the tiles, a VDD M7 strap stands on each tile's middle, with VSS
  straps at -1.376, -0.688, +0.688 and +1.376 um. Over the spine the pairs
  keep their earlier places, since the tiles' straps carried down into the
  spine left about 300 router faults beside the cluster pins. Both sets stop
  0.5 um apart at the tiles' south edge and join through M8.
- M8 is laid as 0.48 um straps at the minimum spacing of 0.08 um, which
  covers 86% of the layer.
- ``flow/top/ir.tcl`` and ``scripts/ir_levels.py`` take sign-off's feed
  boxes, draw each tile's current at one node tied to its pins' middles, and
  give the top's cells the virus window's activity on the final netlist.

3 Grid trials
=============

Each trial was solved in OpenROAD on the grid stage's layout, with the tiles
alone at 49.3 mW each. The worst tile's drop is given in the following table.

=====================================================  ============  ============
Grid                                                   VDD (mV)      VSS (mV)
=====================================================  ============  ============
T11 (pair astride the middle, 2 um M8)                 14.20         16.26
pair 0.688 um apart, centre to centre, on the middle   14.30         13.29
same, M9 pitch aligned to the tiles                    14.27         13.21
same as the second row, 0.48 um M8                     12.05         12.17
VDD on the middle, VSS at -0.688 and +0.688 um         10.00         11.10
VDD on the middle, four VSS straps (committed)         10.00         10.68
committed, spine pairs at their earlier places         10.08         10.69
=====================================================  ============  ============

Narrow M9 straps as well (not in the table) gave 12.21 mV on VDD on top of
the 0.48 um M8 and took three times as long to solve, so M9 was left as it
was.

4 Results
=========

The figures are given in the following table. T16 is the build of commit
e717887, with the ECO in one two-corner session, and T17 the CI build of
commit 6edc911, with the ECO in one session a corner. The flow's slack is
the worst of its one-corner mode reports.

====================================  ================  ================  ================
Figure                                T11 (8d46bb5)     T16 (e717887)     T17 (6edc911)
====================================  ================  ================  ================
setup at SS, flow (ps)                +5.1 (router RC)  -2.1 (kit RC)     +1.2 (kit RC)
hold at FF, flow (ps)                 +7.6 (router RC)  +3.3 (kit RC)     +4.0 (kit RC)
setup at SS, sign-off (ps)            -1.2 (G12)        +20.9 (G15)       +19.9 (G16)
hold at FF, sign-off (ps)             -18.9 (G12)       +3.7 (G15)        +4.5 (G16)
router DRC                            0                 0                 0
cells without the tiles               81,453            91,200            91,200
tiles' and top's registers, SS (ps)   466.4 / 471.1     494.0 / 499.0     493.8 / 498.9
tiles' and top's registers, FF (ps)   309.8 / 315.0     351.3 / 356.6     351.2 / 356.5
static drop, sign-off                 2.04% / 2.35%     not reported      1.45% / not rep.
flat timing, setup / hold (ps)        +4.0 / +7.6       not run           +5.0 / +1.3
====================================  ================  ================  ================

T11's register arrivals are those of the router's extraction, and T16's and
T17's those of the kit's, which reads the trunk some 30 ps slower at SS.
Sign-off's setup on T16 (+20.9 ps) lies well above the flow's one-corner
figure (-2.1 ps) on the same layout. Both time the cluster outputs from a
port reference that the SDC helper picks, and the two sessions pick
different registers; the flow's figure is the safer one to repair against.

G15 also passed lock, size, design, structure, equiv, bench, coverage, rtl,
gatesim, placement, mutants, crossings, drc (51 minutes), lvs (60 minutes),
parasitics, electrical, corners and power. Its slack check failed on one
item only: the pending list still held the row for the hold miss of G12,
and nothing failed under it. The routing check reads the top in 125 um
strips with OpenROAD's design rule engine at about 20 minutes a strip. Its
first strip reported 38 markers (27 end-of-line keep-out, 6 end-of-line
spacing, 4 metal spacing, 1 corner spacing on M3 to M6), where the router's
own check of the same wires reports none. The same check had found 30
markers in the first strip of T11 (G12). The run ended without a verdict
after about 130 minutes, killed for memory while two other sign-off runs and a
scratch IR solve shared the machine, so its routing, ir, clocks, sdc,
constrained, exceptions and record checks never reported.
Its ir check used the feed points committed before the grid change, which
lack the 32 feed points at y = 146 um that the new M9 straps reach, so its
figure is the more pessimistic one.

5 Open
======

- Sign-off's VSS drop on the new grid: run G19 solved VDD on T17 (10.12 mV,
  1.45%, at ``u_tile_5``, the tiles at 49.3 mW) and had not solved VSS when
  this was recorded; the OpenROAD solve of run I10 reads 1.53% there.
- Sign-off's routing check on the top: 38 markers in its first strip on T16,
  against none from the router's own check, and about 20 minutes a strip for
  11 strips. No whole top run has ended with a verdict.

- G15's drc check ran the deck on 432 of the die's 2,160 windows, as
  sign-off samples them, and its mutants check passed with two survivors
  noted (``u_tile_1.u_data_inject.pin_drain`` stuck at 0 and
  ``u_reg_master.rx_data[0]`` stuck at 1), which want sharper tests.
- The tile's GDS is not repeatable byte for byte from the same DEF, so a
  top sign-off run in another build than the tile's own run counts the tiles
  at their Liberty power (runs G16 and G18). Run G19 used the tile GDS of
  the tile's run, streamed from the same DEF.
- The leaves' registers spread over 23 ps at SS on the kit's extraction
  (482.8 to 505.6 ps at the tiles), since the delay chains are balanced on
  the router's extraction before the ECO.
- The trunk's M6 wire still steps around the spine's via stacks.
- The project's IR script, at the virus window's power (55.1 mW a tile and
  185.7 mW for the top's cells), reads 9% above sign-off, which averages the
  whole workload run (49.3 mW a tile). At sign-off's power it read 0.7 to
  4.0% below sign-off at every tile. Sign-off's figure is therefore below the
  steady virus by about 11%.
