=====================
ibis-rs specification
=====================

1 Design
========

ibis-rs is the snoop stop of the bidirectional ordered ring that joins the
eight four-core clusters of a 32-core server processor. It is built in ASAP7
for a ring clock of 714 ps (1.4 GHz at SS, 0.63 V, 100 C) and is signed off
for static IR drop under a power virus. This document is the specification of
the design, its floorplan and its clocking. What is seen at the ports and
registers is specified in *ibis-rs ports, formats and registers*, which is not
repeated here.

The design has two levels. The tile ``ibis_tile`` is one stop. It is hardened
once and placed eight times (``u_tile_0`` to ``u_tile_7``). The top
``ibis_top`` holds the eight tiles, the ordering point, the two closing links,
the register port and the clock and reset distribution. Nothing else is on the
ring, and there are no memory macros.

The clockwise (CW) ring runs west to east through the tiles. It leaves the
ordering point through the west closing half, passes ``u_tile_0`` to
``u_tile_7`` and returns through the east closing half. The counterclockwise
(CCW) ring runs the other way. The ordering point sits at the middle of the
spine, between the two closing halves.

The planned sizes are given in the following table.

============  =========  =========  ==============================================
Level         Instances  Own cells  Main contents
============  =========  =========  ==============================================
ibis_tile     8          39,000     presence filter (most of the cells), ring
                                    stations, queues, response table, register
                                    node
ibis_top      1          28,000     ordering point, closing links, register port
                                    and master, reset pipeline
whole design             340,000
============  =========  =========  ==============================================

The sizing parameter is ``FILTER_COUNTERS``, the number of counters in each of
the four filter banks. It is planned at 192 and accepted from 48 to 240. Fewer
counters cost filter precision, not bandwidth. After the first synthesis it is
set to the value that brings the tile nearest to 39,000 cells. That synthesis
gave 64,594 cells at 192 counters, about 64 cells a counter, so
``FILTER_COUNTERS`` is set to 72, which gives 38,344 cells (run S2 of the run
register). The sign-off
cell ceilings of the specification (78,000 for the tile and 56,000 for the
top) are twice the plan, because synthesis settings alone move the count by
half.

The RTL is frozen at the commit that the README names in its status. A
later RTL change needs a reason from a report, a review or a failing test.

2 Units
=======

The tile's units are listed in the following table.

==================  ===========================================================
Unit                Contents
==================  ===========================================================
CW ring station     request, data, snoop and slot channels, three register
                    stages from the west pins to the east pins, inject and
                    eject at the middle stage
CCW ring station    request and data channels, three register stages from the
                    east pins to the west pins
injection queues    4-entry request queue with the credits, 2 data flits for
                    each direction, hole request and data slot marker
presence filter     4 banks of ``FILTER_COUNTERS`` 8-bit counters, a clock gate
                    for each counter, report pipeline, lookup pipeline
response table      16 entries, tag compare on answer and on slot arrival
ejection queues     2 data flits, 4 snoops, a completion buffer of
                    ``REQ_CREDITS`` entries, snoop port merge, order bits
register node       control, error and information registers and event
                    counters on the register ring
==================  ===========================================================

The top's units are listed in the following table.

==================  ===========================================================
Unit                Contents
==================  ===========================================================
ordering point      CW and CCW request queues of 4 x ``REQ_CREDITS`` entries,
                    issue arbiter, tag counter, slot issue, 16-deep return
                    delay line, replay and completion logic
closing links       west and east halves, each with 3 register stages on
                    every CW and CCW channel
register port       ``reg_clk`` side of the four-phase handshake, with
                    synchronizers on ``rp_req`` and on the acknowledge
register master     packets on the register ring through the eight tiles
reset and clock     two reset synchronizer wrappers, ring reset pipeline,
                    clock gate and scan enable distribution
==================  ===========================================================

Clock gates are ASAP7 ICG cells behind a wrapper. No clock gate is a
register's only enable. The enable stays in the register's D logic, so that
``CONTROL.gate_force_on`` and ``scan_en``, which open every gate, change
activity and never state. In the filter this costs a hold multiplexer on every
counter bit, which ``FILTER_COUNTERS`` pays for. Synchronizers are also behind
a wrapper.

3 Ring timing
=============

3.1 Lap
-------

Every channel passes a stop in exactly 3 cycles, and each closing half has
3 register stages. Data passes the ordering point without a register, so a
lap of the data channels is 8 x 3 + 2 x 3 = 30 cycles. The request channels
end at the ordering point's input register, and the snoop and slot channels
start at its issue register.

