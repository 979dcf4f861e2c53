==========================================
ibis-rs protocol models
==========================================

1 Models
========

The ring protocol is checked in two Murphi models, verified with Rumur. The
message model (``model/ibis_messages.m``) covers the ordering of requests,
snoops, slots, hole requests, replays and completions between two stops and
the ordering point. The pipeline model (``model/ibis_pipeline.m``) follows one
tile's report, lookup, snoop queue, port register, response table and order
bits cycle by cycle. Both are written against *ibis-rs ports, formats and
registers*, and every rule in them is one that document states or one of the
decisions in section 6.

Each model is run at the sizes in the following table on 4 threads. The
figures are from ``make model``.

==============  =============================================  =========  =====  ======
Model           Sizes                                          States     Time   Result
==============  =============================================  =========  =====  ======
ibis_messages   2 stops, 1 credit each, 1 filter counter,      6,577,200  100 s  pass
                tags mod 4, replay limit 1, 2 rule breaks,
                8 ring events, hole count up to 2
ibis_pipeline   2 txns, 1 counter, snoop queue 4, merge in     1,328,032  15 s   pass
                cycle 17, stall limit 4, answer window 7
==============  =============================================  =========  =====  ======

Each model also runs in the fault cases of section 5, where it must find a
counterexample, and the pipeline model runs once more with an answer window
of 8 (1,328,032 states, 14 s), where it must pass. Every counterexample is a
bench case in ``tests/cases``.

2 Message model
===============

2.1 Contents
------------

Stop 0 lies before stop 1 in the CW direction. Each stop has its cluster,
one txn, a filter of one counter, a response table indexed by tag, a snoop
queue of 4, a completion buffer, one order bit and one hole-in-flight bit.
The ordering point holds a request queue for each stop, a replay queue, a
hole count and a tag counter.

Snoops, response slots and empty snoop slots share one ordered stream around
the ring, because every channel passes a stop in the same 3 cycles and
nothing overtakes. A slot is issued at any time after its snoop and before
the next slot. Requests and hole requests travel on one link per stop to the
ordering point, and completions on one link per stop back. The relative
timing of the request, completion and CW streams is free.

Each cluster reports a fill, presents a request, takes its completion and
later reports an eviction. A cluster that is waiting for its own request and
receives the other stop's snoop records which of the two requests is ahead,
from the order bit. A cluster that holds the line and receives a snoop gives
the line up and then reports the eviction. A request that completes with bit
15 set is balanced by an eviction report.

A stop sends a hole request in a step in which a foreign snoop takes its
port while a completion waits and no hole request of its own is in flight.
The flight ends when an empty snoop slot passes the stop. Empty slots come
from the ordering point's empty issues and from its idle cycles. A
completion is delivered on an empty slot, or at any time while the snoop
queue is empty.

The model assumes that a cluster that keeps the port rules answers before
the slot merges, which the pipeline model checks. It allows two rule breaks
in a run, each one of a late answer, a full snoop queue, an answer with bit
15 set, or bit 15 set by a stop outside the model. Each leads to a retry,
and two on one request lead to a completion with bit 15 set.

2.2 Properties
--------------

The message model checks the properties in the following table. A message
that arrives where no state expects it fails an assertion. A run has seen a
retry once any merge or the stop outside the model has set bit 15 in a slot.

=============================================  ===========================================
Property                                       Check
=============================================  ===========================================
No snoop filtered at a cluster that holds or   assertion at every lookup with a zero
awaits a line of the region                    counter
Exactly one completion per request             assertion at the completion link and at
                                               delivery, and an invariant on credits
Every request completes                        liveness for each stop
No queue, link, table or tag overflow          assertion at every write
Hole count no larger than the number of        assertion at every count
stops
Every retry recorded in a stop's ``ERROR``     assertion at every slot that returns with
bits or ``RETRIES``                            bit 15 set
Order bit equals "own request issued ahead     assertion at every delivered snoop, in runs
and not completed"                             without a retry
Both clusters agree which request is ahead     invariant over the two clusters' views, in
                                               runs without a retry
No deadlock                                    Rumur stuttering check
=============================================  ===========================================

2.3 Left out
------------

The model does not cover data flits, the register ring, resets, more than
one line, more than one credit per stop or the saturated counter. Time is
not modeled, so ``HOLE_WAIT`` and the delivery bound of ``HOLE_WAIT`` + 60
cycles are not checked, and the ordering point issues the empty slot for a
hole request at once unless a replay waits. Once a run has seen a retry the
order checks stop, which stands for the reset that software then applies.

3 Pipeline model
================

3.1 Contents
------------

