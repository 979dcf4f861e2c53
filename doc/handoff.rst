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

``make signoff`` first builds what the sign-off configurations read: each
level's synthesized netlist, finished DEF and GDS and the tile's LEF and
Liberty views, through every stage whose inputs are missing or changed, so a
clean checkout is built from the synthesis on. These files lie under
``build/`` in the checkout, and the target stops before any stage when
``BUILD`` names another folder. ``make signoff-inputs`` checks that
``make signoff`` builds every file under ``build/`` that the configurations
name, and ``make signoff-inputs-selftest`` runs it with the prerequisites
removed and must see it fail. The target then runs the whole sign-off of
``signoff/ibis_tile.toml`` into
``build/signoff/ibis_tile`` and then of ``signoff/ibis_top.toml`` into
``build/signoff/ibis_top``, each with ``-j $(THREADS)``, keeps each run's
output in ``ibis_tile.log`` and ``ibis_top.log`` beside them, and prints both
verdict lines at the end. Both folders are emptied first. The top's levels
check reads the tile's run from its folder there. The top's run starts when the
tile's exits 0 (PASS or OPEN). After a tile FAIL or ERROR it is not started,
because the tile must then change, and with it the views and GDS that the top
is judged with. The target fails when either run fails or the top's was not
started. A whole run of the top took 16,159 s with ``-j 8`` (run G38) and
14,836 s with ``-j 12`` (run G50).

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
75 ps of spine wire and buffers, and 50 ps each way for the top's clock,
which shares only the trunk's first 70 ps with the tile's, so OCV on the rest
of each path and the 10 ps balance of the two levels are allowed for. The resulting port delays, which count from the mean arrival at
the tile's own registers, are given in the following table.

==========================================  =====  =====  ============================
Ports                                       In     Out    Derivation
==========================================  =====  =====  ============================
``cw_in_*``, ``ccw_in_*``, ``rn_in_*``      514           714 - 200
``cw_out_*``, ``ccw_out_*``, ``rn_out_*``          514    714 - 200
cluster inputs, ready inputs included       485           360 + 75 + 50
cluster outputs                                    485    360 + 75 + 50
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

The die is 1,347.4 x 150.1 um (build T21). The tiles stand in one row along
the north edge, all in orientation R0, at a pitch of 16 M7 pitches (165.888
um), so that the top's straps stand at the same place against every tile's
middle; the tile's width of 155.9 um leaves channels of 9.99 um. The spine below them holds the top's cells, the hop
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

The tile is 155.9 x 63.5 um with a core of 153.7 x 61.3 um (build T21), and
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
M5     straps 0.12 wide at 2.7 over the whole
       tile (two sets at 5.4)
M6     straps 0.288 wide at 2.7 over the ring
       stations and 5.4 over the stage buses and
       the rest (the supply pins)
M7                                                  straps 0.544 wide at 10.368 over the spine,
                                                    a VSS and a VDD strap 1.2 um apart, and a
                                                    0.288 um pair halfway between. Over the
                                                    tiles, where M7 carries no signal, the pairs
                                                    repeat at 2.592, and beside each tile's
                                                    middle the nets alternate 0.688 apart out
                                                    to 2.752 um; joined to the tile's M6 pins
                                                    where they cross
M8                                                  straps 0.48 wide, VDD and VSS in turn, 0.08
                                                    apart
M9                                                  straps 4.0 wide at 10.0, VDD and VSS 1.0 apart
=====  ===========================================  ============================================

The package places VDD and VSS bumps in a checkerboard at 40 um pitch. Site
(i, j) lies at (20 + 40i, 20 + 40j) um from the die's lower-left corner and
is VDD where i + j is even. The die holds 33 columns and 4 rows of whole
pads, 66 sites of each net, and every one must be connected. A 34th column
at x = 1,340 um would reach 0.6 um past the east edge and is not fed. Each pad is taken as a 16 um
square centered on its site, and the supply is fed at points 4 um apart on
every M9 strap of the pad's net under it. Those points are committed in
``signoff/ibis_top.power.toml``, which ``make top-sources`` compares with the
grid's own. The static drop limit is 3% of VDD at 1.25 times virus power at
any cell and 2% at any clock buffer, both levels together (*ibis-rs
specification*, section 10.1).

The static drop of both levels at each tile instance is given in the following
table, on build T21 at the virus window's power (55.9 mW a tile, run I21)
and at 1.25 times it, in percent of 0.7 V. The bump offset is the
instance's lower-left corner from the nearest bump site below and to its
left, in um, and the worst cell's place is given in um from the tile's
lower-left corner. Each figure adds the tile's own drop, at the virus
window's activity, to the top's at the tile's pins. The limits are 3% at any
cell and 2% at a clock cell at 1.25 times virus power. The table is written
by ``scripts/ir_table.py`` from the levels check's ``levels.csv`` and
``tiles.csv``.