A snoop in the issue register in cycle T is on the ring-in pins of stop k in
cycle T + 3 + 3k and back at the ordering point's pins in cycle T + 30. Its
response slot follows 16 cycles later, and the ordering point decides the
snoop in cycle T + 46, when the slot arrives. It loads a completion into its
request-channel output register in cycle T + 47, or a replay into the issue
register in cycle T + 48.

3.2 Credit loop
---------------

A stop's request credit is away from the moment the cluster presents a request
until that request's completion has been transferred on ``cl_snp``. The fixed
part of that loop is given in the following table for the nearest and the
farthest stop of one half. Stops 1 and 2 take 70 and 76 cycles, and stops 4 to
7 mirror stops 3 to 0.

===================================================  ======  ======
Step                                                 Stop 0  Stop 3
===================================================  ======  ======
``cl_req`` transfer to the middle stage              2       2
middle stage to the ordering point's input register  6       15
input register to issue register, queue empty        2       2
issue to the completion register (lap and slot gap)  47      47
completion register to the stop's ring-in pins       3       12
ring-in pins to ``cl_snp``                           3       3
completion transfer to the next ``cl_req`` transfer  1       1
loop without queueing or waiting                     64      82
===================================================  ======  ======

Two waits add to this. A request waits in the ordering point's queue behind
other stops' requests, and a completion waits at the snoop port for a beat
that no foreign snoop needs. Under the virus every foreign snoop is a filter
hit, so a stop has a free beat only in the cycle in which one of its own
snoops would have been delivered. The snoop port then carries one message in
every cycle and has no spare beat.

4 Request credits
=================

``REQ_CREDITS`` is set from a cycle model of the virus, ``scripts/credit_model.py``.
The model runs the eight stops, the ordering point's arbiter, the slotted
request channels, the completion buffers, the snoop port beats and the hole
requests cycle by cycle with the latencies of section 3. Each cluster presents
a new request one cycle after each completion, and every foreign snoop is a
filter hit. Figures are counted over 20,000 cycles after 4,000 cycles of
warm-up. The model's results are given in the following table.

===========  =============  ====================  =========  ========  =============
REQ_CREDITS  Issues per     Lowest snoop-port     Mean wait  Longest   Hole requests
             1,000 cycles   transfers per 1,000   (cycles)   wait
===========  =============  ====================  =========  ========  =============
8            825            825                   3.6        35        0
9            896            897                   5.5        48        0
10           964            964                   7.4        39        0
11           1,000          1,000                 13.3       31        0
12           1,000          1,000                 17.0       36        0
13           1,000          1,000                 18.1       45        0
14           1,000          1,000                 20.1       61        0
15           1,000          1,000                 15.7       31        0
16           1,000          1,000                 22.2       39        0
===========  =============  ====================  =========  ========  =============

The smallest value that gives one issue in every cycle is 11. A cluster that
takes 3 cycles instead of 1 to present its next request gives 993 issues per
1,000 cycles at 11 credits, and 12 credits are then needed (option
``--latency turnaround=3``). With 9 cycles, 12 credits still give 1,000.
``REQ_CREDITS`` is set to 13, one credit above the longest of these loops. The
ordering point's queues then hold 4 x 13 = 52 entries each, the completion
buffer 13, and the order field of ``cl_snp`` uses 13 of its 16 bits.

The model's figures for each stop at 13 credits are given in the following
table. Stops near the ordering point return their credits sooner and take a
larger share of the issues, but every stop's snoop port carries 1,000
transfers per 1,000 cycles.

====  ================  ============  =========  ============
Stop  Loop before wait  Issues per    Mean wait  Longest wait
                        1,000 cycles
====  ================  ============  =========  ============
0     64                118           29.8       38
1     70                127           16.8       22
2     76                134           6.0        12
3     82                119           12.7       20
4     82                120           15.3       23
5     76                120           21.3       31
6     70                140           11.9       17
7     64                120           33.3       45
====  ================  ============  =========  ============

No model run at 13 credits gave a wait of ``HOLE_WAIT`` (64) cycles. The
longest wait seen was 61 cycles, with a 3-cycle cluster turnaround. Under
the virus no hole request is sent in the steady window of section 13, and a
few can be sent while the credit loops fill. The workload runs check that
the ``HOLES`` counters do not change over that window.

5 Snoop port and response table
===============================

5.1 Completions and holes
-------------------------

A foreign snoop takes the snoop port ahead of a completion. A completion is
loaded into the port register only in a beat that no snoop needs, which is a
beat in which the stop's own snoop or an empty slot would have been delivered.
When every other stop's snoops hit at a stop that has no snoop of its own in
flight, no such beat comes. The completion at the head of the buffer therefore
sends one hole request once it has been the head for ``HOLE_WAIT`` (64)
cycles, and the ordering point answers it with one empty issue slot, which
gives every stop one free beat. A stop has at most one hole request in flight,
and the end of the flight is specified in *ibis-rs ports, formats and
registers*, section 4.3.

