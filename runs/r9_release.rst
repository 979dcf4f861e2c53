.. ===========================================================================
.. r9_release.rst : release sign-off of build T18 (release 1.1)
.. ===========================================================================

======================================
Release sign-off of build T18
======================================

1 Build
=======

All runs of this record read the build that the CI clone of commit
``cb44443`` made (tile R8, top T18, *Virus power in the levels check and
both grids*). Its checkout was moved to commits ``d39efb4`` and ``a18070b``,
which change no RTL, constraint or layout script, so no stage was made
again. ``make signoff`` now passes ``SIGNOFF_FLAGS`` to both runs.

2 Record of the figures
=======================

A run with ``--release`` compares its main figures with
``runs/signoff.csv`` and may not write it. The top's row there came from its
whole run G25 on T17, and T18 has 5% less cell area (10,471 um2 against
11,036 um2) and 2% more wire. Run G30 (``--only size,placement,routing
--record``, ``-j 4``, its own output folder) renewed those five figures at
commit ``d39efb4``, and commit ``a18070b`` carries them. The top's slack,
power and bench figures in the file are still G25's. On T18 they read setup
+20.3 ps, hold +4.1 ps and 533.1 mW (runs G27 and G28), within the record
check's 2% (14.3 ps for a slack).

3 Release runs
==============

The tile's run G29 (``--release``, ``-j 8``) started first, beside G30. The
top's run G31 (``--release``, ``-j 8``) started once G30 had written the
file, with G29 beside it as the tile's run that its levels and power checks
read.

The verdicts are given in the following table. Each run's ``report.json``
gives ``release`` true.

=========  =====  ========  ========  ==================================================
Level      Run    Commit    Seconds   Verdict and figures
=========  =====  ========  ========  ==================================================
ibis_tile  G29    d39efb4   1,354     SIGNOFF PASS, 28 checks; setup +5.6 ps at SS, hold
                                      +5.7 ps at FF in every mode, static drop 0.369%
                                      on VDD and 0.380% on VSS at 49.5 mW, mutants 30
                                      of 30 and 19 of 20, drc on 36 of 112 windows
ibis_top   G31    a18070b   13,758    SIGNOFF PASS, 30 checks; setup +20.3 ps at SS,
                                      +193.4 ps in shift, hold +4.1 ps at FF in every
                                      mode, static drop 1.177% on VDD at ``u_tile_5``
                                      and 1.420% on VSS at ``u_tile_4`` at 533.1 mW,
                                      drc on 432 of 2,160 windows, routing 0 opens and
                                      0 shorts in 91,434 nets, levels, goals and record
                                      (34 of 34 figures) pass
=========  =====  ========  ========  ==================================================

The top's checks ran in this order of ending: function checks (661 s),
crossings, placement (2,599 s), grid, macros, power, the slack group (4,737
s), lvs, drc (5,166 s), ir (9,985 s), the constraint audits (12,431 s) and
routing (13,758 s). Excerpts are ``g29_tile_release.txt`` and
``g31_top_release.txt``.

The project's levels check on the same build (run I16, virus window's power,
tiles at 55.29 mW) reads the top's drop at the tiles' pin nodes at most 9.58
mV on VDD (``u_tile_5``) and 10.72 mV on VSS (``u_tile_4``). Sign-off with
its power over the same window (G35, tiles at 54.49 mW) reads its worst
drop at those instances' pins, 9.08 mV on VDD and 10.99 mV on VSS: the
script reads 5.5% above sign-off on VDD and 2.5% below it on VSS.

4 Sign-off power over the virus window
======================================

Sign-off's power check counts the workload run from its start to its end,
so the tile's power there (49.5 mW) is 10% below the steady virus window's
55.3 mW, and the ir check judges that average. ``[power]`` takes a window
(``from_ns``, ``to_ns``, each a time or a figure that the bench prints).
Two trial runs in a clone of commit ``d39efb4`` on the same build, with the
window added to its configurations and not committed, gave the following.

- G32, tile, ``--only power,ir``, ``-j 3``: activity counted from 666.162 to
  1,380.16 ns of the run's 1,581.51 ns; 54.49 mW; static drop 0.493%
  (3.45 mV) against 0.8%.
- G33, top, ``--only power,ir``, ``-j 4``: activity counted from 1,515.11
  to 2,943.11 ns of 5,341.3 ns. The top's power check takes a tile's power
  from that tile's whole run only, so G32 (a run of two checks) was not read;
  the trial gave each tile G32's 54.487 mW by ``power.macro_mw``, and
  sign-off then calls its power and drop estimates. It read 615.9 mW (the
  project's power script: 610.7 mW, run P8), and a static drop of 1.297% on
  VDD at ``u_tile_5`` and 1.570% on VSS at ``u_tile_4``, both within 1.6%.
  A first attempt without ``power.macro_mw`` counted the tiles at 0 W and
  was stopped.

Commit ``b560209`` puts the window into both configurations without
``power.macro_mw``. The tile's whole run G34 (``--record``, ``-j 4``)
at that commit ends in SIGNOFF PASS with 27 checks (54.49 mW, static drop
0.493% on VDD and 0.490% on VSS; setup and hold as G29), and the top's
``--only power,ir --record`` run G35 (``-j 4``), with G34 beside it, counts
each tile at G34's 54.49 mW and reads 615.9 mW, 1.297% on VDD and 1.570% on
VSS, the same figures as G33. Their figures are in ``runs/signoff.csv`` from
commit ``01fe1dc``. No whole run of the top was made with the window, so
release 1.1 keeps the whole run's average.

5 Hand-off
==========

``make handoff`` at commit ``a18070b`` on the same build (run H3) wrote 67
files into ``build/handoff`` with a clean tree, and its manifest gives
SIGNOFF PASS for G29 and G31. Its SPEF files are those of the release runs,
and its drop maps are those of run I16 at the virus window's power and at
1.25 times it, with each rail's bump pads drawn. The folder is not
committed.