========  ===  ==========  ========  =========  ==========  =========  ===========  ============================
Instance  Net  Offset      Any cell  At (x, y)  Clock cell  Any 1.25x  Clock 1.25x  Worst clock cell
========  ===  ==========  ========  =========  ==========  =========  ===========  ============================
u_tile_0  VDD  35.1, 24.5  1.35%     78.1, 1.4  1.19%       1.68%      1.49%        ``clkbuf_leaf_22_ring_clk``
u_tile_0  VSS  35.1, 24.5  1.34%     78.6, 1.6  1.07%       1.67%      1.33%        ``clkbuf_leaf_117_ring_clk``
u_tile_1  VDD  1.0, 24.5   0.95%     78.1, 1.4  0.89%       1.19%      1.11%        ``clkbuf_leaf_22_ring_clk``
u_tile_1  VSS  1.0, 24.5   1.42%     78.6, 1.6  1.12%       1.77%      1.41%        ``clkbuf_leaf_132_ring_clk``
u_tile_2  VDD  6.9, 24.5   1.06%     78.1, 1.4  0.97%       1.32%      1.21%        ``clkbuf_leaf_22_ring_clk``
u_tile_2  VSS  6.9, 24.5   1.40%     78.6, 1.6  1.11%       1.75%      1.39%        ``clkbuf_leaf_117_ring_clk``
u_tile_3  VDD  12.8, 24.5  1.15%     78.1, 1.4  1.04%       1.44%      1.30%        ``clkbuf_leaf_22_ring_clk``
u_tile_3  VSS  12.8, 24.5  1.65%     78.6, 1.6  1.37%       2.06%      1.72%        ``clkbuf_leaf_137_ring_clk``
u_tile_4  VDD  18.7, 24.5  1.67%     78.1, 1.4  1.45%       2.09%      1.81%        ``clkbuf_leaf_22_ring_clk``
u_tile_4  VSS  18.7, 24.5  1.70%     78.6, 1.6  1.35%       2.12%      1.69%        ``clkbuf_leaf_133_ring_clk``
u_tile_5  VDD  24.6, 24.5  1.76%     78.1, 1.4  1.49%       2.19%      1.87%        ``clkbuf_leaf_22_ring_clk``
u_tile_5  VSS  24.6, 24.5  1.56%     78.6, 1.6  1.41%       1.95%      1.76%        ``clkbuf_leaf_22_ring_clk``
u_tile_6  VDD  30.4, 24.5  1.76%     78.1, 1.4  1.48%       2.19%      1.85%        ``clkbuf_leaf_22_ring_clk``
u_tile_6  VSS  30.4, 24.5  1.19%     77.8, 1.6  1.12%       1.49%      1.40%        ``clkbuf_leaf_22_ring_clk``
u_tile_7  VDD  36.3, 24.5  1.48%     78.1, 1.4  1.14%       1.85%      1.42%        ``clkbuf_leaf_117_ring_clk``
u_tile_7  VSS  36.3, 24.5  0.95%     78.6, 1.6  0.95%       1.18%      1.18%        ``clkbuf_leaf_22_ring_clk``
========  ===  ==========  ========  =========  ==========  =========  ===========  ============================

Every instance meets both limits. The worst cell is in ``u_tile_5`` and
``u_tile_6`` on VDD, 2.19% at 1.25 times, and the worst clock cell
``clkbuf_leaf_22_ring_clk`` of ``u_tile_5`` on VDD, 1.87% at 1.25 times
(10.46 mV against 11.20 mV at virus power). The tile's own drop at its
clock cells is 0.47% and the top's at the tiles' pins at most 1.37%, over
the plan's 1.1% target (*ibis-rs specification*, section 10.1). On release 1.0 (build T17, run I11) ``u_tile_5`` read 3.05% at
its worst cell and 2.91% at a clock cell at 1.25 times.

Each instance is mapped at virus power (``ir/u_tile_K.png``) and at 1.25
times it (``ir/u_tile_K_125.png``), where every drop is taken as 1.25 times
the virus figure because drop is linear in current. Each rail's panel shows
the pads of that net's bumps over the instance. The drop at every cell pin is
given in ``ir/u_tile_K.csv``, and ``ir/levels.csv`` gives the name and place
of each rail's worst cell and worst clock cell.

8 Results
=========

The figures below are those of build T21, release 1.3, each with its run in
*ibis-rs run register*. Timing at sign-off and by the project's flat run is
given in the following table. Setup is at SS and hold at FF.

=======  =======  ================================  ===========================  ==========
Level    Mode     Setup at SS                       Hold at FF                   Run
=======  =======  ================================  ===========================  ==========
tile     func     +0.015 ps                         +8.4 ps                      G51
tile     capture  +0.015 ps                         +8.4 ps                      G51
tile     shift    +9.29 ns                          +8.4 ps                      G51
top      func     +15.5 ps                          +3.4 ps                      G50
top      capture  +15.5 ps                          +3.4 ps                      G50
top      shift    +287.3 ps                         +3.4 ps                      G50
flat     func     +11.9 ps                          +3.4 ps                      F12
flat     capture  +11.9 ps                          +3.4 ps                      F12
flat     shift    +287.1 ps                         +3.4 ps                      F12
=======  =======  ================================  ===========================  ==========