The time from the hole request's injection to the completion's transfer is
given in the following table for stop 4. Stops 5 to 7 take as long, and
stops 0 to 3 less.

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
injection to the ordering point's input register       15
input register to the empty issue slot                 2
empty slot to the stop's ring-in pins                  15
ring-in pins to the completion on ``cl_snp``           4
cluster's ready-low cycles on the completion           4
total                                                  40
=====================================================  ======

The bound of ``HOLE_WAIT`` + 60 cycles leaves 20 cycles for the wait for an
empty request slot and for replays, which go ahead of a hole at the ordering
point. The bound is counted from the cycle in which the completion reaches the
head of the buffer with no foreign snoop waiting in the snoop queue. A snoop
left waiting by the cluster's ready-low cycles takes a free beat ahead of the
completion, and the stop then sends one more hole request once the first
empty slot has passed.

5.2 Response table
------------------

A delivered snoop allocates its entry in cycle 3 and frees it in cycle 17,
when its slot is merged. An entry is therefore live in 15 consecutive cycles.
At most one snoop passes a stop in a cycle, so at most 15 entries are live at
once, and the table has 16. In cycle 17 the slot's tag is compared with all 16
entries, and the matching entry's response is selected and ORed into the slot
in the same cycle. The table sits next to the CW slot path to keep that merge
within one cycle. An answer that is compared in cycle 17 is forwarded into the
merge of that cycle.

5.3 Answer window and snoop-port stalls
---------------------------------------

The answer window and the longest snoop-port stall follow from the latencies
of a delivered snoop, which are given in the following table.

=======================================================  =====
Event                                                    Cycle
=======================================================  =====
snoop on the ring-in pins                                0
response table entry allocated                           3
earliest transfer on ``cl_snp``                          4
latest transfer, with a backlog of 4 snoops              8
latest answer on ``cl_rsp`` (8 + 7)                      15
answer compared, slot merged, entry freed                17
=======================================================  =====

Each cycle with ``cl_snp_valid`` high and ``cl_snp_ready`` low delays every
later snoop by one cycle, until a beat that no snoop needs takes up the delay.
The delay of a snoop is therefore the backlog in front of it. The 4-entry
snoop queue bounds the backlog at 4 (``SNOOP_STALL_LIMIT``), so the latest
transfer is in cycle 8. An answer accepted in cycle 16 is still compared in
the merge of cycle 17, so ``ANSWER_WINDOW`` of 7 cycles leaves one cycle of
margin.

The count of ready-low cycles starts again after a cycle in which no snoop
waits in the stop. The cluster sees such a cycle as one in which
``cl_snp_valid`` is low, or one in which a completion is transferred in the
first cycle it is shown. A completion
that is shown while ``cl_snp_ready`` is low counts as a ready-low cycle,
because snoops queue behind it. A hit that finds the snoop queue full is not
delivered, its entry is marked for retry, and ``ERROR.snoop_overflow`` is set.

5.4 Order bits
--------------

The order bits cannot be read when a foreign snoop is delivered. An own
request issued after the foreign snoop can pass the stop's first register
stage in the cycles before that delivery, and its bit would then show it as
ordered ahead. Nor can they be sampled only when the foreign snoop passes,
because the own request's completion can be delivered in between, and the
cluster would then count a finished request as pending. Each foreign snoop
therefore takes a copy of the bits in its first register stage, carries it
through the lookup pipeline and the snoop queue, and ANDs it with the current
bits when it is loaded into the port register.

6 Data channel
==============

6.1 Bounces
-----------

A flit that finds the destination's 2-entry ejection queue full bounces and
returns after one lap of 30 cycles. The stop holds at most one reservation,
taken by a flit at its second bounce, in a register with the flit's direction
and its src, kind and txn fields. A flit matches it only with its bounced bit
set. The reserved flit is ejected within one lap of taking the reservation.
Other bounced flits have no bound on their delivery while the cluster drains
more slowly than flits arrive. The rules are specified in *ibis-rs ports,
formats and registers*, section 4.6.

6.2 Injection under full upstream traffic
-----------------------------------------

Under heavy upstream traffic a stop can see no empty data slot for any length
of time. A flit that has waited ``DATA_WAIT`` (32) cycles, a little more than
one lap, in the injection queue makes its stop mark the next slot that
passes. The mark stays on the slot when its flit is ejected, and no other
stop fills a marked empty slot. The marked slot's flit leaves the ring at its
destination within one lap, and the empty slot returns to the marking stop
within the next. The stop therefore injects within ``DATA_WAIT`` plus two
laps, 92 cycles, when the marked slot's flit is ejected on its first
arrival. Each time that flit bounces adds one lap. A wait of about one lap
before marking keeps marks out of short bursts, in which an empty slot comes
by itself.

