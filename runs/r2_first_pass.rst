==============================
First pass to GDS and sign-off
==============================

1 Tile
======

The routed tile of R1 missed setup by 3.5 ps at SS on ``scan_out[0]`` and on
ring outputs, and sign-off failed it on ``port_buffers``, since setup repair
at placement had taken out the buffer of ``cw_in_slot_valid``. Four changes
were made.

- Setup repair no longer removes buffers, so every port keeps its buffer.
- Each scan chain ends on the free flop nearest its ``scan_out`` pin. Chain 0
  used to end 90 um away, at the south end of its column, and the link to
  the port is timed in the functional modes as well.
- The clock tree may clock registers up to 15 ps early where a path gains
  (``-useful_skew``). The output registers of the ring stay at the center
  with the middle stages, and the long wire to the east and west pin groups
  lies in the output budget of 200 ps.
- A last ECO stage repairs setup on the routed tile with a target of 8 ps,
  because sign-off's extraction read the routed paths a few ps worse than the
  router's own.

Holding the output registers in bands along their pin groups was tried
first. It overflowed the global routes by 447 gcell edges, and by 23 with the
bands on the output groups alone, so it was dropped.

2 Top
=====

The top was taken through its clock trees, routing, fill, GDS and views for
the first time. Global routing before repair overflowed by 5 to 8 gcell
edges, each one track over the derated capacity, and detailed routing ended
with no violation. Design repair on global routes buffered about 45,000 nets
into the tiles, for edges far sharper than the tiles' views ask, and
overflowed the spine by 885 edges, so the route stage repairs only timing.

The top misses setup at SS on the cluster ports, in both directions. The
worst path runs from ``cl_snp_ready[3]`` into ``u_tile_3``:

.. code-block:: text

   602.1  602.1   clock network delay (propagated)
   360.0  962.1 v input external delay
          1036.8 v u_tile_3/cl_snp_ready (ibis_tile)
   358.6 1072.6   clock network delay (propagated)
                  1047.6 ^ u_tile_3/ring_clk (ibis_tile)
   -80.3  967.3   library setup time
                   -69.6   slack (VIOLATED)

The budgets of the plan give the top 60 ps for the spine and assume that
the tiles' registers and the top's own are clocked together. Two things
break that. The port budgets count from the mean arrival at the top's own
registers, 550 to 600 ps down a tree that crosses the die, and the tiles'
registers sit at the end of a tree of the same depth. With 5% of OCV on each
side and no common-path credit against an input delay, the late reference
and the early tile clock are about 70 ps apart. The spine also takes 70 to
75 ps, not 60. Inside the tile, ``cl_snp_ready`` steers the snoop queue's
shift and already uses its whole 294 ps.

A flow fix alone does not cover 70 to 100 ps. A lower tree at the top gains
perhaps 15 ps a direction, and a tighter cluster budget in the tile cannot
be met by the queue's control path. The likely fix is in the RTL: a register
stage for the cluster handshakes at the tile's ports, with a skid buffer, so
that no cluster input steers logic in the cycle it arrives. That changes the
ports' cycle timing, so it is an interface change. The RTL is therefore not
frozen yet.

3 Results
=========

The flow's figures at each stage are given in the following table. Setup is
at SS and hold at FF, with the router's extraction after routing.

=====  ========================  ========  ==========  =========  ======  =====  =======
Run    Level and stage           WNS (ps)  TNS (ps)    Hold (ps)  Overf   DRC    Cells
=====  ========================  ========  ==========  =========  ======  =====  =======
R1     tile, routed (before)     -3.5      -3.6        +1.3       1       0      48,255
R2     tile, placed              +11.8     0                                     44,600
R2     tile, clock tree          -5.0      -31.8       +9.6                      48,014
R2     tile, routed and ECO      -2.6      -2.7        +4.5       1       0      48,613
T1     top, placed               -1.9      -1.9                                  99,549
T1     top, clock tree           -65.0     -68,253     +10.0                     93,190
T1     top, routed               -53.2     -20,843     +3.7       13      0      95,440
=====  ========================  ========  ==========  =========  ======  =====  =======

