==========================================
ibis-rs ports, formats and registers
==========================================

1 Overview
==========

The ring has eight snoop stops (``ibis_tile``, stops 0 to 7) and one top
(``ibis_top``) that holds the ordering point, the two closing links and the
register port. Every cluster port is a valid/ready port on ``ring_clk``. A
transfer takes place in a cycle in which both valid and ready are high. A
sender that raises valid keeps valid and the payload unchanged until the
transfer. The ring links between stops are slotted and never stall: they move
one flit per cycle on each channel, and a slot whose valid bit is low is empty.

Every figure below is in ``ring_clk`` cycles unless it says otherwise. Cycle 0
of a flit at a stop is the cycle in which the flit is on that stop's ring-in
pins. Sizes that appear in several places are set in ``rtl/ibis_pkg.sv``.

2 Ports
=======

2.1 Tile ports
--------------

The tile's ports are listed in the following table. Each ring bus is a flit
followed by its valid bit, for example ``cw_in_req[79:0]`` and
``cw_in_req_valid``.

=====================  ====  =======  ==========================================
Port                   Dir   Width    Use
=====================  ====  =======  ==========================================
ring_clk               in    1        ring clock
ring_rst_n             in    1        ring reset, low active, synchronous here
stop_id                in    3        stop number strap, static
scan_en                in    1        scan shift enable
test_mode              in    1        test mode, static in every mode
scan_in, scan_out      in/o  8, 8     scan chains
cw_in_req, _valid      in    80 + 1   CW request channel from the west
cw_in_data, _valid     in    272 + 1  CW data channel from the west
cw_in_snp, _valid      in    80 + 1   snoop channel from the west
cw_in_slot, _valid     in    24 + 1   response slot channel from the west
cw_out_*               out   as in    the same four channels to the east
ccw_in_req, _valid     in    80 + 1   CCW request channel from the east
ccw_in_data, _valid    in    272 + 1  CCW data channel from the east
ccw_out_*              out   as in    the same two channels to the west
cl_req                 in    80       request from the cluster
cl_din                 in    272      data flit from the cluster
cl_dout                out   272      data flit to the cluster
cl_snp                 out   80       snoop or completion to the cluster
cl_rsp                 in    24       snoop answer from the cluster
cl_rpt                 in    40       fill or eviction report
cl_*_valid, _ready     in/o  1, 1     handshake of each cluster port
rn_in_data, _valid     in    8 + 1    register ring from the previous node
rn_out_data, _valid    out   8 + 1    register ring to the next node
=====================  ====  =======  ==========================================

The tile has 2,449 pins. Every input is registered next to its pin before any
logic uses it, and every output is driven by a flip-flop, with three
exceptions. A ``*_ready`` input may enable the port's own output register
directly. ``ring_rst_n`` comes from a register of the top's reset pipeline and
goes straight to the tile's reset tree. ``stop_id`` is a static strap.

2.2 Top ports
-------------

The top's cluster ports are the tile's cluster ports packed by stop: stop k
uses bits [k x W + W - 1 : k x W] of each bus, and bit k of each valid and
ready. The top adds the following ports.

===============  ====  =====  ==================================================
Port             Dir   Width  Use
===============  ====  =====  ==================================================
ring_clk         in    1      ring clock, 714 ps
ring_rst_n       in    1      ring reset, low active, asynchronous
reg_clk          in    1      register port clock, 10 ns, asynchronous to ring
reg_rst_n        in    1      register port reset, low active, asynchronous
test_mode        in    1      test mode: reset pins bypass their synchronizers
scan_en          in    1      scan shift enable
scan_in          in    9      chains 0 to 7 on ring_clk, chain 8 on reg_clk
scan_out         out   9      chain outputs
rp_req           in    1      register request, held until rp_ack
rp_write         in    1      1 for a write
rp_addr          in    16     byte address, bits [1:0] are 0
rp_wdata         in    32     write data
rp_ack           out   1      acknowledge, held until rp_req falls
rp_rdata         out   32     read data, valid while rp_ack is high
rp_err           out   1      error, valid while rp_ack is high
===============  ====  =====  ==================================================

3 Formats
=========

3.1 Request channel flit
------------------------

The request channels carry requests toward the ordering point, completions
from it, and hole requests. The fields are given in the following table. Bits
not listed are 0.

=========  ============  ==============================================
Bits       Field         Meaning
=========  ============  ==============================================
[79:78]    type          01 request, 10 completion, 11 hole request
[77:75]    stop          source stop of a request or hole request, the
                         destination stop of a completion