One rule firing is one ``ring_clk`` cycle. In each cycle the inputs are a
foreign snoop, an own snoop or nothing on the ring-in pins, a fill, an
eviction or nothing on ``cl_rpt``, ``cl_snp_ready``, and a completion
reaching the stop. The stages of a snoop are given in the following table,
with cycle 0 the cycle on the ring-in pins.

=====  ====================================================================
Cycle  Action
=====  ====================================================================
0      Ghost record of the cluster's lines and of the own requests ahead
1      First register stage. Own snoop sets its order bit at the end of the
       cycle. Foreign snoop copies the order bits.
2      Filter lookup against the counter
3      Response table entry allocated. Loaded into the port register when
       the queue is empty and the port register is empty or being emptied,
       otherwise written into the snoop queue, or marked for retry when
       the queue holds 4 and none leaves in this cycle.
4      Earliest cycle on ``cl_snp``
x      Transfer. The answer comes by cycle x + 7 and is compared one cycle
       later.
17     Slot merge, with an answer compared in this cycle included
=====  ====================================================================

At every load into the port register the copy is ANDed with the order bits
as they stand at the end of that cycle. A report on the pins in cycle c
writes its counter at the end of cycle c + 2. The snoop from cycle c is
looked up in that cycle and sees the old count, and the snoop from cycle
c + 1 sees the new one. A completion is loaded into the port register only
when the snoop queue is empty and no hit is in cycle 3. The cluster holds
``cl_snp_ready`` low with ``cl_snp_valid`` high in at most 4 cycles between
two restarts of the count, and answers every snoop at the end of its window,
which is the worst case for the merge.

3.2 Properties
--------------

The pipeline model checks the properties in the following table.

=============================================  ===========================================
Property                                       Check
=============================================  ===========================================
No slot leaves with bit 15 set                 assertion at every allocation
Every delivered entry answered by its merge    assertion at transfer: the answer compare
                                               falls in cycle 17 or earlier
Filter decision counts every report from the   assertion at the lookup against the ghost
cycle before the snoop's cycle 0               line count of cycle 0
Order bits delivered equal "own request         assertion at transfer against ghost bits
issued ahead and not completed"                that a completion transfer clears
Snoop queue empty where the stall count        assertion at every restart
restarts
No snoop queue overflow                        assertion at every queue write
=============================================  ===========================================

3.3 Abstractions
----------------

Tags are implied by the cycle in which a snoop entered, so the 16 entries
are held as the delivered snoops in the queue and the port register. An
entry is dropped once its answer is compared, since the merge then only ORs
the response. The table itself is not modeled. Entries live from cycle 3 to
cycle 17, so 15 are taken at most. The counter holds one line and never
saturates. Two txns stand for ``REQ_CREDITS``. Answers come in the order of
delivery.

An own snoop for a txn whose completion was transferred in cycle k reaches
the ring-in pins no earlier than cycle k + 6. The model fails at k + 5,
because a snoop can be loaded into the port register as late as its cycle 7
and the AND then takes the bit that the new own snoop sets in that cycle.
Every stop's request loop is longer than 10 cycles.

4 Results
=========

The pipeline model passes with the stall limit at 4 and fails at 5, so the
limit has no margin. It passes with an answer window of 8 and fails at 9,
so the window of 7 has one cycle of margin. A snoop stalled 4 times is
transferred in cycle 8, and an answer 8 cycles later is compared in cycle
17 and merged there.

In the message model, a stop can have two hole requests counted at the
ordering point while a replay waits. An idle cycle's empty slot that left the
ordering point before the first request arrived ends that request's flight
at the stop, and the next foreign snoop sends a second one. The count stays
within the number of stops at the model's sizes.

5 Fault cases and findings
==========================

Each fault case reruns a model with the constants named in ``model/model.mk``
and must fail with the property given in the following table.

==================  ===============  ================================================
Fault case          Model            Change, and property that fails
==================  ===============  ================================================
stall_limit         ibis_pipeline    stall limit 5: slot leaves with bit 15 set
answer_window       ibis_pipeline    answer window 9: entry unanswered at its merge
completion_stall    ibis_pipeline    cycles that show a completion restart the stall
                                     count: slot leaves with bit 15 set
completion_restart  ibis_pipeline    every completion transfer restarts the stall
                                     count: slot leaves with bit 15 set
order_clear         ibis_pipeline    AND with the order bits of the start of the load
                                     cycle: order bits differ
replay_order        ibis_messages    order checked after a retry: clusters disagree
retry_record        ibis_messages    ``RETRIES`` skips bit 15 from an answer: retry
                                     without an error record
==================  ===============  ================================================

