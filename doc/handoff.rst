.. ===========================================================================
.. handoff.rst : views and notes handed to chip integration
.. ===========================================================================

======================
ibis-rs hand-off notes
======================

1 Block
=======

``ibis_top`` is the snoop ring of the 32-core processor, in ASAP7 for a ring
clock of 714 ps at SS (0.63 V, 100 C). It holds eight instances of the
hardened stop ``ibis_tile`` (``u_tile_0`` to ``u_tile_7``), the ordering
point, the two closing links and the register port. The design is specified
in *ibis-rs specification*, its ports and registers in *ibis-rs ports,
formats and registers*, and the chip's obligations in *ibis-rs integration
notes*.

2 Hand-off
==========

2.1 Files
---------

``make handoff`` gathers the files given in the following table into
``build/handoff``. Each row names the make target that builds its inputs.

=======================================  ==============================================  =======================
File                                     Contents                                        Made by
=======================================  ==============================================  =======================
``gds/ibis_top.gds``                     the top, with the tile's GDS merged into each   ``make top-gds``
                                         instance
``netlist/ibis_tile.v``,                 scan netlists after routing and fill            ``make tile-finish``,
``netlist/ibis_top.v``                                                                   ``make top-finish``
``spef/LEVEL_CORNER.spef``               parasitics of each level at SS, TT and FF       ``make signoff``
``sdc/LEVEL_MODE.sdc``                   constraints of each level in func, shift and    ``make handoff``
                                         capture
``views/ibis_tile.lef``,                 the tile's abstract and timing views            ``make tile-views``
``views/ibis_tile_CORNER.lib``
``views/ibis_top.lef``,                  the top's abstract and timing views             ``make top-views``
``views/ibis_top_CORNER.lib``
``chains/ibis_tile.chains``,             scan chains of the finished layouts             ``make tile-chains``,
``chains/ibis_top.chains``                                                               ``make top-chains``
``activity/LEVEL.saif``,                 activity of the workload run (the power virus)  ``make virus-activity``
``activity/LEVEL_power.rpt``             on the final netlist, and its power at TT
``ir/u_tile_K.png``,                     static drop of both levels over each instance   ``make top-ir-levels``
``ir/u_tile_K_125.png``,                 at virus power and at 1.25 times it, and at
``ir/u_tile_K.csv``                      every cell pin
``ir/levels.rpt``, ``levels.csv``,       drop figures of each instance and at every      ``make top-ir-levels``
``clock_levels.csv``, ``ibis_top.ir``,   clock cell, the top's drop at the tiles' pins
``VDD.crossings.csv``,
``VSS.crossings.csv``
``ir/ibis_tile.ir``                      the tile's own drop                             ``make tile-ir``
``logs/``                                the script and logs that wrote the SDC files    ``make handoff``
``MANIFEST.tsv``                         every file above with its sha256, size, make    ``make handoff``
                                         target and source
=======================================  ==============================================  =======================

The manifest's header gives the commit of the checkout, whether it had
uncommitted changes, the sha256 of each level's finished DEF and the last
line of each release sign-off run. It is written last, so a folder without
``MANIFEST.tsv`` is not a hand-off. The target never starts a layout stage or
a sign-off run. It stops before copying anything when an input is missing or
when a sign-off SPEF is older than the DEF of its level, and it then leaves
only ``MISSING.txt``, which lists each missing input with the target that
makes it.

2.2 Parasitics
--------------

The kit has one set of extraction rules for every corner, so the finish stage
writes one SPEF for each level. The hand-off takes the SS, TT and FF files
that sign-off extracts from the final layout in the release run
(``build/signoff/LEVEL/parasitics``), which are the parasitics that
sign-off times. The manifest notes each corner's file that is the same as
the SS file. The top's SPEF covers its own nets, and each tile instance takes
the tile's SPEF.

2.3 Constraints
---------------

``constraints/ibis_tile.sdc`` and ``constraints/ibis_top.sdc`` serve every
mode, which ``SIGNOFF_MODE`` selects. Without it, ``scan_en`` and
``test_mode`` stay free, so that the layout flow repairs shift and functional
paths together. The port delays count from the mean clock arrival at the
level's own registers, which a helper of the sign-off installation finds on
the routed tree. For each level and mode, the hand-off reads the finished
database with SS and FF loaded and the level's SPEF, reads the SDC with the
mode set, and writes it back out with ``write_sdc``. The files hold plain SDC
with the variables resolved, the mode's case analysis, and every port delay
tied by ``-reference_pin`` to the register clock pin that the helper picked.
Times are in ps and capacitances in fF. ``write_sdc`` drops the comments, so
the reasons for the exceptions are given in section 5.