[74:71]    txn           the cluster's transaction number
[70:67]    opcode        the cluster's opcode, not read by the ring
[66:64]    replays       times the request was replayed (completion)
[63:56]    tag           final snoop tag (completion)
[47:6]     address       line address PA[47:6] (request)
[15:0]     response      combined response (completion)
=========  ============  ==============================================

``cl_req`` uses the same layout. The cluster sets txn, opcode and address.
The stop sets type and stop and clears every other field, so the cluster's
values there are ignored.

3.2 Snoop channel flit
----------------------

A snoop carries the request's stop, txn, opcode, replays and address fields
at the places of section 3.1, the tag in [63:56], and 0 in [79:78].

3.3 Response slot and answer
----------------------------

A response slot and a ``cl_rsp`` answer share one layout: the tag in
[23:16] and the response in [15:0]. Response bit 15 is the retry bit. The ring
reads no other response bit. A cluster that answers with bit 15 set asks for
the snoop to be replayed. Clusters that keep the rules of section 5 leave it
at 0.

3.4 Snoop port message
----------------------

``cl_snp`` carries a foreign snoop or a completion, told apart by bit 79.
The snoop's fields are given in the following table.

=========  ==============  =================================================
Bits       Field           Meaning
=========  ==============  =================================================
[79]       kind            0
[78:76]    stop            source stop
[75:72]    opcode          opcode of the request
[71:64]    tag             snoop tag
[63:48]    order           order bit i for txn i
[47:6]     address         line address PA[47:6]
[5:3]      replays         replay count of the snoop
=========  ==============  =================================================

The completion's fields are given in the following table. Bits not listed are
0 in both.

=========  ==============  =================================================
Bits       Field           Meaning
=========  ==============  =================================================
[79]       kind            1
[78:76]    stop            this stop
[75:72]    opcode          opcode of the request
[71:64]    tag             final tag
[63:60]    txn             the request's txn
[59:57]    replays         times the request was replayed
[15:0]     response        combined response
=========  ==============  =================================================

Order bit i is 1 when the stop's own request with txn i was ordered ahead of
this snoop and its completion has not yet been delivered (section 4.4). Bits
at and above ``REQ_CREDITS`` are 0. A completion whose response bit 15 is set
reports a request that was replayed up to the replay limit and then dropped
(section 4.3).

3.5 Fill and eviction report
----------------------------

``cl_rpt`` bit 39 is 0 for a fill and 1 for an eviction, and bits [35:0] hold
the region number PA[47:12]. Bits [38:36] are 0.

3.6 Data flit
-------------

A data flit holds 256 data bits in [255:0] and a 16-bit header, laid out as
in the following table.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
[271:269]  dest        destination stop
[268:266]  src         source stop, set by the stop from ``stop_id``
[265:264]  kind        the cluster's kind, not read by the ring
[263:260]  txn         the cluster's transaction number, not read by the ring
[259]      bounced     set when the flit passed its destination once
[258]      reserved    slot reservation mark (section 4.6), also on an
                       empty slot
[257:256]  0
=========  ==========  ======================================================

On ``cl_din`` the cluster sets dest, kind, txn and data, and leaves [257:256]
at 0. The stop overwrites src and clears bounced and reserved. On ``cl_dout``
the header is as the flit was ejected, so bounced and reserved can be 1 there.
The cluster ignores them.

4 Operation
===========

4.1 Latencies at a stop
-----------------------

Every channel passes a stop in exactly 3 cycles: a flit on the ring-in pins in
cycle 0 is on the ring-out pins in cycle 3. The stop injects and ejects at its
middle register stage, so what it takes off the ring in cycle 1 and what it
puts on in cycle 1 are on the ring-out pins in cycle 3.

A foreign snoop that the filter delivers is on ``cl_snp`` with valid high in
cycle 4 when the snoop queue is empty and the port register is empty or is
being emptied, which meets the bound of 5 cycles. Otherwise it waits in the
4-entry snoop queue. Its response slot is on the ring-in pins in cycle 16 and
is merged in cycle 17.

A lap of the ring takes 30 cycles in each direction: 3 in each closing half
and 3 in each stop. Data flits pass the ordering point without a register. The
ordering point decides a snoop when its slot returns, 46 cycles after the
issue, and a replay leaves it 48 cycles after the first issue.

4.2 Requests and credits
------------------------