6.3 Data-port stalls
--------------------

A cluster may hold ``cl_dout_ready`` low for at most 16 cycles in a row while
``cl_dout_valid`` is high (``DOUT_STALL_LIMIT``). At most one flit arrives on
each direction's data channel in a cycle, so a stall of 16 cycles bounces at
most 16 flits from each direction. These take at most 16 of the 30 slots of
each direction's lap for one extra lap, so the other 14 still pass every
stop, and marked slots (section 6.2) still reach their stops.

7 Clocks, modes and resets
==========================

7.1 Clocks
----------

The design has two clocks, given in the following table.

===========  ===================  ==============  ============================================
Clock        Period               Reset           Domain
===========  ===================  ==============  ============================================
ring_clk     714 ps, 10 ns shift  ``ring_rst_n``  tiles, ordering point, closing links,
                                                  register master
reg_clk      10 ns                ``reg_rst_n``   register port, asynchronous to ``ring_clk``
===========  ===================  ==============  ============================================

``ring_clk`` enters at the middle of the die's south edge. The top's trunk
is a binary tree along the spine from a root buffer at the pin to a leaf
under each of the eight tiles' ``ring_clk`` pins, with the same wire length
and the same buffers on every path, so that the eight leaves arrive together.
Its buffers are SLVT, and its wires run on M6 and M7 at 0.16 um, the first
wide width of those layers, along a band of the spine that holds no rows. A
leaf drives its tile's clock pin directly, and the top's registers nearest
it through a chain of LVT delay buffers and a local tree. The chains are
sized so that the mean arrival at each leaf's top registers equals that at
its tile's registers, which is the pin's arrival plus the tile's own mean
insertion delay (about 195 ps at SS and 118 ps at FF). The flow sizes them
after the tree and again on the routed wires. Both levels' registers then
sit about 495 ps down the tree at SS and 353 ps at FF, within 2.4 ps and
2.7 ps of each other (build T21). The depth is set by the trunk's wires:
the rails' via stacks to M7 cross the spine at every strap, so the trunk's
M6 wire cannot keep a straight track outside the band and jogs through M7
near its buffers' rows, and each of its segments and SLVT buffers costs
25 to 40 ps at SS.

``reg_clk`` enters on the west edge and clocks only the register port at the
west end of the spine.

The two clocks meet only in the register port. ``rp_req`` passes a two-flop
synchronizer into ``ring_clk``, and the acknowledge passes one back into
``reg_clk``. Address, write data and read data are held stable by the
four-phase handshake while the other side samples them. Every path between the
clocks and every path from a raw reset pin is held to one ``ring_clk`` period
(0.714 ns), the specification's limit.

7.2 Modes
---------

The three modes are given in the following table.

=======  =======  =========  ============  ============
Mode     scan_en  test_mode  ring_clk      reg_clk
=======  =======  =========  ============  ============
func     0        0          714 ps        10 ns
shift    1        1          10 ns         10 ns
capture  0        1          714 ps        10 ns
=======  =======  =========  ============  ============

``scan_en`` and ``test_mode`` are constant within a mode. ``scan_en`` opens
every clock gate through the gate's test enable. ``test_mode`` bypasses both
reset synchronizers, so that the reset pins control reset directly.

7.3 Resets
----------

Both reset pins are asynchronous. Each passes a reset synchronizer wrapper of
two flops once, in the top, and every flop uses the result as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The ring reset
then passes a pipeline of 4 stages to the ordering point and to every tile.
The pipeline is a tree of equal depth, so that every stop leaves reset in the
same cycle. Its farthest leaves, at ``u_tile_0`` and ``u_tile_7``, are about
690 um from the synchronizer at the middle of the south edge, and the stages
on those branches lie about 170 um apart. The last stage of each branch
drives its tile's reset tree directly, with no register at the tile's pin.

The minimum length of each reset, and what each reset does alone and with the
other, are specified in *ibis-rs ports, formats and registers*, section 6.

8 Floorplan
===========

8.1 Tile outline
----------------

The tile's flops are estimated in the following table from the ring's sizes.

=====================================================  ============
Group                                                  Flops
=====================================================  ============
filter counters, 4 x 192 x 8                           6,144
ring stations, 3 x (460 + 354)                         2,442
injection queues, 4 x 80 + 2 x 2 x 272                 1,408
ejection queues, 2 x 272 + 4 x 80 + 13 x 40            1,384
response table, 16 x 27                                432
cluster port registers                                 780
filter pipelines, order bits, register node, control   about 700
total                                                  about 13,300
=====================================================  ============