The tiles' and the top's registers are clocked 492.6 and 495.0 ps after
``ring_clk`` at SS and 350.6 and 353.3 ps at FF, on the kit's extraction
(build T21).

The cells, areas, power and drop are given in the following table.

==========================  ===================  ==============================  ==========
Figure                      Tile                 Top, without the tiles          Run
==========================  ===================  ==============================  ==========
cells after synthesis       37,930               32,664                          G51, G50
cells after routing         48,357               89,654 with buffers and taps    T21
SLVT share                  10.3%                15.2%                           T21
cell area                   6,883 um2            11,159 um2                      G51, G50
die                         155.9 x 63.5 um      1,347.4 x 150.1 um              G51, G50
utilization after routing   73.1%                                                T21
power at sign-off, window   55.0 mW a tile       628.3 mW with the tiles         G51, G50
power, virus window at TT   55.9 mW              618.5 mW with the tiles         P10
static drop at sign-off     0.405% VDD, 0.447%   1.318% VDD, 1.590% VSS          G51, G50
                            VSS
clock cells' drop, virus    0.47%, own           1.49% with the tile's own, at   I21
window's power                                   ``u_tile_5``
snoop and data rate         1,000 per 1,000      1,000 per 1,000 cycles          G51, G50
                            cycles
==========================  ===================  ==============================  ==========

9 Open items and limitations
============================

``signoff/pending`` holds one row at release 1.3, the grid target of the
first item below, as ``ibis_top_levels_grid``. No check of sign-off is
listed there, and both release runs passed every check that applies.
``signoff run --release`` was not run, since that row is open.

The block has these limitations.

- The top's drop at the tiles' pins reads 1.37% at the virus window's power
  (run I21), over the plan's grid target of 1.1%, though within the top's
  1.6% and with every instance within its limits (section 7). The largest
  share is the M8 current from each tile's middle to the nearest bump
  columns: the tile pitch of 165.888 um is not a multiple of the 40 um bump
  pitch, so each instance sees the bumps at its own offset, and ``u_tile_1``
  at the best offset reads the least. A trial at placement with the pitch
  on the bump grid (159.84 um, channels of 3.6 um, run I18, on build T19)
  read 0.96% with the tiles' current alone, against 1.31% for T19 read the
  same way; the requirements fix the tile row off the bump pitch, so the
  layout keeps it.
- The tile's setup margin at sign-off is nil: +0.015 ps at SS in func and
  capture (run G51), +0.2 ps by the flow.
- Sign-off's static drop of the top on VSS is 1.590% (11.13 mV, run G50),
  0.07 mV within the 1.6% limit, and the worst clock cell lies 0.74 mV
  within its limit at virus power (10.46 mV against 11.20 mV, run I21).
- Sign-off's power and ir checks count the workload over its virus window
  at both levels, and the project's levels check (section 7) takes the
  virus window's power too. Given sign-off's own currents, the project's
  top analysis reads 2.4% over sign-off's ir figure on VDD and 4.7% under
  it on VSS (run I22), within its 5%, which is what its per-instance
  figures rest on. The comparison's self-test, with the analysis' drops
  10% high, fails on this layout: VSS then reads 4.8% over sign-off's,
  still within 5%, and only VDD is caught. A copy with each net's drop 10%
  over sign-off's figure fails on both nets (``make ir-agreement-fault``).
- The SDC files tie the port delays to one register clock pin, picked on
  this layout with SS and FF loaded. They hold for this layout only and are
  written again with every hand-off. Sign-off picks its pin again in each of
  its sessions, with one corner loaded, so its choice can differ.
- The top's timing views are written in the functional mode, and the tile's
  with ``scan_en`` and ``test_mode`` free. Each view is written in a session
  with one corner loaded, and neither holds the boundary driving cell, since
  the next level drives the inputs itself.
- The finish stage writes one SPEF a level, and each timing view is written
  on it with that corner's cells. The hand-off's SPEF of each corner comes
  from the release sign-off runs.
- Sign-off times the top with the tile's timing views, so its slack leaves
  out paths inside the tiles. Flat timing covers both levels (section 8).
- Sign-off's DRC deck reads sampled windows of each die (36 of 112 at the
  tile, 432 of 2,160 at the top).
- One mutant survives at the tile and two at the top (*ibis-rs run
  register*, record of benches and mutants), and none can change an output.
- The top's registers, grouped by the tile that each lies nearest, are
  clocked 483.5 to 504.4 ps after ``ring_clk`` at SS on average, a spread
  of 21 ps, and each group lies within 2.8 ps of its tile's registers at SS
  and FF (build T21, the finish stage's balance report).