A request is accepted on ``cl_req`` and waits in a 4-entry queue. Stops 0 to
3 inject requests counterclockwise and stops 4 to 7 clockwise. A request is
injected into the first empty request slot at the middle stage. A hole
request (section 4.3) takes an empty request slot ahead of a queued request.
``cl_req_ready`` follows the rule of ``cl_din_ready`` in section 4.6, with the
4-entry request queue in place of the data queues. The txn field names the
credit: the cluster may present a request only with a txn below
``REQ_CREDITS`` whose previous completion has been delivered. A request with a
txn that is still outstanding, or with a txn of ``REQ_CREDITS`` or more, is
dropped and sets ``ERROR.txn_reuse``.

4.3 Ordering point, snoops and completions
------------------------------------------

The ordering point issues at most one clockwise snoop per cycle. It takes a
replay first, then an empty issue for a hole request, and otherwise the head
of its CW or CCW request queue. After an issue from one queue the other queue
has priority, and the CW queue has it after reset. Each snoop gets the next
value of an 8-bit tag counter, which starts at 0 after reset. An empty issue
takes no tag and has no response slot. The ordering point counts the hole
requests that it has received and leaves one issue slot empty for each. The
empty response slot with the same tag follows exactly 16 cycles behind the
snoop, and the two keep that gap around the ring.

After one lap the snoop meets its slot at the ordering point. If the slot's
response bit 15 is 0, the ordering point sends a completion to the source
stop: clockwise for stops 0 to 3 and counterclockwise for stops 4 to 7. If bit
15 is 1 and the request has been replayed fewer times than
``OP_CONTROL.replay_limit``, the request is issued again with a new tag and
its replay count plus 1. Otherwise it completes with response bit 15 set and
sets ``OP_ERROR.replay_limit``.

A retry is an error path. It happens only when a cluster breaks a rule of
section 5, and the tile that sets it records the cause in its ``ERROR`` bits
or its ``RETRIES`` counter. The order between a retried issue and its replay
is not kept: another request for the same line can be issued between them,
and the two clusters can then each see itself ahead. After a retry, software
must reset the ring and the clusters before it relies on the order again.

A stop delivers every completion addressed to it on ``cl_snp``. A foreign
snoop takes the port ahead of a completion, and a completion uses a beat that
no snoop needs, and is loaded into the port register only when the snoop
queue is empty.

A completion that has been the head of the completion buffer for ``HOLE_WAIT``
(64) cycles makes its stop send one hole request to the ordering point. The
wait starts in the first cycle in which the completion is the head, which is
the cycle after the previous head is loaded into the port register, or cycle 2
of a completion that reaches an empty buffer. With that first cycle H, the
hole request is injected in cycle H + 64 at the earliest, in a cycle in which
a foreign snoop waits in the snoop queue or is delivered in its cycle 3. The
ordering point then leaves one issue slot empty, and the hole gives every stop
one free beat. A stop has at most one hole request in flight. The flight ends
at the first empty snoop slot that reaches the stop's first stage 4 or more
cycles after the injection. A foreign snoop that takes the port between then
and the free beat sends a second hole request for the same completion. While
the snoop queue is empty, the completion at the head of the buffer is
therefore delivered within ``HOLE_WAIT`` + 60 cycles of cycle H. Each
completion behind it, and each snoop that the cluster's stalls left in the
queue, can cost one more hole.

The stop does not deliver its own cluster's snoops. A txn is free again once
its completion has been transferred on ``cl_snp``.

4.4 Order bits
--------------

The stop keeps one order bit for each txn. The bit is set when the stop's own
snoop with that txn passes the stop's first register stage and cleared when
the txn's completion is transferred on ``cl_snp``. A foreign snoop takes a copy
of the order bits in the cycle in which it is in the first register stage.
When it is loaded into the port register, the copy is ANDed with the order
bits as they stand at the end of that cycle, so a completion transferred in
that cycle is already cleared. No completion can be transferred while the
snoop waits in the port register.
A bit is therefore 1 exactly when the own request was issued ahead of the
foreign snoop and has not completed. Order bits are exact when every cluster
keeps the rules of section 5. After a replay the request is ordered at its
last issue, and bits delivered between its issues can be wrong.

4.5 Presence filter and response table
--------------------------------------