The outline follows from the cell area at 64% utilization and a 2.5:1 aspect
ratio, as the following table shows.

==========================================================  =============
Item                                                        Value
==========================================================  =============
scan flops, 13,300 x 0.36 um2                               4,790 um2
other cells, 25,700 x 0.07 um2                              1,800 um2
cell area                                                   6,590 um2
core area at 64%                                            10,300 um2
outline at 2.5:1                                            160 x 64 um
rows of 0.27 um                                             237
==========================================================  =============

The outline of 160 x 64 um holds 10,240 um2, which puts the starting
utilization at 64.4%. The table is the estimate made before synthesis, at
192 counters a bank. With 72 counters a bank the flow sizes the core from the
synthesized area at 64%, and on build T21 the tile is 155.9 x 63.5 um at
63.9%, widened to the least width that the top's pitch allows (section 8.4).

8.2 Tile pins
-------------

Every pin is on the south edge, which faces the spine. The pin groups are
listed from west to east in the following table. Each group is in ascending
bit order from west to east, so that the hop from one tile's ``cw_out`` to the
next tile's ``cw_in`` is a parallel bundle in which every bit has the same
length.

==================================  =====  ============
Group                               Pins   Edge (um)
==================================  =====  ============
``cw_in``                           460    30.0
``ccw_out``                         354    23.1
cluster ports                       780    51.0
register ring                       18     1.2
control and scan                    23     1.5
``ccw_in``                          354    23.1
``cw_out``                          460    30.0
total                               2,449  160
==================================  =====  ============

The 2,449 pins on 160 um leave 65 nm of edge for each pin. Pins on a
horizontal edge are on vertical layers, and the tile may use M3 (36 nm pitch)
and M5 (48 nm pitch). A pin on every second track gives 2,222 slots on M3 and
1,666 on M5, 3,888 together, of which the pins use 63%. Consecutive pins
alternate between M3 and M5, so pins on one layer lie 130 nm apart on
average. The tile's abstract is identical for all eight placements.

8.3 Tile placement
------------------

The ring stations fill a band along the south edge, with their middle stages
at the center next to the cluster pins. The cluster port registers, the queues
and the response table sit at the center of that band, with the response
table next to the CW slot path. The filter banks fill the northern two thirds,
side by side from west to east, with their lookup trees along their southern
edge. The snoop lookup and the report update are pipelined over the distance
from the pins to the banks.

The stations' stage buses cross the tile from west to east, 814 wires at the
center (460 CW and 354 CCW). The southern third of the tile (21.3 um) holds
444 M4 tracks and 333 M6 tracks, 777 together, which is fewer than 814 before
any strap. The buses therefore run on M4 and M6 over the southern part of the
filter banks, on tracks that the banks' own wiring leaves free. The southern
40 um hold 833 M4 and 625 M6 tracks, and the buses fill 56% of them. The M6
strap pitch leaves room for them (section 10.3). The congestion of this region
is to be measured by the tile's global route.

8.4 Top
-------

The tiles stand in one row along the north of the die, all in the same
orientation, at a pitch of 16 M7 pitches (165.888 um, section 10). The
channels take what the tile's width leaves, between 5 and 10 um. The spine
lies south of the row. It carries the hop bundles, the closing links, the
cluster wires that run straight south to their pins, the register ring, the
clock trunk, the reset pipeline and the top's own cells. The die size follows from the tile outline and the spine, as
the following table shows.

==================================================  ===============
Item                                                Value
==================================================  ===============
tile row, 8 x 160 + 7 x 10 um                       1,350 um
die width, with 15 um at each end                   1,380 um
wires near a channel, 460 + 354 twice               1,628
horizontal tracks on M4 and M6 per um               20.8 + 15.6
spine wiring height at 60% track use                74 um
spine height, with the top's cells and pin access   86 um
die height, 86 + 64 + 5 um                          155 um
==================================================  ===============

The table is the estimate made before placement. The die is 1,347.4 x
150.1 um with channels of 9.99 um on build T21, with a spine 80 um high. A tile narrower
than 155.888 um would leave a channel over 10 um at that pitch, so the tile's
floorplan widens it to that width and gives it fewer rows.

Near each channel the spine carries two hop bundles (814 wires) and a closing
half (814 wires). A CW hop runs about 40 um, from the east end of one tile's
edge to the west end of the next, and a CCW hop about 93 um. On build T21
the tile row lies between y = 84.5 um and y = 148.0 um.