The top's overflow is counted against the derated capacity, one track over on
each edge, and detailed routing cleared it. The top's cell count leaves out
the tiles, and includes buffers, taps and the clock tree.

The project's own checks on the finished levels are given in the following
table.

=====  =======================================  =========================================
Run    Check                                    Result
=====  =======================================  =========================================
Q2     routed netlists against the RTL          equivalent at both levels
V1     scan shift through every chain           tile 8 chains of 1,119 to 1,127 flops,
                                                top 8 chains of 10,404 to 10,468 and
                                                chain 8 of 142, all pass
V1     control outputs after reset              13 tile and 50 top outputs known, on
                                                the RTL and the netlists
F1     flat timing, SS setup                    -55.0 ps in func and capture, +196.8 ps
                                                in shift
F1     flat timing, FF hold                     -15.7 ps, TNS -1,041 ps, on cluster
                                                inputs into the tiles
F1     SLVT share                               tile 10.0%, top 12.6%
I1     tile's drop, fed at the top's M7         0.90% VDD, 0.87% VSS, 42.3 mW
I1     top's drop at the tiles' pins            0.54% (``u_tile_7``)
I1     both levels at any clock cell            1.20% worst (``u_tile_7``), limit 1.6%
=====  =======================================  =========================================

Each planted fault was caught: a scan chain cut at one flop, a valid register
without its reset, and the IR inputs scaled, garbled or missing.

Flat timing shows what the top's timing with the tiles' views hides. A
cluster input reaches a tile's register 19 ps sooner than the view's hold
check allows, because the top's reference register is clocked 87 ps before
the tile's register at FF. That has the same cause as the setup miss above.

The IR figures use a toggle rate of 0.2 on every data net, which gives the
tile the 41.6 mW that sign-off's power check measures on the workload run
(41.4 mW). The tile's own drop is taken with the feed at the crossings of the
top's M7 straps, so it is higher than sign-off's, which feeds every M6 pin.

4 Sign-off
==========

The tile's whole run (G1) ends in SIGNOFF PASS. Its main figures are given
in the following table, and the verdict lines are kept in
``g1_tile_signoff.txt``.

==========================  ===================================================
Figure                      G1
==========================  ===================================================
Setup, SS                   +5.7 ps (``cw_in_slot[10]``); the router read -2.6
Hold, FF                    +3.3 ps
Static drop                 0.60%, 4.21 mV at ``clkbuf_2_1__f_ring_clk``
Power, workload at TT       41.7 mW
Clock skew at port regs     10.8 ps against 35.7 ps
DRC, LVS                    clean, 0 shorts
Coverage, mutants           100% lines and branches, 29 of 30 and 17 of 20
==========================  ===================================================

The top's whole run (G2) was started on the same build. When these figures
were taken it had passed lock, size, design, structure, equiv, rtl, bench,
coverage, gatesim, mutants, grid, placement, power, lvs and macros. It failed
crossings, since the top's configuration lists no [[crossing]] yet (88
crossings of the register port, the raw resets and the test-mode reset
bypass), and ir:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 4422 s
           fail drop/VDD: 3.3854 % (at most 1.6), 23.7 mV at u_tile_5 (922.509, 109.748)
           fail drop/VSS: 3.2241 % (at most 1.6), 22.6 mV at u_tile_4 (756.621, 109.364)

Its timing, electrical, DRC and the remaining checks had not finished, so
the top's setup miss is known from the flow and from flat timing only. The
project's own IR script reads about 1.0% for the same grid, with M8 and M9 at
M7's sheet resistance as sign-off takes them. The difference is not yet
explained and is the first thing to settle, since the script's per-instance
figures rest on it.

5 Not done
==========

- The RTL is not frozen (section 2).
- The top's setup and hold misses on the cluster ports are open.
- The top's grid fails sign-off's drop limit.
- The top's crossings are not listed in its sign-off configuration.
- The top's whole sign-off run did not finish before these records were
  written.