The filter has 4 banks of ``FILTER_COUNTERS`` 8-bit counters. The region
number R = PA[47:12] selects bank R[1:0]. Within the bank the counter index is
(h x ``FILTER_COUNTERS``) >> 16, where h is the 16-bit XOR of R[17:2] and
R[33:18] with R[35:34] XORed into h[1:0]. A fill report increments the
counter and an eviction decrements it. A counter that reaches 255 stays at
255, and evictions no longer change it until a ring reset. An eviction at 0
leaves 0 and sets ``ERROR.evict_underflow``. ``cl_rpt_ready`` is high in
every cycle out of reset, and a report accepted in cycle c has updated its
counter before any snoop that reaches the ring-in pins in cycle c + 1 or later
is looked up.

A foreign snoop is delivered when its counter is nonzero or
``CONTROL.forward_all`` is 1. Each delivered snoop allocates a response table
entry in cycle 3. A hit that finds the snoop queue full is not delivered, and
its entry is allocated already marked for retry. The table has 16 entries.

An answer accepted on ``cl_rsp`` in cycle r is compared with every entry in
cycle r + 1 and ORed into the matching entry's response. An answer that matches
no entry is dropped and sets ``ERROR.late_answer``. ``cl_rsp_ready`` is high in
every cycle out of reset. When the slot is merged in cycle 17, its tag is
compared with every entry. An answered entry ORs its response into the slot,
an unanswered or retry-marked entry sets slot bit 15 and
``ERROR.unanswered``, and the entry is freed. An answer that is compared in
cycle 17 itself is merged into that slot. ``RETRIES`` counts every slot in
which this stop's merge sets bit 15, whether from its own table or from the
cluster's answer, and whether or not the slot already carries bit 15. A snoop that the filter does not deliver leaves its slot
unchanged.

4.6 Data flits
--------------

A flit takes the shorter way to its destination, counted in stops. With d =
(dest - src) mod 8, d of 1 to 3 goes clockwise, 5 to 7 counterclockwise, and
4 goes clockwise from an even stop and counterclockwise from an odd one. A
flit with dest equal to its own stop is dropped and sets ``ERROR.self_flit``.

A flit accepted on ``cl_din`` passes through the pin register into the
injection queue of its direction. The CW and the CCW queue each hold
``DATA_QUEUE`` (2) flits. The cycles in which each stage holds a flit that was
accepted in cycle c are given in the following table.

===============  ===========================================  ===========================================
Stage            Holds the flit from                          Holds the flit up to and including
===============  ===========================================  ===========================================
pin register     cycle c + 1                                  the cycle in which it passes the flit on
CW or CCW queue  the cycle after the pin register passes the  the cycle in which the flit is injected,
                 flit on                                      which is cycle 1 of its slot
===============  ===========================================  ===========================================

The pin register passes its flit on in the first cycle in which the queue of
the flit's direction holds fewer than ``DATA_QUEUE`` flits or injects one. A
flit addressed to its own stop leaves the pin register in cycle c + 1 and is
dropped.

``cl_din_ready`` rises at the first clock edge at which the tile's
``ring_rst_n`` is high. From then on it is high in every cycle in which both
queues hold fewer than ``DATA_QUEUE`` flits, and in every cycle in which the
pin register is empty and ``cl_din_ready`` was low in the cycle before. In any
other cycle it is low. A cycle with ready high counts as one that filled the
pin register, whether or not ``cl_din_valid`` was high. While one queue stays
full, ready is therefore never high in two cycles in a row.

At the destination a flit is ejected into the 2-entry ejection queue, which
feeds the ``cl_dout`` port register. An entry that the port register empties
takes a flit from the next cycle. Two flits ejected in one cycle enter the
queue CW first. When the queue is full the flit passes on with bounced set and
comes back after one lap. The stop holds at most one reservation. A flit that
bounces for the second time while no reservation is held takes it, and when
flits of both directions do so in one cycle, the directions take turns. After
reset the CW flit wins the first tie (section 4.7), and takes the reservation
the first time flits of both directions bounce for the second time in one
cycle. The reserved flit is known by its direction, its bounced bit and its
src, kind and txn fields. While the reservation is held, every other flit,
bounced or not, may take an entry only if one stays free, and bounces
otherwise. The reserved flit takes the free entry on its next arrival. A lap
is 30 cycles, longer than the 16 cycles for which the cluster may hold
``cl_dout_ready`` low, so the reserved flit is ejected no later than one lap
after it takes the reservation. Flits that bounce while the reservation is
held wait for a later one. No bound on their delivery holds while the cluster
drains more slowly than flits arrive.

