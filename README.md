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

The RTL is **frozen** at commit `ab636dc`. Both levels are routed with no
router violation, filled, streamed to GDS (the tile's GDS merged into the
top's) and proved equal to their RTL. The figures below come from build T17
(the CI build of commit `6edc911`, both GDS files streamed again at commit
`3040958`) and are recorded in [runs/r7_signoff.rst](runs/r7_signoff.rst).

The tile is **signed off**: its whole run G24 at commit `e75ecac` ends in
SIGNOFF PASS, as G22 at `3040958` did, with setup +2.3 ps at SS and hold
+7.1 ps at FF in every mode, and a static drop of 0.75% at 49.3 mW.

The top is **not signed off** yet. Its whole run G23 at commit `3040958`
passed every check that reported before this commit: lock, size, design,
structure, equiv, bench, coverage, rtl, gatesim, mutants, lvs, drc,
placement, power, crossings, grid, macros, ir (1.446% on VDD, 1.563% on
VSS), parasitics, electrical, slack and corners. Its routing, clocks, sdc,
constrained, exceptions, levels, goals and record checks had not reported,
so it has no verdict. The routing check alone passed on the same layout
(run G21). Release 1.0 is therefore not cut; its notes stand as a candidate
in [doc/release_notes.rst](doc/release_notes.rst).

What stays open, each in [signoff/pending](signoff/pending) or in the
release notes:

- The top's whole run needs four and a half hours or more on this machine,
  most of it in the constraint audits of its sdc, constrained and exceptions
  checks, which ran one mode at a time at 40 minutes or more a mode. It must
  start at the beginning of a working session, with the machine to itself.
- Both levels' drop at the tiles' clock cells reads 2.06% against 1.6% at the
  virus window's power (`ibis_top_levels_clock`); the worst cell of any kind
  reads 2.15% against 2.4% (run I9).
- Sign-off's power, and so its static drop, averages the whole workload run
  (49.3 mW a tile), 11% below the virus window's steady 55.1 mW. At the
  window's power the project's script reads the top's drop at the tiles'
  pins as 1.64% against 1.6% (run I9).
- The tile's flow reads setup -2.2 ps at SS where sign-off reads +2.3 ps
  (`ibis_tile_finish_setup`).
- One mutant survives at each level, and neither can change an output
  (runs M7 and M8, [runs/m1_mutants.rst](runs/m1_mutants.rst)). The
  hand-off notes and release notes of H1 still give the two earlier
  survivors of `cl_din_ready`, whose rule the interface now states.
- The leaves of the top's tree spread over 23 ps at SS, and the trunk still
  steps around the spine's via stacks. The instance maps of the static drop
  are drawn at virus power only.

Earlier rows of the run register name commits marked * that were never
merged to main; their content is on main from commit `1aaf35f` on. Each run
is listed in [runs/runs.rst](runs/runs.rst).

The targets and the measured results are given in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, tile | 714 ps, 5% OCV, 25 ps uncertainty | +2.3 ps at sign-off in func and capture; the flow's one-corner reports read -2.2 ps | G24, R7 |
| Hold at FF, tile | closed | +7.1 ps at sign-off in every mode | G24 |
| Setup at SS, top | 714 ps | +19.9 ps at sign-off in func and capture on T17, whose slack check passes again in G23; the flow's one-corner reports read +1.2 ps | G16, G23, T17 |
| Hold at FF, top | closed | +4.5 ps at sign-off in every mode on T17; +4.0 ps by the flow | G16, G23, T17 |
| Clock balance | levels within 10 ps at SS and FF | 5.1 ps at SS and 5.3 ps at FF on the kit's extraction, 494 ps deep at SS; the leaves spread over 23 ps | T17 |
| Flat timing | 714 ps, both levels at once | setup +5.0 ps in func and capture, +181.6 ps in shift; hold +1.3 ps in every mode | F7 |
| Tile size | about 39,000 cells | 38,505 synthesized, 48,019 placed | G24 |
| Top's own size | about 28,000 cells | 32,664 synthesized, 91,200 placed with buffers and taps | T17 |
| SLVT share | at most 32% at each level | tile 9.6%, top 14.9% | T17 |
| Tile outline | 2.5:1 at 64%, at most 10,100 um2 | die 156.2 x 64.0 um (9,996.6 um2), 72.6% after routing | G24 |
| Die | tiles in a row, channels at most 10 um | 1,347.7 x 150.7 um, 9.67 um channels | T11 |
| Snoop throughput | 1,000 per 1,000 cycles | `snoop_rate_pm` 1,000 at both levels | G24, G23 |
| Data throughput | 1,000 per 1,000 cycles | `data_rate_pm` 1,000 at both levels | G24, G23 |
| Virus power | every slot full, alternating data | tile 49.3 mW at sign-off, which averages the whole workload run; 55.1 mW over its virus window, top 608.0 mW with the tiles, at TT | G24, P7 |
| Static IR, tile | 0.8% | 0.75% on VDD, 0.73% on VSS at sign-off | G24 |
| Static IR, top | 1.6% (grid target 1.1%) | 1.446% on VDD and 1.563% on VSS at sign-off, at sign-off's power; 1.64% at the tiles' pins at the virus window's power, by the project's script | G20, G23, I9 |
| IR at clock buffers | 1.6% for both levels | 2.06% at the virus window's power (tile 0.91%, top 1.15 to 1.64% at the tiles' pins), by the project's script; listed in signoff/pending | I9 |
| Equivalence | routed netlist equal to RTL | proved at both levels | V6, G23, G24 |
| Router violations | none | 0 at both levels; sign-off's routing check passes at both levels | R7, T17, G21, G24 |
| Scan chains | every chain flushes | 8 tile chains and 9 top chains pass from the chain files | V6 |
| DRC, LVS | clean | clean at both levels at sign-off, on sampled windows | G23, G24 |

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
