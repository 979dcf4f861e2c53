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
is VDD where i + j is even. The die holds 34 columns and 4 rows, 68 sites of
each net, and every site must be connected. Each pad is taken as a 16 um
square centered on its site, and the supply is fed at points 4 um apart on
every M9 strap of the pad's net under it. Those points are committed in
``signoff/ibis_top.power.toml``, which ``make top-sources`` compares with the
grid's own. The static drop limit is 3% of VDD at 1.25 times virus power at
any cell and 2% at any clock buffer, both levels together (*ibis-rs
specification*, section 10.1).

The static drop of both levels at each tile instance is given in the following
table, on build T18 at the virus window's power (55.3 mW a tile, run I16)
and at 1.25 times it, in percent of 0.7 V. The bump offset is the
instance's lower-left corner from the nearest bump site below and to its
left, in um, and the worst cell's place is given in um from the tile's
lower-left corner. Each figure adds the tile's own drop, at the virus
window's activity, to the top's at the tile's pins. The limits are 3% at any
cell and 2% at a clock cell at 1.25 times virus power. The table is written
by ``scripts/ir_table.py`` from the levels check's ``levels.csv`` and
``tiles.csv``.

========  ===  ==========  ========  =========  ==========  =========  ===========  =========================
Instance  Net  Offset      Any cell  At (x, y)  Clock cell  Any 1.25x  Clock 1.25x  Worst clock cell
========  ===  ==========  ========  =========  ==========  =========  ===========  =========================
u_tile_0  VDD  35.1, 24.5  1.48%     78.1, 1.4  1.17%       1.85%      1.47%        ``clkbuf_1_0_0_ring_clk``
u_tile_0  VSS  35.1, 24.5  1.45%     78.4, 1.6  1.17%       1.81%      1.46%        ``clkbuf_1_0_0_ring_clk``
u_tile_1  VDD  1.0, 24.5   1.11%     78.1, 1.4  0.83%       1.39%      1.03%        ``clkbuf_1_0_0_ring_clk``
u_tile_1  VSS  1.0, 24.5   1.52%     78.4, 1.6  1.23%       1.90%      1.54%        ``clkbuf_1_0_0_ring_clk``
u_tile_2  VDD  6.9, 24.5   1.20%     78.1, 1.4  0.91%       1.50%      1.14%        ``clkbuf_1_0_0_ring_clk``
u_tile_2  VSS  6.9, 24.5   1.49%     78.5, 1.6  1.22%       1.87%      1.52%        ``clkbuf_1_0_0_ring_clk``
u_tile_3  VDD  12.8, 24.5  1.34%     78.4, 1.4  1.04%       1.67%      1.30%        ``clkbuf_1_0_0_ring_clk``
u_tile_3  VSS  12.8, 24.5  1.75%     78.4, 1.6  1.52%       2.19%      1.89%        ``clkbuf_1_0_0_ring_clk``
u_tile_4  VDD  18.7, 24.5  1.82%     78.1, 1.4  1.52%       2.28%      1.90%        ``clkbuf_1_0_0_ring_clk``
u_tile_4  VSS  18.7, 24.5  1.79%     78.4, 1.6  1.53%       2.24%      1.91%        ``clkbuf_1_0_0_ring_clk``
u_tile_5  VDD  24.6, 24.5  1.89%     78.1, 1.4  1.59%       2.37%      1.99%        ``clkbuf_1_0_0_ring_clk``
u_tile_5  VSS  24.6, 24.5  1.64%     78.4, 1.6  1.45%       2.06%      1.81%        ``clkbuf_1_0_0_ring_clk``
u_tile_6  VDD  30.4, 24.5  1.89%     78.1, 1.4  1.59%       2.36%      1.99%        ``clkbuf_1_0_0_ring_clk``
u_tile_6  VSS  30.4, 24.5  1.29%     77.9, 1.6  1.07%       1.61%      1.34%        ``clkbuf_1_0_0_ring_clk``
u_tile_7  VDD  36.3, 24.5  1.62%     78.1, 1.4  1.30%       2.02%      1.63%        ``clkbuf_1_0_0_ring_clk``
u_tile_7  VSS  36.3, 24.5  1.05%     78.5, 1.6  0.84%       1.31%      1.05%        ``clkbuf_1_0_0_ring_clk``
========  ===  ==========  ========  =========  ==========  =========  ===========  =========================

Every instance meets both limits. The worst cell is ``u_tile_5`` on VDD,
2.37% at 1.25 times, and the worst clock cell ``clkbuf_1_0_0_ring_clk`` of
``u_tile_5`` and ``u_tile_6`` on VDD, 1.99% at 1.25 times (11.13 mV against
11.20 mV at virus power). The tile's own drop at its clock cells is 0.44%
and the top's at the tiles' pins at most 1.32%, over the plan's 1.1% target
(section 9). On release 1.0 (build T17, run I11) ``u_tile_5`` read 3.05% at
its worst cell and 2.91% at a clock cell at 1.25 times.