2.4 Release sign-off
--------------------

``make signoff`` runs the whole sign-off of ``signoff/ibis_tile.toml`` into
``build/signoff/ibis_tile`` and then of ``signoff/ibis_top.toml`` into
``build/signoff/ibis_top``, each with ``-j $(THREADS)``, keeps each run's
output in ``ibis_tile.log`` and ``ibis_top.log`` beside them, and prints both
verdict lines at the end. Both folders are emptied first. The top's levels
check reads the tile's run from its folder there. The top's run starts when the
tile's exits 0 (PASS or OPEN). After a tile FAIL or ERROR it is not started,
because the tile must then change, and with it the views and GDS that the top
is judged with. The target fails when either run fails or the top's was not
started. A whole run of the top takes about three hours.

3 Clocks and modes
==================

The clocks are given in the following table. Both have 25 ps of setup and
8 ps of hold uncertainty, with 5% derates early and late on cells and nets.

===========  ============================  ===============  ===========================
Clock        Period                        Pin              Clocks
===========  ============================  ===============  ===========================
ring_clk     714 ps, 10 ns in shift        middle of the    tiles, ordering point,
                                           south edge       closing links, register
                                                            master
reg_clk      10 ns                         west edge        register port
===========  ============================  ===============  ===========================

The modes and their case analysis are given in the following table, after
*ibis-rs specification*, section 7.2. Both pins are static within a mode.

=======  =======  =========  =========================================================
Mode     scan_en  test_mode  Use
=======  =======  =========  =========================================================
func     0        0          scan shift off, reset synchronizers and clock gates in use
shift    1        1          every flop shifts, every clock gate open, reset pins direct
capture  0        1          functional paths at speed, reset pins direct
=======  =======  =========  =========================================================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF at both levels.

4 Port budgets
==============

4.1 Top
-------

The top's port delays are given in the following table. They count from the
mean clock arrival at the top's own registers, and every minimum delay is 0.

========================================  ========  =====  ======  ==================================
Ports                                     Clock     In     Out     Reason
========================================  ========  =====  ======  ==================================
``cl_*``                                  ring_clk  360    360     the clusters' share of a cycle
``scan_in[0..7]``, ``scan_out[0..7]``     ring_clk  360    360     the tester, as the cluster ports
``scan_en``, ``test_mode``                ring_clk  360            as the cluster ports
``rp_*`` inputs and outputs               reg_clk   4,000  4,000   the host's 4 ns of 10 ns
``scan_in[8]``, ``scan_out[8]``           reg_clk   4,000  4,000   the chain of the reg_clk flops
``ring_rst_n``, ``reg_rst_n``             each own  0              asynchronous, bounded in section 5
========================================  ========  =====  ======  ==================================

Delays are in ps.

4.2 Tile
--------

The tile's budgets follow from the top's, as *ibis-rs specification*,
section 9 derives them. A ring hop from one tile's output register to the
next tile's input register has 200 ps in the launching tile, 150 ps in the
top and 200 ps in the capturing tile. A cluster port has the top's 360 ps,
75 ps of spine wire and buffers, and an allowance for the top's clock, 70 ps
for an input and 55 ps for an output, which gets common-path credit on the
tree's trunk. The resulting port delays, which count from the mean arrival at
the tile's own registers, are given in the following table.

==========================================  =====  =====  ============================
Ports                                       In     Out    Derivation
==========================================  =====  =====  ============================
``cw_in_*``, ``ccw_in_*``, ``rn_in_*``      514           714 - 200
``cw_out_*``, ``ccw_out_*``, ``rn_out_*``          514    714 - 200
cluster inputs, ready inputs included       505           360 + 75 + 70
cluster outputs                                    490    360 + 75 + 55
``ring_rst_n``                              200           the launching share of a hop
``stop_id``, ``scan_en``                    150           the top's share of a hop
``test_mode``, ``scan_in``                  514           714 - 200
``scan_out``                                       514    714 - 200
==========================================  =====  =====  ============================

Delays are in ps on ``ring_clk``, and minimum delays are 0. Flat timing of
both levels checks the real hops for hold.

5 Timing exceptions
===================

Besides the case analysis of section 3, only the top has exceptions. They
are given in the following table with the reason that the SDC states.

====================================================  ============  ====================================================
Exception                                             Modes         Reason
====================================================  ============  ====================================================
``set_max_delay 714 -ignore_clock_latency`` from      all           The reset pins are asynchronous and enter through
``ring_rst_n`` and ``reg_rst_n``                                    two-flop synchronizers, so their paths are bounded
                                                                    to one ring cycle.