A flit that has waited ``DATA_WAIT`` (32) cycles in the injection queue,
counted from its entry into the queue, makes its stop mark the next occupied
slot that passes and is not marked yet with the reserved bit. No other stop
fills a reserved empty slot. The marking stop fills the first reserved empty
slot that reaches it and clears the mark, even when it has no flit left to
send. Each marking stop therefore injects within two laps, plus one lap for
each bounce of the marked slot's flit.

Flits from one source to one destination can arrive out of order, because one
can bounce while a later one is ejected.

4.7 Order where requests meet
-----------------------------

The outcome where two requests can meet on one address or resource is given
in the following table.

=================================================  ==========================================
Case                                               Outcome
=================================================  ==========================================
Two stops request one line in the same cycle       The issue order at the ordering point
                                                   decides. Each cluster learns it from the
                                                   order bits of the other's snoop.
A snoop and a fill report for its region           A report accepted in cycle c counts for
                                                   every snoop on the ring-in pins from cycle
                                                   c + 1. Earlier snoops see the old count.
Two data flits to one stop in one cycle            Both can be ejected. When one entry is
                                                   free, the reserved flit takes it, and
                                                   otherwise the direction that lost the
                                                   last such tie takes it. The other flit
                                                   bounces.
A completion and a snoop for one snoop-port beat   The snoop goes first.
A register write and an event on the same          An error raised in the cycle of a clearing
register in one cycle                              write stays set. Otherwise the order is
                                                   free.
A register write and a ring reset                  Section 6.
=================================================  ==========================================

5 Cluster obligations
=====================

The cluster must keep the rules in the following table. A stop that sees a
rule broken sets the error bit or counts in the counter named.

===================================================================  =========================
Rule                                                                 Seen as
===================================================================  =========================
Report a fill no later than the cycle in which it presents the       (not seen by the stop)
request that brings the line in
Report an eviction only once it needs no more snoops for the line,   evict_underflow at 0
and report one for a request that completes with response bit 15
set, to balance its fill
Answer each delivered snoop exactly once on ``cl_rsp``, from the     late_answer, unanswered
cycle of the snoop's transfer to ``ANSWER_WINDOW`` (7) cycles
after it
Answer with response bit 15 at 0                                     RETRIES
Hold ``cl_snp_ready`` low in at most 4 cycles with ``cl_snp_valid``  snoop_overflow,
high between two restarts (below)                                    unanswered
Hold ``cl_dout_ready`` low for at most 16 cycles in a row while       BOUNCES
``cl_dout_valid`` is high
Use a txn again only after its completion                            txn_reuse
Address no data flit to its own stop                                 self_flit
===================================================================  =========================

The count of ``cl_snp_ready`` low cycles restarts at a cycle in which
``cl_snp_valid`` is low, and at a completion that is transferred in the first
cycle in which it is shown. At both points the snoop queue is empty. Each
ready-low cycle with valid high adds one snoop to the queue while snoops
arrive every cycle, and the queue holds 4. A snoop stalled 4 times is
transferred in cycle 8 and answered by cycle 15, before its slot merges in
cycle 17.

6 Resets
========

Both reset pins of the top are asynchronous and low active. Each passes a
two-flop synchronizer, except in test mode, where the pin drives the reset
directly. Every flip-flop uses the result as a synchronous reset. The ring
reset then passes a pipeline of equal depth to the ordering point and every
tile, so all stops leave reset in the same cycle.

The minimum reset lengths are given in the following table.

=============  ==============================  ===================================
Reset          Minimum length                  Reason
=============  ==============================  ===================================
ring_rst_n     16 ring_clk cycles at the top   2 synchronizer stages, 4 pipeline
               pin, 4 at a tile pin            stages and every stage of the ring
reg_rst_n      4 reg_clk cycles                2 synchronizer stages and the
                                               handshake flops
=============  ==============================  ===================================

While the logic behind a port is in reset, the port accepts no transfer.
Every ``cl_*_ready`` output is registered, so it falls at the first clock edge
after the tile's ``ring_rst_n`` falls and stays low until the reset ends.
``rp_ack`` stays low while either domain is in reset. After the top's
``ring_rst_n`` pin falls, the ring domain's state reaches ``reg_clk`` through
two synchronizers, so ``rp_ack`` can still rise, with the transfer's own
result, or fall up to 3 ``reg_clk`` cycles later.

A ring reset alone drops every request, snoop, completion and data flit in
flight, empties every queue and the response table, clears the filter counters
and returns every credit. ``CONTROL.forward_all`` returns to 1, so every
foreign snoop is delivered until software clears it, which it must do only
once the cluster holds no lines. The clusters must be reset with the ring or
drop their outstanding requests. Once the ring has left reset, the register
master starts no transfer for 64 ``ring_clk`` cycles. A register transfer in
flight completes with its result from before the reset if the register port
had seen its acknowledge. Otherwise it waits, and is carried out against the
reset state once the ring has left reset and the 64 cycles have passed.