The ordering point sits at the middle of the spine, below the channel between
``u_tile_3`` and ``u_tile_4``. Each closing half runs about 700 um along the
spine, from the ordering point to the far end of ``u_tile_0`` or
``u_tile_7``. Three stages make a half take 3 cycles, as a stop does, and set
a register-to-register span of about 230 um. The span's delay is to be
measured in the top's first placed timing.

Cluster k's pins are on the south edge below tile k, in the spine's bit
order. ``ring_clk`` and ``ring_rst_n`` are at the middle of the south edge.
The register port, ``reg_clk``, ``reg_rst_n`` and the scan and test pins are
on the west edge, and the register port and master sit at the west end of the
spine.

8.5 Layers
----------

The layer use is given in the following table.

=======  =============================================================
Layer    Use
=======  =============================================================
M1, M2   tile and top cells, M1 rails with M2 followpins
M3       tile signals and pins, top signals
M4       tile signals and stage buses, top spine wires
M5       tile signals, pins and power straps, top signals
M6       tile signals, stage buses and power straps (the tile's supply
         pins), top spine wires
M7       top signals over the spine only, power straps over the whole die
M8, M9   power only
=======  =============================================================

9 Timing budgets
================

Setup uncertainty is 25 ps and hold uncertainty 8 ps in every mode, with 5%
OCV, and hold is closed at FF as well as SS. Every tile port is registered
next to its pin, with the exceptions given in *ibis-rs ports, formats and
registers*, section 2.1. The main budgets are given in the following table.

===========================  ================================  ==================
Path                         Budget                            Rest of 714 ps
===========================  ================================  ==================
ring hop, tile to tile       200 ps launching tile, 150 ps     164 ps
                             top, 200 ps capturing tile
cluster port into a tile     360 ps cluster, 75 ps spine,      229 ps in the tile
                             50 ps top clock
cluster port out of a tile   50 ps top clock, 75 ps spine,     229 ps in the tile
                             360 ps cluster
===========================  ================================  ==================

Of the ring hop's 164 ps, the setup uncertainty takes 25 ps and OCV on 550 ps
of data path about 28 ps. About 110 ps remain for skew between the two tiles
and for the derate of their clock paths. The top's tree is built to 50 ps
between neighbouring tiles. A hop's wire is at most about 100 um long.

At the top the clusters take 360 ps of each cycle in both directions, counted
from the mean clock arrival at the top's own registers. The wire and buffers
across the spine to the tile's pin take 75 ps. The trunk balances the top's
registers with the tiles' (section 7.1), so the top's reference and the
tile's own differ only by the balance, within 10 ps, and by 5% OCV on the
part of the two clock paths that they do not share. They share the trunk's
root and first node, about 70 ps, and diverge for the remaining 410 ps, so
the late reference of an input lies up to 50 ps after the tile's early
capture clock, and an output's early reference up to 50 ps before its late
launch. The tile then has 229 ps for an input and for an output, of which
25 ps go to uncertainty.

The widest such paths are the two ready inputs. ``cl_dout_ready`` enables the
273 flops of the ``cl_dout`` port register directly, so its 184 ps cover a
buffer tree of that fanout. ``cl_snp_ready`` enables the 81 flops of the
``cl_snp`` port register and moves the snoop queue's pointers, but never its
storage. The snoop queue has one slot more than its 4 entries, so the slot
under the write pointer is always free and is written in every cycle. The
request and data pin registers take the port's bits in every cycle in which
ready is high, because a request or flit held at the pin always drains in
such a cycle. A valid input therefore reaches only its pin's valid flop.

The tile's own sign-off configuration carries these budgets as port delays,
given in the following table. Minimum delays are 0, and flat timing across the
hierarchy checks the real hops for hold.

==================================================  ===========  ============
Tile ports                                          Input delay  Output delay
==================================================  ===========  ============
``cw_in_*``, ``ccw_in_*``, ``rn_in_*``              514 ps
``ring_rst_n``                                      200 ps
``cw_out_*``, ``ccw_out_*``, ``rn_out_*``                        514 ps
cluster inputs, ``cl_*_ready`` inputs included      485 ps
cluster outputs                                                  485 ps
``scan_in``, ``scan_out``                           514 ps       514 ps
==================================================  ===========  ============

``stop_id``, ``scan_en`` and ``test_mode`` are constant within a mode. The
register port has 4 ns of input and output delay on its 10 ns ``reg_clk``,
and its flops sit next to its pins at the west end.