``set_false_path -hold`` from ``ring_rst_n`` and      all           Their hold is left to the synchronizers.
``reg_rst_n``
``set_max_delay 714 -ignore_clock_latency`` from      all           The register port and the register master exchange
``reg_clk`` to ``ring_clk`` and back                                levels through synchronizers only, so each crossing
                                                                    is bounded to one ring cycle.
``set_false_path -hold`` from ``reg_clk`` to          all           The same crossings have no hold check.
``ring_clk`` and back
``set_false_path -setup -from scan_in[*]``            func,         With ``scan_en`` at 0 no scan input reaches a
                                                      capture       register. Every sink of ``scan_in`` is the SI pin
                                                                    of a scan flop whose SE is on ``scan_en``, as the
                                                                    scan input proof (``make scan-input-proof``) shows
                                                                    on the final netlists. Hold stays checked.
====================================================  ============  ====================================================

6 Floorplan and pins
====================

6.1 Top
-------

The die is 1,350.9 x 150.9 um (run T6). The tiles stand in one row along the
north edge, all in orientation R0, at a pitch of the tile's width and a
channel of about 10 um rounded down to a 0.432 um grid, which leaves
channels of 9.88 um. The spine below them holds the top's cells, the hop
bundles and the cluster wires. The pins are placed as given in the following
table.

==============================  ===========================  =====  ==================================
Pins                            Edge                         Layer  Order
==============================  ===========================  =====  ==================================
``cl_*`` slice k                south, under ``u_tile_k``    M3,    each bit right under the tile pin
                                                             M5     that it feeds, on that pin's layer
``ring_clk``, ``ring_rst_n``    south, middle                M5     0.48 um apart
``reg_clk``, ``reg_rst_n``,     west, over the spine         M4     north to south in this order, the
``rp_*``, ``test_mode``,                                            bits of a bus in ascending order
``scan_en``, ``scan_in``,
``scan_out``
==============================  ===========================  =====  ==================================

Signals use M2 to M7. M7 carries only power over the tile row, where an
obstruction covers each tile, and M8 and M9 carry power only.

6.2 Tile
--------

The tile is 156.4 x 64.3 um with a core of 154.3 x 62.1 um (run R6), and
its abstract is the same for all eight instances. All 2,449 pins are on the
south edge, which faces the spine, alternating between M3 and M5. The pin
groups run from west to east as given in the following table, each in
ascending bit order, so that every hop between neighbouring tiles is a
parallel bundle of equal lengths.

==================================================  =====
Group                                               Pins
==================================================  =====
``cw_in``                                           460
``ccw_out``                                         354
cluster ports, register ring, clock, reset, straps  821
and scan
``ccw_in``                                          354
``cw_out``                                          460
==================================================  =====

The tile routes on M2 to M6 and leaves M7 and above to the top. Its supply
pins are its M6 straps.

7 Power grid and bumps
======================

The grid of each level is given in the following table. Widths and pitches
are in um, and each pitch is that of one net's straps. The top's straps are
derived in *ibis-rs specification*, section 10.3.

=====  ===========================================  ============================================
Layer  Tile                                         Top
=====  ===========================================  ============================================
M1     rails 0.018 wide at 0.54, with M2            rails 0.018 wide at 0.54, with M2
       followpins                                   followpins, joined to M7 by via stacks
M5     straps 0.12 wide at 5.4, with added straps
       over the south band and the stage buses
M6     straps 0.288 wide at 2.7 over the ring
       stations, 10.8 over the stage buses and
       5.4 over the rest (the supply pins)
M7                                                  straps 0.544 wide at 10.368. Over each tile a
                                                    VDD strap on its middle and VSS straps at
                                                    -1.376, -0.688, +0.688 and +1.376 um from it,
                                                    joined to the tile's M6 pins where they cross.
                                                    Over the spine a VSS and a VDD strap 1.2 um
                                                    apart, and a 0.288 um pair halfway between
M8                                                  straps 0.48 wide, VDD and VSS in turn, 0.08
                                                    apart
M9                                                  straps 4.0 wide at 10.0, VDD and VSS 1.0 apart
=====  ===========================================  ============================================

