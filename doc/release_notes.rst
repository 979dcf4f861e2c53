.. ===========================================================================
.. release_notes.rst : contents and open items of each release
.. ===========================================================================

=====================
ibis-rs release notes
=====================

1 Release 1.0
=============

Release 1.0 is commit ``2e3f60c``. Its layout is build T17, which the CI
clone of commit ``6edc911`` made, with both GDS files streamed again at
commit ``3040958`` so that they hold no dates. The commits after ``6edc911``
change no RTL, constraint or layout script. Both levels are signed off on
it, and it does not meet the virus IR requirement (section 1.3).

1.1 Contents
------------

The release contains the following, each built by the make target given in
*ibis-rs hand-off notes*, section 2.1. The hand-off folder of run H2 holds
them, listed in its manifest.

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
ibis_top   G25    2e3f60c   SIGNOFF PASS, 29 checks passed
=========  =====  ========  ==============================================

The files that the tile's checks read are the same at ``e75ecac`` and
``2e3f60c``. G24 ran in a worktree with no copy of the locked limits beside
it, so its lock check was not applicable. G22 and G25 passed that check.
G25's levels check read the tile's run G22, whose GDS and RTL are those of
G24. ``signoff run --release`` was not run, because ``signoff/pending`` is
not empty.

1.3 Open items
--------------

These bars are open in release 1.0.

- The virus IR requirement is not met. With the tile's own drop at the
  virus window's activity (run I11), ``u_tile_5`` reads 2.44% on VDD at its
  worst cell at the window's power, 3.05% at 1.25 times against 3%, and
  twelve of the sixteen instance rails miss 2% at a clock cell at 1.25 times
  (worst 2.91%, ``ibis_top_levels_clock``). The tile's own drop at its clock
  cells is 1.10% and the top's at the tiles' pins up to 1.64%.
- The instance maps and the levels report in the hand-off folder are those
  of run I9, which took the tile's own drop at a uniform toggle rate (42.2
  mW) and read 2.15% at the worst cell. *ibis-rs hand-off notes*, section
  7, gives the figures of I11.
- Sign-off takes the power of the whole workload run, 49.3 mW a tile, which
  is 11% below the 55.1 mW of its steady virus window, so its ir check
  (1.563%) does not judge virus power.
- The tile's flow reads setup -2.2 ps at SS on ``cw_out_data``, where
  sign-off reads +2.3 ps (``ibis_tile_finish_setup``).
- Two mutants survive at each level. Mutant 107 of the tile and mutant 99 of
  the top cannot change an output. The other two change only when
  ``cl_din_ready`` rises, and the release's interface gives no rule for
  that. Main states the rule after the release, and its benches catch both.
- The top's leaf registers spread over 23 ps at SS, and the trunk steps
  around the spine's via stacks.
- Sign-off's DRC deck ran on sampled windows of each die.
- The static drop maps of each instance are drawn at virus power only, and
  show no bump offset.
