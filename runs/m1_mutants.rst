===========================
Benches and mutants (B1-M3)
===========================

1 Benches
=========

Both benches were written from the specification by authors other than the
RTL's. Their first runs on the RTL found these faults, each fixed before B1.

=============================================  ==========================================
Fault seen                                     Fix
=============================================  ==========================================
a report presented by a directed test was      the bench hands a directed report to the
overwritten between its hand-over and the      next drive step (bench fault)
sampling edge
``cl_dout`` showed the bounced bit             the interface now states that the header
                                               is delivered as the flit was ejected
RTL assertions fired before reset had acted    the checks are disabled while the reset
and at a mid-run ring reset                    is unknown, and the slot check looks only
                                               for a slot without its snoop
=============================================  ==========================================

2 Mutants
=========

The first mutant runs gave the results below. A survivor gets a better test,
never a change of the design.

.. code-block:: text

   ibis_tile  FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught
                             fail control: 65 % (at least 70), 13 of 20 caught
   ibis_top   ERROR mutants  error run: with no mutant on, run test=random,seed=1 of
                             ibis_top_tb does not pass on the RTL as Yosys reads it:
                             register SNOOPS of stop 2 (200c) reads 000000b7,
                             expected 000005b7

The top's error was a fault of the RTL. The register master assembled read
data with an indexed part select whose index Yosys sized differently from
Verilator, so byte 1 of a counter above 255 was lost. The read data is now
shifted in a byte at a time (commit ``adf29a0``). The rerun (M2) then scored
21 of 30 and 10 of 20. Its survivors are tile logic that the top bench does
not reach at every stop, and the item stays in the pending list.

The tile bench gained a sweep of all 288 counters, a txn-reuse case after a
completion, the data of a register write, every output in the first reset
cycle, answered retry-marked entries and a reservation dropped by reset. The
tile's score rose as the following table shows (M3).

=====  =========  ==========  ========
Run    Level      All         Control
=====  =========  ==========  ========
M1     ibis_tile  22 of 30    13 of 20
M3     ibis_tile  29 of 30    17 of 20
M2     ibis_top   21 of 30    10 of 20
M4     ibis_top   29 of 30    19 of 20
=====  =========  ==========  ========

3 Survivors left
================

The top bench gained a run, ``+test=sweep``, that checks every counter of
every stop, saturation on one counter a bank, the bounce count, the
starvation bound, txn reuse at every stop and unknown register indexes. It
lifted the top's score to 29 of 30 and 19 of 20 (M4). Its survivors are a
one-cycle delay of ``cl_din_ready``, whose timing the interface does not
define, and the done bit of a returning packet, which no stop at the top can
leave at 0. Saturation is checked on four counters a stop only, since a full
sweep would take about 74,000 cycles.

Four tile mutants survive M3. ``cl_din_ready`` held low while one injection
queue is full changes nothing that the interface defines. Response-table
entry 15 is never used, because an entry lives 14 cycles and the lowest free
entry is always taken. Two mutants of the ejection reservation need a
reservation model in the bench, which it does not have yet. The first
direction to win a reservation tie after reset is not specified.

4 Ejection reservation
======================

The tile's draw on commit ``3040958`` (M5) left four survivors, given in the
following table.

======  =======  ==========================================================
Number  Draw     Change
======  =======  ==========================================================
3       all      ``pin_valid`` stuck at 1 in ``pin_held_next``
91      control  ``alternate_ccw`` loaded with 1 in every cycle
107     control  condition of entry 15's retry mark inverted
110     control  ``reserve_valid`` loaded with 0 in every cycle
======  =======  ==========================================================

The new run ``+test=reservation`` drives directed flits to stop 6 while the
cluster takes one flit from ``cl_dout`` at a time and never holds
``cl_dout_ready`` low for more than 16 cycles. Every flit comes back a lap
after it bounces, as in the other runs. The run checks these rules of the
interface's section 4.6:

- a flit that bounces from a full queue with its bounced bit set takes the
  reservation,
- a flit that finds one entry free while the reservation is held bounces,
- the reserved flit is ejected on its next arrival, one lap later,
- two ties in a row between the directions are won by different directions.

It takes 543 cycles, under a second in both simulators. Each mutant was also
planted in a copy of the RTL and run under both simulators, with the
results below.

