.. ===========================================================================
.. release_notes.rst : contents and open items of each release
.. ===========================================================================

=====================
ibis-rs release notes
=====================

1 Release 1.0
=============

Release 1.0 is not cut, because the top's whole sign-off run has no verdict
yet. The candidate is commit ``e75ecac``. Its layout is build T17, which the CI
clone of commit ``6edc911`` made, with both GDS files streamed again at
commit ``3040958`` so that they hold no dates. The commits after ``6edc911``
change no RTL, constraint or layout script. ``e75ecac`` adds one tile bench
run, which reads none of the top's inputs.

1.1 Contents
------------

The candidate contains the following, each built by the make target given in
*ibis-rs hand-off notes*, section 2.1.

- The RTL, frozen at commit ``ab636dc``, and the benches of both levels.
- ``ibis_tile``: routed, filled and streamed layout, scan netlist, abstract
  LEF and Liberty views at SS, TT and FF.
- ``ibis_top``: routed and filled layout with the eight tiles merged into its
  GDS, scan netlist and views.
- SPEF of each level at SS, TT and FF from the release sign-off runs, and SDC
  of each level in func, shift and capture.
- Chain definition files of both levels, the virus activity of each level on
  its final netlist with its power, and the static drop maps of each tile
  instance.

1.2 Sign-off
------------

The verdicts of the release sign-off runs are given in the following table.

=========  =====  ========  ==============================================
Level      Run    Commit    Verdict
=========  =====  ========  ==============================================
ibis_tile  G24    e75ecac   SIGNOFF PASS, 27 checks passed
ibis_tile  G22    3040958   SIGNOFF PASS, 28 checks passed
ibis_top   G23    3040958   none: 22 checks passed, 8 had not reported
=========  =====  ========  ==============================================

G24 ran in a worktree with no copy of the locked limits beside it, so its
lock check was not applicable. The locked limits have not changed since G22
and G23, which passed that check. The top's run ended with the working session before its routing, clocks,
sdc, constrained, exceptions, levels, goals and record checks reported.
Routing passed on the same DEF in run G21. ``signoff run --release`` was not
run, because ``signoff/pending`` is not empty.

1.3 Open items
--------------

These bars are open in the candidate.

- Both levels' drop at the tiles' clock cells is 2.06% at the virus window's
  power, against 1.6% (``ibis_top_levels_clock``, run I9). The tile's own
  drop there is 0.91% and the top's at the tiles' pins 1.15 to 1.64%.
- Sign-off takes the power of the whole workload run, 49.3 mW a tile, which
  is 11% below the 55.1 mW of its steady virus window. At the window's power
  the top's drop at the tiles' pins reads 1.64% against 1.6% by the
  project's script (run I9), so the top's static drop at virus power is not
  met by that margin.
- The tile's flow reads setup -2.2 ps at SS on ``cw_out_data``, where
  sign-off reads +2.3 ps (``ibis_tile_finish_setup``).
- Two mutants survive at each level. Mutant 107 of the tile and mutant 99 of
  the top cannot change an output. The other two change only when
  ``cl_din_ready`` rises, and the interface gives no rule for that.
- The top's leaf registers spread over 23 ps at SS, and the trunk steps
  around the spine's via stacks.
- Sign-off's DRC deck ran on sampled windows of each die.
- The static drop maps of each instance are drawn at virus power only, and
  show no bump offset.