Each instance is mapped at virus power (``ir/u_tile_K.png``) and at 1.25
times it (``ir/u_tile_K_125.png``), where every drop is taken as 1.25 times
the virus figure because drop is linear in current. Each rail's panel shows
the pads of that net's bumps over the instance. The drop at every cell pin is
given in ``ir/u_tile_K.csv``, and ``ir/levels.csv`` gives the name and place
of each rail's worst cell and worst clock cell.

8 Results
=========

The figures below are those of build T19, release 1.2, each with its run in
*ibis-rs run register*. Timing at sign-off and by the project's flat run is
given in the following table. Setup is at SS and hold at FF.

=======  =======  ================================  ===========================  ==========
Level    Mode     Setup at SS                       Hold at FF                   Run
=======  =======  ================================  ===========================  ==========
tile     func     +5.6 ps                           +5.7 ps                      G37
tile     capture  +5.6 ps                           +5.7 ps                      G37
tile     shift    +9.29 ns                          +5.7 ps                      G37
top      func     +20.3 ps                          +4.1 ps                      G38
top      capture  +20.3 ps                          +4.1 ps                      G38
top      shift    +193.4 ps                         +4.1 ps                      G38
flat     func     +4.3 ps                           +1.8 ps                      F9
flat     capture  +4.3 ps                           +1.8 ps                      F9
flat     shift    +193.1 ps                         +1.8 ps                      F9
=======  =======  ================================  ===========================  ==========

The tiles' and the top's registers are clocked 481.6 and 487.2 ps after
``ring_clk`` at SS and 340.1 and 344.8 ps at FF, on the kit's extraction
(run T19).

The cells, areas, power and drop are given in the following table.

==========================  ===================  ==============================  ==========
Figure                      Tile                 Top, without the tiles          Run
==========================  ===================  ==============================  ==========
cells after synthesis       38,505               32,656                          G37, G30
cells after routing         47,988               78,337 with buffers and taps    G37, T19
SLVT share                  8.9%                 16.1%                           T19
cell area                   6,884 um2            10,471 um2                      G37, G30
die                         156.2 x 64.0 um      1,347.7 x 150.7 um              G37, G30
utilization after routing   72.6%                                                G37
power at sign-off, window   54.5 mW a tile       615.9 mW with the tiles         G37, G38
power, virus window at TT   55.3 mW              610.7 mW with the tiles         P9
static drop at sign-off     0.493% VDD, 0.490%   1.297% VDD, 1.570% VSS          G37, G38
                            VSS
clock cells' drop, virus    0.44%, own           1.59% with the tile's own, at   I17
window's power                                   ``u_tile_5`` and ``u_tile_6``
snoop and data rate         1,000 per 1,000      1,000 per 1,000 cycles          G37, G38
                            cycles
==========================  ===================  ==============================  ==========

9 Open items and limitations
============================

``signoff/pending`` is empty at release 1.1: no check of either level is
listed as open, and both release runs applied the release bars (runs G29
and G31). After the release it lists the grid target of the first item
below as ``ibis_top_levels_grid``.

The block has these limitations.

- The top's drop at the tiles' pins reads 1.32% at the virus window's power
  (run I16), over the plan's grid target of 1.1%, though within the top's
  1.6% and with every instance within its limits (section 7). The largest
  share is the M8 current from each tile's middle to the nearest bump
  columns: the tile pitch of 165.888 um is not a multiple of the 40 um bump
  pitch, so each instance sees the bumps at its own offset, and ``u_tile_1``
  at the best offset reads the least. A trial at placement with the pitch
  on the bump grid (159.84 um, channels of 3.6 um, run I18) read 0.96% with
  the tiles' current alone, against 1.31% for this layout read the same way;
  the requirements fix the tile row off the bump pitch, so the layout keeps
  it.
- The worst clock cell lies 0.07 mV within its limit at virus power (11.13
  mV against 11.20 mV, run I16), so the margin is thin.
- Sign-off's power averages the whole workload run, 49.5 mW a tile, which is
  10% below the 55.3 mW of the virus window, so its ir check (1.420% on the
  worse rail) does not judge virus power. Sign-off's power and ir checks
  with the workload counted over the virus window only are recorded as runs
  G32 to G35: with the window, the
  tile reads 54.5 mW and 0.493%, and the top 615.9 mW and 1.570% on VSS
  against 1.6%. Main counts sign-off's power over the window from commit
  ``b560209`` on, and release 1.2's whole runs G37 and G38 do (1.570% on
  VSS at the top); release 1.1 does not. The project's levels check (section 7) takes
  the virus window's power at both levels. Given sign-off's own currents,
  the project's top analysis reads within 4.0% of sign-off's ir figure on
  each net (run I19), which is what its per-instance figures rest on.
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
- One mutant survives at each level (*ibis-rs run register*, record of
  benches and mutants), and neither can change an output.
- The top's leaf registers spread over 24 ps at SS (474.8 to 498.2 ps, run
  T18), because the delay chains are balanced on the router's extraction
  before the ECO stage.
