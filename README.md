# ibis-rs

ibis-rs is the snoop stop of the bidirectional ordered ring that joins the eight
four-core clusters of a 32-core server processor, built in ASAP7 for a ring
clock of 714 ps (1.4 GHz at SS, 0.63 V, 100 C). One logic-only tile,
`ibis_tile`, holds the ring stations, the presence filter, the response table
and the queues of one stop. It is hardened once and placed eight times in
`ibis_top`, which adds the ordering point, the two closing links and the
register port. There are no macros.

![ibis_top routed: eight tiles in a row above the spine](runs/ibis_top_finish.png)

The design is specified in [doc/plan.rst](doc/plan.rst) and its ports,
formats and registers in [doc/interface.rst](doc/interface.rst). The plan's
review is kept in [doc/design_review.rst](doc/design_review.rst), the protocol
models in [doc/model.rst](doc/model.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

The RTL is **frozen** at commit `ab636dc`.

**Release 1.0** is commit `2e3f60c`, on build T17 (the CI build of commit
`6edc911`, both GDS files streamed again at commit `3040958`). Both levels
are **signed off** there: the top's whole run G25 at `2e3f60c` ends in
SIGNOFF PASS with 29 checks, among them drc, lvs, routing, ir (1.563% at
sign-off's power), slack (setup +19.9 ps at SS, hold +4.5 ps at FF in every
mode) and levels, and the tile's whole run G24 at `e75ecac`, whose files are
the same, ends in SIGNOFF PASS. Its notes are
[doc/release_notes.rst](doc/release_notes.rst) and its records
[runs/r7_signoff.rst](runs/r7_signoff.rst).

Release 1.0 does **not** meet the virus IR requirement. With the tile's own
drop taken at the virus window's activity (run I11), `u_tile_5` reads 3.05%
on VDD at 1.25 times virus power against 3%, and twelve of the sixteen
instance rails miss 2% at a clock cell (worst 2.91%). Sign-off's ir passes
because its power averages the whole workload run, 11% below the virus
window.

Main after the release carries new grids at both levels (commits `ce0f853`
and `cb44443`, [runs/r8_grid.rst](runs/r8_grid.rst)). On build T18, the CI
build of `cb44443`, the project's levels check passes at the virus window's
power: the worst clock cell reads 1.59% (11.13 mV against 11.20 mV, 1.99% at
1.25 times) and the worst cell 1.89% (2.37% at 1.25 times), with the tile's
own drop at its clock cells at 0.44% (run I16). Timing stays closed in the
flow (tile +2.4 ps, top +8.2 ps at SS, hold +4.1 ps at FF) and flat (setup
+4.3 ps, hold +1.8 ps, run F8), with router DRC 0. The tile of T18 is
signed off: its whole run G26 at `78e7c0d` ends in SIGNOFF PASS with setup
+5.6 ps, hold +5.7 ps and a static drop of 0.38% at 49.5 mW. The pending
list is empty. The top's whole sign-off run has not been made on T18; its
slack, electrical, corners and parasitics checks pass there (run G27, setup
+20.3 ps at SS, hold +4.1 ps at FF in every mode), and so do its power and
ir checks (run G28, 1.420% against 1.6%, 1.563% on T17).

What stays open, here and in the release notes:

- The drop at the tiles' clock cells lies 0.07 mV within its limit on T18
  and over it on release 1.0. The top's part at the tiles' pins (1.32% on
  T18) is over the plan's 1.1% target.
- Sign-off's power, and so its static drop, averages the whole workload run
  (49.3 mW a tile), 11% below the virus window's steady 55.1 mW.
- The top's whole sign-off run on T18, `signoff run --release` at both
  levels, and a hand-off from them.
- The top's whole run takes about four hours on this machine, most of it in
  the constraint audits of its sdc, constrained and exceptions checks.
- One mutant survives at each level, and neither can change an output
  (runs M7 and M8, [runs/m1_mutants.rst](runs/m1_mutants.rst)). Release
  1.0's bench is the one before the ready rule, with two survivors each.
- The leaves of the top's tree spread over 23 ps at SS, and the trunk still
  steps around the spine's via stacks.

Earlier rows of the run register name commits marked * that were never
merged to main; their content is on main from commit `1aaf35f` on. Each run
is listed in [runs/runs.rst](runs/runs.rst).

The targets and the measured results of release 1.0 (T17) are given in the
following table, with the trial figures of the new grids where a row names
them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, tile | 714 ps, 5% OCV, 25 ps uncertainty | +2.3 ps at sign-off in func and capture; the flow's one-corner reports read -2.2 ps | G24, R7 |
| Hold at FF, tile | closed | +7.1 ps at sign-off in every mode | G24 |
| Setup at SS, top | 714 ps | +19.9 ps at sign-off in func and capture on T17; the flow's one-corner reports read +1.2 ps | G25, T17 |
| Hold at FF, top | closed | +4.5 ps at sign-off in every mode on T17; +4.0 ps by the flow | G25, T17 |
| Clock balance | levels within 10 ps at SS and FF | 5.1 ps at SS and 5.3 ps at FF on the kit's extraction, 494 ps deep at SS; the leaves spread over 23 ps | T17 |
| Flat timing | 714 ps, both levels at once | setup +5.0 ps in func and capture, +181.6 ps in shift; hold +1.3 ps in every mode | F7 |
| Tile size | about 39,000 cells | 38,505 synthesized, 48,019 placed | G24 |
| Top's own size | about 28,000 cells | 32,664 synthesized, 91,200 placed with buffers and taps | T17 |
| SLVT share | at most 32% at each level | tile 9.6%, top 14.9% | T17 |
| Tile outline | 2.5:1 at 64%, at most 10,100 um2 | die 156.2 x 64.0 um (9,996.6 um2), 72.6% after routing | G24 |
| Die | tiles in a row, channels at most 10 um | 1,347.7 x 150.7 um, 9.67 um channels | T11 |
| Snoop throughput | 1,000 per 1,000 cycles | `snoop_rate_pm` 1,000 at both levels | G24, G25 |
| Data throughput | 1,000 per 1,000 cycles | `data_rate_pm` 1,000 at both levels | G24, G25 |
| Virus power | every slot full, alternating data | tile 49.3 mW at sign-off, which averages the whole workload run; 55.1 mW over its virus window, top 608.0 mW with the tiles, at TT | G24, P7 |
| Static IR, tile | 0.8% | 0.75% on VDD, 0.73% on VSS at sign-off | G24 |
| Static IR, top | 1.6% (grid target 1.1%) | 1.446% on VDD and 1.563% on VSS at sign-off, at sign-off's power; 1.64% at the tiles' pins at the virus window's power by the project's script, 1.32% on the new grids | G20, G25, I11, I14 |
| IR at clock buffers | 1.6% for both levels | 2.33% on T17 at the virus window's power (tile 1.10%), by the project's script; 1.60% (11.22 mV against 11.20 mV) on the new grids, tile 0.44%; listed in signoff/pending | I11, I14 |
| IR at any cell | 2.4% for both levels (3% at 1.25 times) | 2.44% on T17 at `u_tile_5` VDD, 3.05% at 1.25 times; 1.76% on the new grids | I11, I14 |
| Equivalence | routed netlist equal to RTL | proved at both levels | V6, G25, G24 |
| Router violations | none | 0 at both levels; sign-off's routing check passes at both levels | R7, T17, G25, G24 |
| Scan chains | every chain flushes | 8 tile chains and 9 top chains pass from the chain files | V6 |
| DRC, LVS | clean | clean at both levels at sign-off, on sampled windows | G25, G24 |

What is open is listed with its figure in [signoff/pending](signoff/pending).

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
| `make signoff`, `make handoff` | the whole sign-off run of each level, then the hand-off folder with its manifest ([doc/handoff.rst](doc/handoff.rst)) |
| `make tile-four-state`, `make top-four-state` | control outputs known after reset from an unknown start |
| `make flat-timing`, `make cell-share` | timing of the top with the eight tile netlists and their parasitics, SLVT share and utilization |
| `make tile-ir`, `make top-ir-levels` | static drop of each level and of both together at every clock cell, with a map for each instance |
| `make model` | the Murphi models, outside CI |

The top's own checks read the finished top; pass `TOP_STAGE=place` (or
another stage) to check an earlier one.

`build/` holds every result and is never committed.