The package places VDD and VSS bumps in a checkerboard at 40 um pitch. Site
(i, j) lies at (20 + 40i, 20 + 40j) um from the die's lower-left corner and
is VDD where i + j is even. The die holds 34 columns and 4 rows, 68 sites of
each net, and every site must be connected. Each pad is taken as a 16 um
square centered on its site, and the supply is fed at points 4 um apart on
every M9 strap of the pad's net under it. Those points are committed in
``signoff/ibis_top.power.toml``, which ``make top-sources`` compares with the
grid's own. The static drop limit is 3% of VDD at 1.25 times virus power at
any cell and 2% at any clock buffer, both levels together (*ibis-rs
specification*, section 10.1).

The static drop of both levels at each tile instance is given in the following
table, at the virus window's power (55.1 mW a tile, run I11) and at 1.25 times
it, in percent of 0.7 V. The bump offset is the instance's lower-left corner
from the nearest bump site below and to its left, in um. Each figure adds the
tile's own drop, at the virus window's activity, to the top's at the tile's
pins. The limits are 3% at any cell and 2% at a clock cell at 1.25 times virus
power.

=========  ===  ===========  ========  ==========  =========  ===========  ============================
Instance   Net  Offset       Any cell  Clock cell  Any 1.25x  Clock 1.25x  Worst clock cell
=========  ===  ===========  ========  ==========  =========  ===========  ============================
u_tile_0   VDD  35.1, 24.5      2.07%       2.04%      2.59%        2.55%  ``clkbuf_leaf_102_ring_clk``
u_tile_0   VSS  35.1, 24.5      1.57%       1.44%      1.97%        1.80%  ``clkbuf_leaf_101_ring_clk``
u_tile_1   VDD  1.0, 24.5       1.64%       1.63%      2.05%        2.03%  ``clkbuf_leaf_102_ring_clk``
u_tile_1   VSS  1.0, 24.5       1.67%       1.56%      2.08%        1.95%  ``clkbuf_leaf_99_ring_clk``
u_tile_2   VDD  6.9, 24.5       1.78%       1.76%      2.23%        2.20%  ``clkbuf_leaf_102_ring_clk``
u_tile_2   VSS  6.9, 24.5       1.62%       1.57%      2.03%        1.96%  ``clkbuf_leaf_102_ring_clk``
u_tile_3   VDD  12.8, 24.5      1.92%       1.89%      2.40%        2.37%  ``clkbuf_leaf_102_ring_clk``
u_tile_3   VSS  12.8, 24.5      2.05%       2.05%      2.56%        2.56%  ``clkbuf_leaf_102_ring_clk``
u_tile_4   VDD  18.7, 24.5      2.31%       2.24%      2.88%        2.80%  ``clkbuf_leaf_102_ring_clk``
u_tile_4   VSS  18.7, 24.5      2.14%       2.14%      2.68%        2.68%  ``clkbuf_leaf_102_ring_clk``
u_tile_5   VDD  24.6, 24.5      2.44%       2.33%      3.05%        2.91%  ``clkbuf_leaf_102_ring_clk``
u_tile_5   VSS  24.6, 24.5      2.09%       2.09%      2.61%        2.61%  ``clkbuf_leaf_102_ring_clk``
u_tile_6   VDD  30.4, 24.5      2.36%       2.25%      2.95%        2.81%  ``clkbuf_leaf_99_ring_clk``
u_tile_6   VSS  30.4, 24.5      1.79%       1.79%      2.24%        2.24%  ``clkbuf_leaf_102_ring_clk``
u_tile_7   VDD  36.3, 24.5      2.15%       2.04%      2.68%        2.55%  ``clkbuf_leaf_102_ring_clk``
u_tile_7   VSS  36.3, 24.5      1.56%       1.56%      1.95%        1.95%  ``clkbuf_leaf_102_ring_clk``
=========  ===  ===========  ========  ==========  =========  ===========  ============================

``u_tile_5`` misses 3% on VDD at its worst cell, at 3.05%, and twelve of the
sixteen rails miss 2% at a clock cell. The worst is ``u_tile_5`` on VDD,
2.91% at ``clkbuf_leaf_102_ring_clk``. The figures of run I9, which these
replace, took the tile's own drop at a uniform toggle rate that gave 42.2 mW
and read every instance within 3%.

Each instance is mapped at virus power (``ir/u_tile_K.png``) and at 1.25
times it (``ir/u_tile_K_125.png``), where every drop is taken as 1.25 times
the virus figure because drop is linear in current. Each rail's panel shows
the pads of that net's bumps over the instance. The drop at every cell pin is
given in ``ir/u_tile_K.csv``, and ``ir/levels.csv`` gives the name and place
of each rail's worst cell and worst clock cell.

8 Results
=========

The figures below are those of build T17, release 1.0, each with its run in
*ibis-rs run register*. Timing at sign-off and by the project's flat run is
given in the following table. Setup is at SS and hold at FF.

