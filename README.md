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

The tile is **signed off** (SIGNOFF PASS, run G1). The top is not. Both
levels are routed with no router violation, filled, streamed to GDS (the
tile's GDS merged into the top's) and proved equal to their RTL at 714 ps.
The top misses setup on the cluster ports by about 55 to 70 ps in both
directions, flat timing across the hierarchy shows hold misses of up to
15.7 ps on cluster inputs into the tiles, and sign-off reads a static drop of
3.39% at the top against 1.6%. The whole sign-off run of the top (G2) had
passed 15 checks and failed `ir` and `crossings` when these figures were
taken, and its
timing, DRC and remaining checks had not finished. The cause of the timing
misses and the likely RTL fix are given in
[runs/r2_first_pass.rst](runs/r2_first_pass.rst). The RTL is **not frozen**,
since that fix changes the cluster ports. The figures below come from the
build of commit `4a76eb3` (later commits leave the layout flow unchanged),
and each names its run in [runs/runs.rst](runs/runs.rst).

The targets and the measured results are given in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, tile | 714 ps, 5% OCV, 25 ps uncertainty | +5.7 ps at sign-off; the flow's own extraction reads -2.6 ps | G1, R2 |
| Setup at SS, top | 714 ps | WNS -53.2 ps on cluster ports (flow); not finished in G2 | T1 |
| Hold at FF | closed | tile +3.3 ps at sign-off, top +3.7 ps with the tile's views; flat -15.7 ps on cluster inputs | G1, T1, F1 |
| Flat timing, setup | 714 ps | -55.0 ps in func and capture, +196.8 ps in shift | F1 |
| Tile size | about 39,000 cells | 38,735 synthesized, 48,614 routed, `FILTER_COUNTERS` = 72 | S2, R2 |
| Top's own size | about 28,000 cells | 32,660 synthesized, 95,580 routed with buffers, taps and fill | S3, T1 |
| SLVT share | at most 32% at each level | tile 10.0%, top 12.6% | F1 |
| Tile outline | 2.5:1 at 64% | core 153.7 x 61.6 um, 72.7% after routing | R2 |
| Die | tiles in a row, channels at most 10 um | 1,347.4 x 150.4 um, 9.99 um channels | T1 |
| Snoop throughput | 1,000 per 1,000 cycles | `snoop_rate_pm` 1,000 at both levels | B1 |
| Data throughput | 1,000 per 1,000 cycles | `data_rate_pm` 1,000 at both levels | B1 |
| Static IR, tile | 0.8% | 0.60% at sign-off (41.7 mW); 0.90% with the feed at the top's M7 straps only | G1, I1 |
| Static IR, top | 1.6% (grid target 1.1%) | 3.39% at sign-off; the project's script reads about 1.0% | G2, I1 |
| IR at clock buffers | 1.6% for both levels | 1.20% by the project's script, which reads the top far below sign-off, so not met | I1, G2 |
| Equivalence | routed netlist equal to RTL | proved at both levels | Q2 |
| Router violations | none | 0 at both levels | R2, T1 |
| Scan chains | every chain flushes | 8 tile chains and 9 top chains pass | V1 |
| DRC, LVS | clean | tile clean; top LVS clean, DRC not finished | G1, G2 |

What is open is listed with its figure in [signoff/pending](signoff/pending).

## Building

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). OpenROAD draws the layout
pictures and `rumur` runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks and coverage at both levels, both levels through routing, GDS and views, the floorplan and slack checks, equivalence, scan shift, reset, flat timing, SLVT share and IR at every clock cell |
| `make tile-finish`, `make top-finish` | the flow of one level through fill and the per-mode reports |
| `make tile-gds`, `make top-gds` | GDS of each level, the tile's merged into the top's |
| `make tile-views`, `make top-views` | hand-off views: abstract LEF and Liberty at SS, TT and FF; the netlist, SPEF and SDC lie in `build/LEVEL/finish` and `build/LEVEL/views` |
| `make tile-scan-shift`, `make top-scan-shift` | a pattern flushed through every scan chain of the final netlist |
| `make tile-four-state`, `make top-four-state` | control outputs known after reset from an unknown start |
| `make flat-timing`, `make cell-share` | timing of the top with the eight tile netlists and their parasitics, SLVT share and utilization |
| `make tile-ir`, `make top-ir-levels` | static drop of each level and of both together at every clock cell, with a map for each instance |
| `make model` | the Murphi models, outside CI |

Pass `TOP_STAGE=finish` to the top's own checks once the top is finished;
their default is the placed top.

`build/` holds every result and is never committed.