=======  =======================================================  ============
Mutant   First failure of ``+test=reservation``                   Verdict
=======  =======================================================  ============
none     (all 12 tile runs pass)
110      flit 7 took the last free entry from the reserved flit   caught
91       dir 1 took the reservation in two ties in a row          caught
=======  =======================================================  ============

The rerun (M6) caught both, and the tile now scores 29 of 30 and 19 of 20.
The first tie after reset goes clockwise in the RTL. The run accepts either
start, because the interface asks only that the directions take turns.

5 Survivors after M6
====================

Mutant 107 cannot change an output. Entry 15's retry mark is read only
through a tag match, which needs the entry to be valid. An entry is valid
from the cycle after its allocation in cycle 3 until its slot merges in
cycle 17, so at most 14 entries are valid when a snoop allocates, and the
lowest free entry is always 14 or below. Entry 15 is therefore never
allocated. A monitor in a copy of the table saw at most 14 live entries in
every tile run and never saw entry 15 valid.

Mutant 3 at the tile and mutant 9 at the top change only when
``cl_din_ready`` rises. Mutant 3 keeps ready low while one injection queue
is full and the pin register is empty, and mutant 9 keeps it low for one
more cycle when a held flit drains while a queue is full. Both are seen at the pin, and in the
starve run mutant 3 holds ready low in 187 cycles against the RTL's 94. The
interface does not say when ``cl_din_ready`` must be high, so no check can be
taken from it. These two stay until the interface gives that rule.

Mutant 99 at the top cannot change an output either. It drops the done bit
from ``rx_error``, which matters only when a packet returns with done at 0.
The master sends the stop number in bits [2:0] of byte 0, and the eight tiles
have the stop numbers 0 to 7, so every packet passes the node that it
addresses, and that node sets done. A ring reset clears the master and the
eight nodes in the same cycle, and the return stages are cleared before any
of their bytes reaches the master. A monitor on the master saw done set in
every packet of the twelve top runs. The top's mutant check was not rerun.

6 Ready rule of the data input port
===================================

The interface now gives the rule that mutants 3 and 9 change (section 4.6).
A flit taken on ``cl_din`` in cycle c is in the pin register from cycle
c + 1, and moves on to the CW or CCW queue of ``DATA_QUEUE`` (2) flits in the
first cycle in which that queue holds fewer than ``DATA_QUEUE`` flits or
injects one. ``cl_din_ready`` is high in every cycle in which both queues
hold fewer than ``DATA_QUEUE`` flits, and in every cycle in which the pin
register is empty and ready was low in the cycle before. In any other cycle
it is low. This is what the RTL does, and the RTL is unchanged.

The tile bench follows the pin register and both queues from the transfers
on ``cl_din`` and the injections on the ring-out pins, two cycles behind, and
judges ready in every cycle out of reset, high and low. The top bench sees no
injection, so it judges only the cycles in which the pins prove that ready
must be high. A queue holds at most the flits of its direction that were
taken and not yet delivered, and the last flit taken has left the pin
register once that count, without the flit itself, is below ``DATA_QUEUE``.
The sweep run gained two ready rounds. In each, every other stop streams
clockwise two stops on, and each stop between takes two CW flits, which
fill its CW queue, and then sends single CCW flits two stops back.

Each mutant was planted in a copy of the RTL and run under the simulator.
Mutant 9 was given a condition on ``stop_id``, so that it acts at stop 1
alone, as in the draw. The results are given in the following table.

=========================  =====  ===================================================
RTL                        Bench  Runs that failed
=========================  =====  ===================================================
unchanged                  tile   none of 12
unchanged                  top    none of 12
mutant 3                   tile   random (seeds 1 to 3), bounce, reset, starve
mutant 9, stop 1           top    random (seeds 1 to 3), ring_reset, sweep
=========================  =====  ===================================================

The first failure of the tile's starve run and of the top's sweep run read:

.. code-block:: text

   tile +test=starve, mutant 3
   BENCH FAIL cycle 148: cl_din_ready 0 in cycle 147, expected 1: pin register empty, queues CW 2 CCW 0, ready 0 before
   top +test=sweep, mutant 9 at stop 1
   ERROR cycle 1448 (1034229): stop 1: cl_din_ready low, expected high: pin register empty, queues at most CW 2 CCW 1, ready 0 before