The models, run against the earlier text of *ibis-rs ports, formats and
registers*, found the faults in the following table. Each is now settled in
that document, whose sections are given, and its counterexample is kept as a
bench case.

================  =================================  =======  ===========================
Bench case        Fault in the earlier text          Section  Settled by
================  =================================  =======  ===========================
stall_limit       4 ready-low cycles overflow the    4.1, 5   direct path from cycle 3
                  4-entry snoop queue                         into the port register
answer_window     Answer after 4 stalls and 7        4.1,     direct path, and an answer
                  cycles misses the merge            4.5      compared in cycle 17 merged
completion_stall  Ready low on a completion is not   5        count every ready-low cycle
                  limited                                     with ``cl_snp_valid`` high
replay_order      After a retry two clusters each    4.3,     retry is an error path,
                  see themselves ahead               4.4      reset after a retry
order_clear       AND misses a completion            4.4      AND with the bits at the
                  transferred in the load cycle               end of the load cycle
================  =================================  =======  ===========================

The remaining two fault cases are new with the present text. The
completion_restart case shows why only a completion taken in the first cycle
in which it is shown restarts the count. The retry_record case shows why
``RETRIES`` counts bit 15 from the cluster's answer as well, since an answer
with bit 15 set on time breaks no other rule that the stop sees.

5.1 Snoop-port stall limit
--------------------------

In the earlier text a snoop spent cycle 3 being written into the queue and
cycle 4 being moved to the port register, so while ``cl_snp_valid`` was high
one entry of the queue was always taken by a snoop in transit, and four
stalls with a snoop every cycle found the queue full
(``tests/cases/model_stall_limit.txt``). A single snoop stalled 4 times was
transferred in its cycle 9, and an answer 7 cycles later was compared in the
merge cycle (``tests/cases/model_answer_window.txt``). The direct path into
the port register and the merge of an answer compared in cycle 17 settle
both, and the fault cases now check 5 stalls and an answer 9 cycles after
the transfer.

5.2 Stalls on a completion
--------------------------

The earlier rule counted ready-low cycles between two cycles that carry no
snoop, so the cluster could hold a completion on ``cl_snp`` for any number
of cycles while snoops filled the queue behind it
(``tests/cases/model_completion_stall.txt``). The present rule counts every
such cycle. A completion that has been stalled and is then taken does not
restart the count, because the snoops it held back are still queued
(``tests/cases/model_completion_restart.txt``).

5.3 Order bits and a completion in the load cycle
-------------------------------------------------

When the completion of txn i is transferred in the cycle in which a foreign
snoop is loaded into the port register, the order bits as they stood at the
start of that cycle still hold bit i, although the cluster receives the
completion first (``tests/cases/model_order_clear.txt``). The present text
ANDs with the bits at the end of the load cycle.

5.4 Order after a retry
-----------------------

Requests A and B meet on one line and B is issued first. A's snoop reaches
B while B's issue stands, so B sees itself ahead. B's slot then returns with
bit 15 from a third stop, and B's replay is issued after A, where A sees
itself ahead (``tests/cases/model_replay_order.txt``). The present text
makes a retry an error path that a stop records and after which software
resets the ring and the clusters. The model checks that record on every
retry (``tests/cases/model_retry_record.txt``), and the replay_order case
keeps showing the order that is lost.

The fix case that kept the order across a replay is no longer run, since
*ibis-rs ports, formats and registers* does not take that fix.

6 Decisions
===========

The models needed the decisions in the following table, where *ibis-rs
ports, formats and registers* leaves a choice open. Sections are that
document's.

========  ===========================================================================
Section   Decision
========  ===========================================================================
4.3       Any empty snoop slot ends a hole request's flight, whether it comes from
          an empty issue or from an idle cycle of the ordering point.
4.3       A stop may send a hole request in any cycle in which a foreign snoop
          takes its port while a completion waits, since ``HOLE_WAIT`` is not
          modeled.
4.4       The order bits at the end of the load cycle include a bit set by an own
          snoop in that cycle.
4.5       A report on the pins in cycle c writes its counter at the end of cycle
          c + 2, and the lookup reads the counter in cycle 2 of the snoop.
4.5       A hit in cycle 3 that finds 4 snoops queued is written into the queue
          when one of them moves to the port register in that cycle.
========  ===========================================================================

7 Running
=========

``make model`` builds and runs both models, the margin case and the seven
fault cases in ``build/model`` and prints the states explored by each. It
takes about three minutes. It fails when a model or the margin case finds an
error or runs past 300 seconds, or when a fault case finds no
counterexample. Rumur is required and the target does not install it. A
counterexample trace is kept in the model's log in ``build/model``.
