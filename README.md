# ibis-rs

ibis-rs is the snoop stop of the bidirectional ordered ring that joins the eight
four-core clusters of a 32-core server processor, built in ASAP7 for a ring
clock of 714 ps (1.4 GHz at SS, 0.63 V, 100 C). One logic-only tile,
`ibis_tile`, holds the ring stations, the presence filter, the response table
and the queues of one stop. It is hardened once and placed eight times in
`ibis_top`, which adds the ordering point, the two closing links and the
register port. There are no macros.

![ibis_top routed, build T18 (the same picture as build T19 of release 1.2): eight tiles in a row above the spine](runs/t18_ibis_top_finish.png)

The design is specified in [doc/plan.rst](doc/plan.rst) and its ports,
formats and registers in [doc/interface.rst](doc/interface.rst). The plan's
review is kept in [doc/design_review.rst](doc/design_review.rst), the protocol
models in [doc/model.rst](doc/model.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

The RTL is **frozen** at commit `ab636dc`.

**Release 1.2** is commit `028bc8e`, on build T19, which a clean clone of
that commit built from nothing and which reads as build T18 of release 1.1
in every figure. `make signoff` ran there end to end: the tile's run G37
ends in SIGNOFF PASS with 28 checks (setup +5.6 ps at SS, hold +5.7 ps at
FF, static drop 0.493% at 54.5 mW over the virus window), and the top's run
G38 ends in SIGNOFF PASS with 30 checks (setup +20.3 ps at SS, hold +4.1 ps
at FF in every mode, static drop 1.297% on VDD and 1.570% on VSS at 615.9
mW, drc on 432 of 2,160 windows, routing, levels). Both count sign-off's power over the steady virus window.
The hand-off H4 was made at `028bc8e` from the same build. Its notes are
[doc/release_notes.rst](doc/release_notes.rst), its hand-off notes
[doc/handoff.rst](doc/handoff.rst) and its record
[runs/r10_rebuild.rst](runs/r10_rebuild.rst). A CI dry run of the same
commit on a clean clone passed all 34 steps in 76 minutes.

The release **meets the virus IR requirement**. The project's levels check
takes both levels at the virus window's power (55.3 mW a tile) and adds
each tile's own drop to the top's at that instance's pins (run I17). At 1.25
times virus power the worst cell reads 2.37% against 3% (`u_tile_5`, VDD)
and the worst clock cell 1.99% against 2% (`u_tile_5` and `u_tile_6`, VDD);
per rail, VDD 2.37% and 1.99%, VSS 2.24% and 1.91% (`u_tile_4`). Timing is
closed at both levels and flat (setup +4.3 ps, hold +1.8 ps, run F9).

Release 1.1 (commit `a18070b`, build T18) was signed off at both levels
with the release bars applied (runs G29 and G31), with sign-off's power
averaged over the whole workload run. Release 1.0 (commit `2e3f60c`, build
T17) was signed off at both levels and misses the virus IR requirement:
`u_tile_5` reads 3.05% at 1.25 times on VDD (run I11). Their notes stay in
the release notes.

What stays open, here and in the release notes:

- The top's part of the drop at the tiles' pins reads 1.32% at the virus
  window's power, over the plan's 1.1% target (within the top's 1.6%), and
  is listed in [signoff/pending](signoff/pending). Most of it is the M8
  current from each tile's middle to the bump columns, since the tile pitch
  is not on the 40 um bump grid. A trial at placement with the pitch on the
  grid read 0.96% with the tiles' current alone (run I18), but the
  requirements fix the tile row off the bump pitch, so the layout keeps it.
- The worst clock cell lies 0.07 mV within its limit at virus power.
- The project's top analysis, given the same currents as sign-off, reads
  +4.0% on VDD and -4.0% on VSS against sign-off's ir figures (run I19,
  `make top-ir-agreement`), within 5%; at single tiles where the drop is
  small it reads up to 19% higher.
- `signoff run --release` was not run on release 1.2, since
  `signoff/pending` holds the grid target's row.
- The top's whole sign-off run takes about four hours on this machine, most
  of it in the constraint audits of its sdc, constrained and exceptions
  checks.
- One mutant survives at each level, and neither can change an output
  (runs M7 and M8, [runs/m1_mutants.rst](runs/m1_mutants.rst)).
- The leaves of the top's tree spread over 24 ps at SS, and the trunk still
  steps around the spine's via stacks.

Earlier rows of the run register name commits marked * that were never
merged to main; their content is on main from commit `1aaf35f` on. Each run
is listed in [runs/runs.rst](runs/runs.rst).

The targets and the measured results of release 1.2 (build T19) are given
in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, tile | 714 ps, 5% OCV, 25 ps uncertainty | +5.6 ps at sign-off in func and capture; the flow's per-mode reports read +2.4 ps | G37, T19 |
| Hold at FF, tile | closed | +5.7 ps at sign-off in every mode; +4.1 ps by the flow | G37, T19 |
| Setup at SS, top | 714 ps | +20.3 ps at sign-off in func and capture, +193.4 ps in shift; +8.2 ps by the flow | G38, T19 |
| Hold at FF, top | closed | +4.1 ps at sign-off in every mode; +4.1 ps by the flow | G38, T19 |
| Clock balance | levels within 10 ps at SS and FF | 5.6 ps at SS and 4.8 ps at FF on the kit's extraction, 487 ps deep at SS; the leaves spread over 24 ps | T19 |
| Flat timing | 714 ps, both levels at once | setup +4.3 ps in func and capture, +193.1 ps in shift; hold +1.8 ps in every mode | F9 |
| Tile size | about 39,000 cells | 38,505 synthesized, 47,988 placed | G37 |
| Top's own size | about 28,000 cells | 32,656 synthesized, 78,337 placed with buffers and taps | G30, T19 |
| SLVT share | at most 32% at each level | tile 8.9%, top 16.1% | T19 |
| Tile outline | 2.5:1 at 64%, at most 10,100 um2 | die 156.2 x 64.0 um (9,996.6 um2), 72.6% after routing | G37 |
| Die | tiles in a row, channels at most 10 um | 1,347.7 x 150.7 um, 9.67 um channels | G30, T11 |
| Snoop throughput | 1,000 per 1,000 cycles | `snoop_rate_pm` 1,000 at both levels | G37, G38 |
| Data throughput | 1,000 per 1,000 cycles | `data_rate_pm` 1,000 at both levels | G37, G38 |
| Virus power | every slot full, alternating data | tile 55.3 mW over its virus window at TT, top 610.7 mW with the tiles; sign-off over the same window reads 54.5 mW a tile and 615.9 mW | P9, G37, G38 |
| Static IR, tile | 0.8% | 0.493% on VDD, 0.490% on VSS at sign-off with power over the virus window | G37 |
| Static IR, top | 1.6% (grid target 1.1%) | 1.297% on VDD and 1.570% on VSS at sign-off with power over the virus window; 1.32% at the tiles' pins by the project's script, which reads within 4.0% of sign-off at the same currents | G38, I17, I19 |
| IR at clock cells | 1.6% for both levels (2% at 1.25 times) | 1.59% (11.13 mV against 11.20 mV), 1.99% at 1.25 times; tile's own 0.44% | I17 |
| IR at any cell | 2.4% for both levels (3% at 1.25 times) | 1.89% at `u_tile_5` VDD, 2.37% at 1.25 times | I17 |
| Equivalence | routed netlist equal to RTL | proved at both levels | G37, G38 |
| Router violations | none | 0 at both levels; sign-off's routing check passes at both levels | T19, G37, G38 |
| Scan chains | every chain flushes | 8 tile chains and 9 top chains pass from the chain files | T19 |
| DRC, LVS | clean | clean at both levels at sign-off, on sampled windows | G37, G38 |

[signoff/pending](signoff/pending) was empty at release 1.1. From commit
`028bc8e` (release 1.2) on it lists one row of the project's own,
`ibis_top_levels_grid`: the plan's 1.1% grid target, missed at 1.32% after
three grid changes (runs I12 to I14, I16, I17), with the trial I18.


## Building

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). OpenROAD draws the layout
pictures and extracts the routed top with the kit's rules, and `rumur` runs
the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks and coverage at both levels, the virus clauses, both levels through routing, GDS and views, the floorplan and slack checks, equivalence, chain files, scan shift, the scan input proof, reset, flat timing, SLVT share and IR at every clock cell, each check with a run on a planted fault |
| `make tile-finish`, `make top-finish` | the flow of one level through fill and the per-mode reports; the top's runs an ECO stage (`make top-eco`) on the kit's extraction first |
| `make tile-gds`, `make top-gds` | GDS of each level, the tile's merged into the top's |
| `make tile-views`, `make top-views` | hand-off views: abstract LEF and Liberty at SS, TT and FF; the netlist, SPEF and SDC lie in `build/LEVEL/finish` and `build/LEVEL/views` |
| `make tile-scan-shift`, `make top-scan-shift` | a pattern flushed through every scan chain of the final netlist |
| `make tile-assertions` | the tile bench's short runs with the RTL's assertions live |
| `make tile-virus`, `make top-virus`, `make virus-activity` | the power virus of each level with a figure for each clause, and the activity of its steady window on the final netlists with the power it gives at TT and 1.25 times |
| `make tile-chains`, `make top-chains` | the chain definition files written from the finished databases, which the scan-shift runs read |
| `make scan-input-proof` | shows that every `scan_in` bit reaches only scan flops' SI pins behind `scan_en`, the proof of the false path in func and capture |
| `make signoff`, `make handoff` | the whole sign-off run of each level (`SIGNOFF_FLAGS=--release` applies the release bars), then the hand-off folder with its manifest ([doc/handoff.rst](doc/handoff.rst)) |
| `make tile-four-state`, `make top-four-state` | control outputs known after reset from an unknown start |
| `make flat-timing`, `make cell-share` | timing of the top with the eight tile netlists and their parasitics, which fails on negative setup or hold slack in any mode that `signoff/pending` does not list (rows `ibis_top_flat_MODE_setup` and `ibis_top_flat_MODE_hold`), SLVT share and utilization; `make flat-timing-selftest` fails it on a planted hold miss of -0.1 ps |
| `make tile-ir`, `make top-ir-levels` | static drop of each level and of both together at every clock cell, with a map for each instance |
| `make top-ir-agreement` | the top's drop analysis at the currents of a top sign-off run (`SIGNOFF_TOP`, default `build/signoff/ibis_top`), each net's worst drop set beside that run's ir figure within 5%; `make ir-agreement-selftest` fails it on drops 10% high |
| `make model` | the Murphi models, outside CI |

The top's own checks read the finished top; pass `TOP_STAGE=place` (or
another stage) to check an earlier one.

`build/` holds every result and is never committed.