On the RTL the starve run reads ready low in 93 of its 1,488 judged cycles.
Sign-off's function checks were then run at commit ``64b62b8`` (M7 for the
tile, M8 for the top). Both benches pass under Verilator, and the scores
are given in the following table.

=====  =========  ==========  ========
Run    Level      All         Control
=====  =========  ==========  ========
M6     ibis_tile  29 of 30    19 of 20
M7     ibis_tile  30 of 30    19 of 20
M4     ibis_top   29 of 30    19 of 20
M8     ibis_top   30 of 30    19 of 20
=====  =========  ==========  ========

.. code-block:: text

   ibis_tile  PASS  bench     15 of 15 items passed, 88 s
              PASS  coverage  3 of 3 items passed, 88 s
              PASS  mutants   2 of 2 items passed, 250 s
                    note: survivor 107 (control): rtl/ibis_rsp_table.sv:118
   ibis_top   PASS  bench     16 of 16 items passed, 365 s
              PASS  coverage  3 of 3 items passed, 394 s
              PASS  mutants   2 of 2 items passed, 1387 s
                    note: survivor 99 (control): rtl/ibis_reg_master.sv:313

Sign-off's draw at the top again held mutant 9 at stop 1, and its first
random run caught it. The survivors left, mutant 107 of the tile and mutant
99 of the top, are those of section 5, which cannot change an output.

The same two changes made in every instance also fail the other bench under
the simulator: mutant 9's in the tile's random, bounce and reset runs, and mutant
3's in the top's sweep and first random run, the only top runs tried with
it.

The top bench judges no cycle in which ready must be low, and in the
workload, bounce and hog runs it never decides the pin register's clause.
The request port's ``cl_req_ready`` is built in the same way as
``cl_din_ready``, and the interface gives no rule for it yet.

7 Draws on the mended RTL
=========================

The whole runs of build T21 drew their mutants from the mended RTL of
commit ``fb5eb1c`` (runs G45 and G46). Run M9 drew at the top from commit
``9ef6ae1``, whose counter held the same function in another form.

=====  =========  ==========  ========  ====================================
Run    Level      All         Control   Survivors
=====  =========  ==========  ========  ====================================
G45    ibis_tile  30 of 30    19 of 20  107
M9     ibis_top   29 of 30    19 of 20  7, 100
G46    ibis_top   29 of 30    18 of 20  7, 101, 103
=====  =========  ==========  ========  ====================================

Mutant 107 of the tile is the one of section 5. Mutants 100 (M9) and 101
(G46) of the top are the mutant 99 of section 5 under new numbers: the done
bit dropped from ``rx_error``.

Mutant 7 of the top cannot change an output. It sets the wait count of an
entry of a data injection queue to all ones instead of 0 in reset. An entry's
count is read only while the entry is the head of a queue that is not empty,
and an entry becomes the head only after a push, which clears its count. The
changed reset value therefore never reaches ``head_old``.

Mutant 103 of the top can change an output. It holds
``&count`` at 0 in the limit of one filter counter (counter 56 of bank 2 in
``u_tile_4``), so that counter wraps from 255 to 0 on a fill and steps down
from 255 on an eviction. The top bench's sweep saturates one counter of each
bank at one stop, and no top run caught the change. Saturating every counter
of every bank takes about 74,000 cycles of reports at each stop, about 40 s
of the top bench in one run, so the top bench now does it a bank at a time:
the runs ``saturate_bank0`` to ``saturate_bank3`` fill every counter of one
bank 256 times at all eight stops at once, evict each 255 times, and probe
every counter after each phase, each in the list of an existing entry
(``collide``, ``bounce``, ``hog`` and the first ``random``). With the change
of mutant 103 made at that one counter, ``hog,saturate_bank2`` ends
in BENCH FAIL with 5 errors under the simulator, and it passes on the RTL in 14.2 s.
Sign-off's mutant check at the top run again with these runs (M10, commit
``941ad0e``, 872 s) catches mutant 103 in ``hog,saturate_bank2`` and scores
29 of 30 and 19 of 20; mutants 7 and 101 survive, which cannot change an
output.

8 Draws with another seed
=========================

Sign-off's mutant check with ``--seed 1`` drew other mutants at both
levels (runs M11 to M14). Its survivors, the tests added for them and the
two that cannot change an output are recorded in *Release 1.3 and further
sign-off draws*, section 6.
