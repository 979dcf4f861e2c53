=========================
ibis-rs integration notes
=========================

1 Block
=======

``ibis_top`` is the whole snoop ring of the processor, with its eight stops,
its ordering point and its register port. It is delivered as one hardened
block of 1,347.4 x 150.1 um in ASAP7, built for a ring clock of 714 ps at SS,
0.63 V, 100 C. The design is specified in *ibis-rs specification*, and what is
seen at its ports and registers in *ibis-rs ports, formats and registers*.

2 Clocks and resets
===================

The chip provides the clocks, resets and static inputs given in the following
table.

==============  ==============================================================
Pin             To provide
==============  ==============================================================
``ring_clk``    714 ps in func and capture, 10 ns in shift, at the middle of
                the south edge
``reg_clk``     10 ns in every mode, asynchronous to ``ring_clk``, on the west
                edge
``ring_rst_n``  low active, asynchronous, at the middle of the south edge
``reg_rst_n``   low active, asynchronous, on the west edge
``test_mode``   0 in func, 1 in shift and capture, static within a mode
``scan_en``     1 in shift, 0 otherwise, static within a mode
==============  ==============================================================

The minimum reset lengths, and what each reset does alone and with the other,
are in *ibis-rs ports, formats and registers*, section 6. The clusters must be
reset with the ring, or must drop their outstanding requests when the ring is
reset alone. After a ring reset, software clears ``CONTROL.forward_all`` of a
stop only once its cluster holds no lines.

3 Port timing
=============

The block is timed against the port budgets given in the following table,
counted from the mean clock arrival at the block. Every input is registered
next to its pin inside the block, and every output is driven by a flip-flop.

==========  ========  ===========  ============  ======================  ====
Ports       Clock     Input delay  Output delay  Driver                  Load
==========  ========  ===========  ============  ======================  ====
``cl_*``    ring_clk  360 ps       360 ps        ``BUFx4_ASAP7_75t_R``   10 fF
``rp_*``    reg_clk   4 ns         4 ns          ``BUFx4_ASAP7_75t_R``   10 fF
==========  ========  ===========  ============  ======================  ====

The clusters' own port registers and the wires across the channel must fit
in the 360 ps on their side. Every path between ``reg_clk`` and
``ring_clk`` inside the block passes a synchronizer and is held to one
``ring_clk`` period.

4 Cluster obligations
=====================

Each cluster must keep the port rules of *ibis-rs ports, formats and
registers*, section 5, which that section lists with the error bit that each
broken rule sets. In short, a cluster reports fills no later than the request
that brings a line in, reports evictions only when it needs no more snoops,
answers each delivered snoop within ``ANSWER_WINDOW`` cycles, limits its
snoop-port and data-port stalls, reuses a txn only after its completion, and
sends no data flit to its own stop. A cluster that breaks the snoop-port rules
causes retries, and replays cost every cluster ring bandwidth.

5 Abstract
==========

The block's pins are placed as given in the following table.

==================================  =========================================
Pins                                Place
==================================  =========================================
cluster k ports (``cl_*`` slice k)  south edge, below tile k, in bit order
``ring_clk``, ``ring_rst_n``        middle of the south edge
register port, ``reg_clk``,         west edge
``reg_rst_n``
``scan_*``, ``test_mode``           west edge
==================================  =========================================

Signals use M2 to M7, and M7 carries only power over the tile row. M8 and M9
carry power only. Inside the block, each of the eight tiles is one hardened
``ibis_tile`` of 155.9 x 63.5 um with a single abstract. Its 2,449 pins are on its
south edge on M3 and M5, its supply pins are its M6 straps, and it takes no
wire of the top below M7.

6 Power
=======

The block takes its supply from the package's bump checkerboard at 40 um
pitch, with site (i, j) at (20 + 40i, 20 + 40j) um from the block's lower-left
corner, VDD where i + j is even. The block holds 33 columns and 4 rows of
whole pads, 66 VDD and 66 VSS sites, and a 34th column at x = 1,340 um would
reach 0.6 um past its east edge. Its M9 straps run under every bump column,
and each pad, assumed to be 16 um square and centered on its site, covers two
M9 straps of its own net. The IR figures are computed with the supply fed at
those straps under each of the 132 pads, so the package must connect every
one of them.

The static drop limit is 3% of VDD on each rail at 1.25 times virus power,
and 2% at any clock buffer, with both levels of the block included. The
figures for each of the eight tile instances are in the IR maps of the
hand-off.

7 Scan
======

Every flop is a scan flop. The chains are given in the following table.

==========================  ========  ==========================================
Chain                       Clock     Contents
==========================  ========  ==========================================
``scan_in[k]``, k 0 to 7    ring_clk  chain k of ``u_tile_0`` to ``u_tile_7``,
                                      then one eighth of the top's ``ring_clk``
                                      flops, out on ``scan_out[k]``
``scan_in[8]``              reg_clk   the ``reg_clk`` flops, out on
                                      ``scan_out[8]``
==========================  ========  ==========================================

Chains 0 to 7 hold about 10,450 flops each and chain 8 holds 142. Shift runs at 10 ns on both
clocks with ``scan_en`` and ``test_mode`` at 1. Capture runs at the functional
periods with ``scan_en`` at 0 and ``test_mode`` at 1, in which the reset pins
drive reset directly. No chain crosses a clock domain.

8 Hand-off views
================

The Makefile builds the views given in the following table.

============================  ================================================
View                          Contents
============================  ================================================
GDS                           tile and top layouts, merged with the cells
LEF                           the top's abstract and the tile's abstract
Liberty                       timing views of the top and the tile at the SS,
                              TT and FF corners
netlist                       scan netlists of the tile and the top
SPEF                          extracted parasitics of each level at each corner
SDC                           constraints for func, shift and capture
virus activity                the activity of the workload run
IR maps                       static drop of each of the eight tile instances
                              and of the top, with their figures
============================  ================================================
