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
top's) and proved equal to their RTL.

The tile is **signed off**: its whole sign-off run G14, on the same layout as
G11, ends in SIGNOFF PASS with the locked limits, setup +2.3 ps at SS and
hold +7.1 ps at FF in every mode, and a static drop of 0.75% at 49.3 mW.

The top is **not signed off**. Its layout now goes through an ECO stage that
works on the kit's extraction in OpenROAD, the extractor that sign-off uses,
one corner a session, and its M7 over the tiles puts a VDD strap on each
tile's middle with four VSS straps beside it
([runs/r6_eco_grid.rst](runs/r6_eco_grid.rst)). The whole sign-off run G15
of that layout (build T16, commit `e717887`) passes lock, size, design,
structure, equiv, bench, coverage, rtl, gatesim, placement, mutants,
crossings, drc, lvs, parasitics, electrical, corners and power, and its
timing has setup +20.9 ps at SS and hold +3.7 ps at FF in every mode. Its
slack check failed only because the pending list still held a row for it.
The run was killed for memory after about 130 minutes, before its routing,
ir, clocks, sdc, constrained, exceptions and record checks reported, so it
has no verdict. What stays open:

- Routing: sign-off's routing check reads each 125 um strip of the top with
  OpenROAD's design rule engine and takes about 20 minutes a strip, so the
  whole run does not end within a working session. Its first strip read 38
  markers (end-of-line keep-out and spacing on M3 to M6) where the router's
  own check reads none. The same check found 30 on T11 (G12).
- Static drop at the top: sign-off's ir check on T17 (run G19, tiles at
  49.3 mW) solved VDD at 10.12 mV, 1.45% against 1.6%, at `u_tile_5`, and had
  not solved VSS when these figures were taken. An OpenROAD solve of
  sign-off's model on the grid stage reads 1.44% on VDD and 1.53% on VSS at
  the worst tile (run I10), against 2.03% and 2.32% on T11, whose sign-off
  figures were 2.04% and 2.35% (G13). The row `ibis_top:ir` stays in
  [signoff/pending](signoff/pending) until sign-off reads both rails.
- The project's check of both levels' drop at the tiles' clock cells reads
  2.06% against 1.6% at the virus window's power, which is 12% above the
  power that sign-off takes (see `ibis_top_levels_clock` in
  [signoff/pending](signoff/pending)); the worst cell of any kind reads 2.15%
  against 2.4%.
- The final build T17 (the CI build of commit `6edc911`) differs from T16
  only in the ECO's setup step. Its sign-off runs G16 and G18 read setup
  +19.9 ps at SS and hold +4.5 ps at FF in every mode, with electrical and
  power passing; the slack check again failed only on the stale pending row.

The figures come from T16 and T17 and the tile unchanged since commit
`1aaf35f`, as each row names. Earlier rows of the run register name commits
marked * that were never merged to main; their content is on main from
commit `1aaf35f` on. Each run is listed in [runs/runs.rst](runs/runs.rst).

The targets and the measured results are given in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, tile | 714 ps, 5% OCV, 25 ps uncertainty | +2.3 ps at sign-off in func and capture; the flow's one-corner reports read -2.2 ps | G14, R7 |
| Hold at FF, tile | closed | +7.1 ps at sign-off in every mode | G14 |
| Setup at SS, top | 714 ps | +20.9 ps at sign-off in func and capture on T16; the flow's one-corner reports read +1.2 ps on T17 | G15, T17 |
| Hold at FF, top | closed | +3.7 ps at sign-off in every mode on T16; +4.0 ps by the flow on T17 | G15, T17 |
| Clock balance | levels within 10 ps at SS and FF | 5.1 ps at SS and 5.3 ps at FF on the kit's extraction, 494 ps deep at SS; the leaves spread over 23 ps | T17 |
| Flat timing | 714 ps, both levels at once | setup +5.0 ps in func and capture, +181.6 ps in shift; hold +1.3 ps in every mode | F7 |
| Tile size | about 39,000 cells | 38,505 synthesized, 48,019 placed | G11 |
| Top's own size | about 28,000 cells | 32,664 synthesized, 91,200 placed with buffers and taps | T17 |
| SLVT share | at most 32% at each level | tile 9.6%, top 14.9% | T17 |
| Tile outline | 2.5:1 at 64%, at most 10,100 um2 | die 156.2 x 64.0 um (9,996.6 um2), 72.3% after routing | G11 |
| Die | tiles in a row, channels at most 10 um | 1,347.7 x 150.7 um, 9.67 um channels | T11 |
| Snoop throughput | 1,000 per 1,000 cycles | `snoop_rate_pm` 1,000 at both levels | G11, G8 |
| Data throughput | 1,000 per 1,000 cycles | `data_rate_pm` 1,000 at both levels | G11, G8 |
| Virus power | every slot full, alternating data | tile 49.3 mW at sign-off; 55.2 mW over its virus window, top 618.9 mW with the tiles, at TT | G11, P6 |
| Static IR, tile | 0.8% | 0.75% at sign-off | G14 |
| Static IR, top | 1.6% (grid target 1.1%) | VDD 1.45% at sign-off on T17; VSS not yet read by sign-off, 1.53% by an OpenROAD solve of sign-off's model | G19, I10 |
| IR at clock buffers | 1.6% for both levels | 2.06% at the virus window's power (tile 0.91%, top 1.15 to 1.64% at the tiles' pins), by the project's script; listed in signoff/pending | I9 |
| Equivalence | routed netlist equal to RTL | proved at both levels | V6, G15 |
| Router violations | none | 0 at both levels; sign-off's routing check read 38 markers in the top's first strip | R7, T17, G15 |
| Scan chains | every chain flushes | 8 tile chains and 9 top chains pass from the chain files | V6 |
| DRC, LVS | clean | clean at both levels at sign-off | G14, G15 |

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