A register reset alone drops ``rp_ack`` and any transfer that the register
port holds. The host must present the transfer again. A write in flight can
therefore be carried out twice, and every register is written so that doing
so is harmless. The ring keeps running.

Both resets together, with the register reset falling within one ``reg_clk``
cycle of the ring reset and either released first, leave every register at
its reset value once both have ended. A transfer in flight is dropped and
must be presented again.

7 Register port and register map
================================

7.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``. The host raises
``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata``, holds them until
``rp_ack`` rises, then lowers ``rp_req``. The port lowers ``rp_ack`` after
``rp_req`` falls. ``rp_rdata`` and ``rp_err`` are valid while ``rp_ack`` is
high. ``rp_rdata`` is 0 when ``rp_err`` is 1. A tile write returns its write
data, and a top write returns the register's value before the write. A
transfer takes about 40 ``ring_clk`` cycles and 6 ``reg_clk`` cycles.

7.2 Addresses
-------------

``rp_addr[15]`` is 0 for a tile register and 1 for a top register. For a tile,
``rp_addr[14:12]`` is the stop, and for a top register it is ignored.
``rp_addr[9:2]`` is the register index. An address with ``rp_addr[11:10]`` or
``rp_addr[1:0]`` nonzero, an index that is not listed, or a write to a
read-only register completes with ``rp_err`` and changes nothing. In both
register maps, bits that are not listed read 0 and ignore writes.

7.3 Tile registers
------------------

The tile's registers are listed in the following table.

=====  ============  ======  ==========  =============================================
Index  Name          Access  Reset       Fields
=====  ============  ======  ==========  =============================================
0      CONTROL       rw      0x1         [0] forward_all, [1] gate_force_on
1      ERROR         rw1c    0x0         [0] evict_underflow, [1] late_answer,
                                         [2] snoop_overflow, [3] unanswered,
                                         [4] txn_reuse, [5] self_flit
2      INFO          ro                  [2:0] stop, [15:8] REQ_CREDITS,
                                         [31:16] FILTER_COUNTERS
3      SNOOPS        ro      0           foreign snoops transferred on cl_snp
4      COMPLETIONS   ro      0           completions transferred on cl_snp
5      RETRIES       ro      0           slots this stop set bit 15 in
6      BOUNCES       ro      0           data flits this stop bounced
7      HOLES         ro      0           hole requests sent
=====  ============  ======  ==========  =============================================

Counters are 32 bits and wrap. ``gate_force_on`` opens every clock gate in the
tile without changing any state.

7.4 Top registers
-----------------

The top's registers are listed in the following table.

=====  ============  ======  ==========  =============================================
Index  Name          Access  Reset       Fields
=====  ============  ======  ==========  =============================================
0      OP_CONTROL    rw      0x4         [2:0] replay_limit
1      OP_ERROR      rw1c    0x0         [0] replay_limit
2      OP_INFO       ro      0x1B150001  design identifier
3      ISSUES        ro      0           snoops issued, replays included
4      REPLAYS       ro      0           replays issued
5      HOLES         ro      0           empty issue slots for hole requests
=====  ============  ======  ==========  =============================================

The register master sits at the west end of the spine. ``ISSUES`` counts
snoops where they enter ``u_tile_0``, 3 cycles after their issue, and the other
ordering-point events and ``replay_limit`` cross the spine through 3 register
stages, so a write to ``OP_CONTROL`` takes effect 3 cycles after it.

7.5 Register ring
-----------------

The register master in the top sends one 7-byte packet at a time on the
register ring, one byte per cycle with ``rn_out_valid`` high, and at least one
idle cycle after it. Byte 0 holds the write bit in [7] and the stop in [2:0].
Byte 1 is the register index. Bytes 2 to 5 are the write data, low byte first.
Byte 6 is the status: [0] done and [1] error. Each node passes every byte on
after 2 cycles. The addressed node writes at byte 5 or replaces bytes 2 to 5
with the read data, and sets done, or done and error for an unknown index or a
write to a read-only register. The ring closes from ``u_tile_7`` back to the
master through 6 register stages along the spine. The master completes the
transfer when the packet returns, with ``rp_err`` set when done is 0 or error
is 1.