The scan chains pass from tile to tile on the ring hop's budget in every
mode, since a tile's scan output is a port register like its ring outputs.
At the top, the ports ``scan_in[0]`` to ``scan_in[7]`` and ``scan_out[0]``
to ``scan_out[7]`` take the cluster ports' 360 ps in shift mode, at the
10 ns shift clock, and ``scan_in[8]`` and ``scan_out[8]``, the chain of the
``reg_clk`` flops, take the register port's 4 ns on ``reg_clk``. In the functional and capture modes ``scan_en`` is held
at 0, and every sink of a ``scan_in`` port is the SI pin of a scan flop
whose SE pin is driven from ``scan_en``, as the scan input proof
(``make scan-input-proof``) shows on the final netlists of both levels. The
setup paths from ``scan_in`` are therefore false in those modes, and their
hold checks stay. ``scan_out`` keeps its delay in every mode, since its
last flop is a functional register.

10 Power grid and IR drop
=========================

10.1 Limits and targets
-----------------------

The specification allows 3% of VDD on each rail at 1.25 times virus power.
Static drop is linear in current, so this is 2.4% at the virus power that
sign-off measures. The drops of the two levels add, so the tile is given 0.8%
and the top 1.6%. Any clock buffer may see 2% at 1.25 times virus power,
which is 1.6% for both levels together. The level limits add up to 2.4%, so
the grid is designed to tighter targets at the clock buffers. The limits and
targets are given in the following table, with millivolts at the typical
corner's 0.70 V.

===============================================  ===========  =====  =====
Drop                                             At 1.25x     At 1x  mV
===============================================  ===========  =====  =====
any cell, both levels                            3%           2.4%   16.8
tile's own drop at any cell                                   0.8%   5.6
top's own drop at any cell                                    1.6%   11.2
any clock buffer, both levels                    2%           1.6%   11.2
tile's own drop at any clock buffer (target)                  0.5%   3.5
bumps to any tile's supply pins (target)                      1.1%   7.7
===============================================  ===========  =====  =====

A tile clock buffer then sees at most 0.5% + 1.1% = 1.6%, and any other tile
cell at most 0.8% + 1.1% = 1.9%. A project script adds the top's drop at each
instance's supply pins to the tile's own drop at every clock buffer of every
instance, and an IR map is kept for each of the eight instances.

10.2 Bumps
----------

The package places VDD and VSS bumps in a checkerboard at 40 um pitch over the
whole die. Bump site (i, j) lies at (20 + 40i, 20 + 40j) um from the die's
lower-left corner and is VDD where i + j is even. The pad is assumed to be
16 um square, centered on its site. The die of 1,347.4 x 150.1 um (build
T21) holds 33 columns and 4 rows of whole pads, 66 VDD and 66 VSS sites. A
34th column at x = 1,340 um would reach 0.6 um past the east edge, so it is
not counted. The rows at y = 100 um and y = 140 um lie over the tiles, and
the row at y = 100 um lies over every tile's south band, where the ring
stations switch.

The tile pitch of 165.888 um is not a multiple of 40 um, so each instance
sees the bump pattern at its own offset, as the following table shows. Each
tile lies under four bump columns and two rows, four VDD and four VSS pads,
except ``u_tile_1``, which lies under three columns.

========  ===============  =================  ====================
Instance  West edge x      First bump column  Bump at that column,
          (um)             offset (um)        y = 100 um
========  ===============  =================  ====================
u_tile_0  15.1             4.9                VDD
u_tile_1  181.0            39.0               VSS
u_tile_2  346.9            33.1               VSS
u_tile_3  512.8            27.2               VSS
u_tile_4  678.7            21.3               VSS
u_tile_5  844.6            15.4               VSS
u_tile_6  1,010.4          9.6                VSS
u_tile_7  1,176.3          3.7                VSS
========  ===============  =================  ====================

A tile draws 55.9 mW over the virus window at the typical corner (run P10),
so each of a tile's four VDD pads carries about 25 mA at 1.25 times virus
power, and each of the three over ``u_tile_1`` about 33 mA.

10.3 Grid
---------

The tile grid has M1 rails with M2 followpins, M5 straps at 2.7 um and M6
straps at 5.4 um, and at 2.7 um over the south band. The M6 straps are the
tile's supply pins, and their pitch leaves the stage buses of section 8.3
their tracks. The top's straps are given in the following table.

=====  ==========  ===========  ==================================================
Layer  Width (um)  Pitch (um)   Placement
=====  ==========  ===========  ==================================================
M1/M2  0.018       0.54         rails of the spine's rows
M7     0.544       2.592        over the tiles, a VDD strap on every tile's
                                middle and at each pitch from it, and a VSS
                                strap 0.688 um west of each, centre to centre