=======  =======  ================================  ===========================  ==========
Level    Mode     Setup at SS                       Hold at FF                   Run
=======  =======  ================================  ===========================  ==========
tile     func     +2.3 ps                           +7.1 ps                      G24
tile     capture  +2.3 ps                           +7.1 ps                      G24
tile     shift    +9.29 ns                          +7.1 ps                      G24
top      func     +19.9 ps                          +4.5 ps                      G25
top      capture  +19.9 ps                          +4.5 ps                      G25
top      shift    +181.6 ps                         +4.5 ps                      G25
flat     func     +5.0 ps                           +1.3 ps                      F7
flat     capture  +5.0 ps                           +1.3 ps                      F7
flat     shift    +181.6 ps                         +1.3 ps                      F7
=======  =======  ================================  ===========================  ==========

The tiles' and the top's registers are clocked 493.8 and 498.9 ps after
``ring_clk`` at SS and 351.2 and 356.5 ps at FF, on the kit's extraction
(run T17).

The cells, areas, power and drop are given in the following table.

==========================  ===================  ==============================  ==========
Figure                      Tile                 Top, without the tiles          Run
==========================  ===================  ==============================  ==========
cells after synthesis       38,505               32,664                          G24, G6
cells after routing         48,019               91,200 with buffers and taps    G24, T17
SLVT share                  9.6%                 14.9%                           T17
cell area                   6,883 um2            11,030 um2                      G24, T17
die                         156.2 x 64.0 um      1,347.7 x 150.7 um              G24, T17
utilization after routing   72.6%                                                G24
power, workload run at TT   49.3 mW a tile                                       G24
power, virus window at TT   55.1 mW              608.0 mW with the tiles         P7
static drop at sign-off     0.75% VDD, 0.73%     1.446% VDD, 1.563% VSS          G24, G25
                            VSS
clock cells' drop, virus    1.10%, own           2.33% with the tile's own, at   I11
window's power                                   ``u_tile_5``
snoop and data rate         1,000 per 1,000      1,000 per 1,000 cycles          G24, G25
                            cycles
==========================  ===================  ==============================  ==========

9 Open items and limitations
============================

The items still open in ``signoff/pending`` are given in the following
table.

==========================  ==================================================================  ====
Item                        Figure                                                              Run
==========================  ==================================================================  ====
tile setup, flow reports    -2.2 ps at SS on ``cw_out_data``, where sign-off reads +2.3 ps      R7
drop at clock cells         2.33% at ``clkbuf_leaf_102_ring_clk`` of ``u_tile_5`` on VDD,       I11
                            against 1.6%
==========================  ==================================================================  ====

The block has these further limitations.

- The virus IR requirement is not met on this build: ``u_tile_5`` reads
  3.05% on VDD at its worst cell at 1.25 times virus power (section 7). The
  maps of each instance in the folder were drawn by run I9, with the tile's
  own drop at 42.2 mW instead of the window's 55.1 mW.

- Sign-off's power averages the whole workload run, 49.3 mW a tile, which is
  11% below the 55.1 mW of the virus window. At the window's power the
  project's IR script reads the top's drop at the tiles' pins as 1.64%
  against 1.6% (run I11). The maps of each instance are drawn at the window's
  power only. The drop is linear in the current, so 1.25 times virus power
  gives 1.25 times each figure, but no map at that power is drawn. On the same layout and at sign-off's power the
  script read 0.7 to 4.0% below sign-off at every tile (T11).
- The SDC files tie the port delays to one register clock pin, picked on
  this layout with SS and FF loaded. They hold for this layout only and are
  written again with every hand-off. Sign-off picks its pin again in each of
  its sessions, with one corner loaded, so its choice can differ.
- The top's timing views are written in the functional mode, and the tile's
  with ``scan_en`` and ``test_mode`` free. Each view is written in a session
  with one corner loaded, and neither holds the boundary driving cell, since
  the next level drives the inputs itself.
- Sign-off times the top with the tile's timing views, so its slack leaves
  out paths inside the tiles. Flat timing covers both levels (section 8).
- Sign-off's DRC deck reads sampled windows of each die (36 of 112 at the
  tile, 432 of 2,160 at the top).
- Two mutants survive at each level (*ibis-rs run register*, record of
  benches and mutants). Two of them change only when ``cl_din_ready`` rises,
  for which the interface gives no rule.
- The top's leaf registers spread over 23 ps at SS, because the delay
  chains are balanced on the router's extraction before the ECO stage.