M7     0.544       over tiles   beside each tile's middle, VSS at +0.688 and
                                +/-2.064 um and VDD at +/-1.376 and +/-2.752
                                um, in place of the pairs at +/-2.592 um
M7     0.544       10.368       over the spine, a VSS and a VDD strap 1.2 um
                                apart, astride the tiles' middle lines
M7     0.288       10.368       spine only, halfway between the pairs above
M8     0.48        1.12         VDD and VSS straps in turn, 0.08 um apart
M9     4.0         10.0         a VDD and a VSS strap 1 um apart
=====  ==========  ===========  ==================================================

The tile pitch of 165.888 um is exactly 16 M7 pitches, so every strap stands
at the same place against each of the eight tiles. Sign-off draws a tile's
whole current at the middle of each of its M6 pins, so the VDD strap there
takes it up with no M6 in series, the VSS current reaches M7 within 0.688 um
on both sides, and the straps of both nets beside the middle share it
(*ibis-rs run register*, grids of both levels). The straps over the spine keep the places of the
earlier grid, where the cluster pins' wires reach the tiles' edges without
design rule faults; with the tiles' straps carried down into the spine, the
router left some 300 faults beside those pins. Both sets meet at the tiles'
south edge and join through M8. M8 straps of 0.48 um need only the minimum
spacing, so 86% of M8 carries current across the tiles, against 67% with
2 um straps that must stand 1 um apart. The spine's rails reach M7 directly
through one via stack at each strap, so the spine's extra pair halves the
length of rail that each stack serves. Over the spine M7 is shared with
signals. Sign-off's feed points lie on the M9 straps under each 16 um pad, at
4 um steps.

11 Cells
========

Cells are LVT, with SLVT only where timing needs it. SLVT is at most 32% of
the cells at each level, the specification's limit, and LVT is free. The
share after routing is 10.3% in the tile and 15.2% in the top (build T21). Clock gates,
scan flops, OCV and uncertainty are all in the first placed timing.

12 Test
=======

Every flop is a scan flop. Each tile has 8 chains, of about 1,125 flops each
at 72 counters a bank (run P3).
At the top, chain k for k from 0 to 7 runs through chain k of every tile from
``u_tile_0`` to ``u_tile_7``, and then through one eighth of the top's own
``ring_clk`` flops. Chain 8 holds the ``reg_clk`` flops. A tile's
``scan_out[k]`` reaches the next tile's ``scan_in[k]`` through the spine,
next to the hop bundles. No chain crosses a clock domain or ends on a
synchronizer's first stage. Chains 0 to 7 hold about 10,450 flops each on
build T21 and load in about 105 us at 100 MHz, and chain 8 holds 142.

13 Workload and throughput figures
==================================

The workload run (``+test=workload``) is the power virus. The snoop channel
and both data channels are full in every cycle with alternating data, every
snoop is a filter hit,
every cluster port is saturated, and ``CONTROL.gate_force_on`` opens every
clock gate. The filter counters are filled by fill reports before the run and
``CONTROL.forward_all`` is cleared, so that every lookup reads a nonzero
counter. Reports continue in every cycle, as fills and evictions in turn to
regions whose counters stay above zero.

Each stop addresses its data flits in turn to the stop two places clockwise
and the stop two places counterclockwise. A flit then takes exactly two link
slots, and eight flits per cycle take all 16 slots of the two directions.
Uniform destinations would need 18.3 slots per cycle.

The run prints two figures. ``FIGURE snoop_rate_pm N`` is the number of
``cl_snp`` transfers per 1,000 cycles at the slowest stop.
``FIGURE data_rate_pm N`` is the lowest, over every stop, of its ``cl_din``
accepts, its ``cl_dout`` deliveries and its occupied data slots leaving in
each direction, per 1,000 cycles. Both are counted over a steady window of at
least 1,000 cycles, which opens after the clock gates are forced open and no
earlier than 600 cycles after the first issue, when more than one credit loop
has passed. Both must be 1,000. The credit model of section 4 gives 1,000 at
13 credits over such a window as well as over its own.

14 Protocol models
==================

The ring protocol is checked in Murphi before its RTL is written, by two
models that ``make model`` runs. ``ibis_messages`` holds two stops and the
ordering point, with one credit each, a filter of one counter, and an own
request whose first issue is retried. A message that a state does not expect
is an error. ``ibis_pipeline`` follows the tile's report, lookup,
response-table and snoop-port pipeline cycle by cycle, with the order bits and
only the stalls and bypasses stated in this document. Both check order, filter
safety and deadlock. Their results, the faults they found in the first text
of the interface, the decisions their writing needed and what each model
leaves out are given in *ibis-rs protocol models*. Each counterexample is kept
as a bench case under ``tests/cases``.
