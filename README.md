# ibis-rs

ibis-rs is the snoop stop of the bidirectional ordered ring that joins the eight
four-core clusters of a 32-core server processor, built in ASAP7 for a ring
clock of 714 ps (1.4 GHz at SS, 0.63 V, 100 C). One logic-only tile,
`ibis_tile`, holds the ring stations, the presence filter, the response table
and the queues of one stop. It is hardened once and placed eight times in
`ibis_top`, which adds the ordering point, the two closing links and the
register port. There are no macros.

![ibis_top routed, build T21 (the mended RTL): eight tiles in a row above the spine](runs/t21_ibis_top_finish.png)

The design is specified in [doc/plan.rst](doc/plan.rst) and its ports,
formats and registers in [doc/interface.rst](doc/interface.rst). The plan's
review is kept in [doc/design_review.rst](doc/design_review.rst), the protocol
models in [doc/model.rst](doc/model.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

The RTL is **frozen** at commit `fb5eb1c`. It mends four faults of the RTL
of release 1.2 (`ab636dc`): a filter counter at 255 now stays
there on evictions, the completion buffer's hole wait counts from the cycle
a completion becomes the head, and the register master keeps its response
through a ring reset and starts no transfer for 64 `ring_clk` cycles after
one, so a response is never taken under a stale acknowledge and a register
reset that falls with the ring reset clears the port's request first. Each
fault has a test in the benches that fails on the old RTL, and flat timing
now fails on negative slack (record
[runs/r11_repairs.rst](runs/r11_repairs.rst)).

Build T21 (commit `4f74133`) lays the mended RTL out at both levels, and
both levels give **SIGNOFF PASS** on commit `ecf38f3`, whose RTL,
constraints and layout scripts are T21's (the top bench gained the saturate
runs and the levels check its pin-middle link after `4f74133`): the tile's whole run G51 (28 checks; setup
+0.015 ps at SS, hold +8.4 ps at FF, 55.0 mW over the virus window, static
drop 0.447%, die 9,891.7 um2, every figure as G45's at `4f74133`) and
the top's whole run G50 (30 checks; setup +15.5 ps at SS, hold +3.4 ps at
FF in every mode, 628.3 mW, static drop 1.318% on VDD and 1.590% on VSS
against 1.6%, drc, lvs, routing, levels and record). Flat timing on T21 passes its new gate
(setup +11.9 ps, hold +3.4 ps, run F12), and the levels check passes at the
virus window's power (run I21). The commit after `ecf38f3` that changes a
layout script (`621b855`, the tile's scan stitching) builds the tile with
the same DEF and GDS checksums (T22 check), and a CI dry run of `621b855` on a clean clone (V7) passes 35
of 35 steps and rebuilds both levels with T21's checksums.

**Release 1.3** is the last release: commit `ecf38f3`, build T21, with
SIGNOFF PASS at both levels on that commit (runs G51 and G50), its notes in
[doc/release_notes.rst](doc/release_notes.rst), its hand-off notes in
[doc/handoff.rst](doc/handoff.rst) and its record in
[runs/r12_release.rst](runs/r12_release.rst). `make handoff` on it (run H5)
gathers 67 files with both verdicts in its manifest. Release 1.2 (commit
`028bc8e`, build T19) carries the four faults above; it, release 1.1
(commit `a18070b`, build T18) and release 1.0 (commit `2e3f60c`, build T17)
are described in the release notes.

Main after release 1.3 adds five bench tests that answer the survivors of
sign-off's mutant draw with `--seed 1` (`header_reuse` and `ccw_mark` at the
tile, `filter_steps`, `eject_ties` and `mark_wait` at the top; record
[runs/r12_release.rst](runs/r12_release.rst), section 6). With them that
draw leaves one survivor at each level, and neither can change an output
(M13, M14). Sign-off's own draw reads as before, the tile's whole run at
commit `771c929` gives **SIGNOFF PASS** with 28 checks (G52), and the top's
design, bench, coverage, gate-level and mutant checks pass there (M15); the
top's whole run with these tests is G54 at `1c19d10`, below. Five more draws of
the tile's DRC windows and three of the top's pass (D1 to D8). A CI dry
run of `dbad743` on a clean clone (V8) passes 35 of 35 steps with the new
tests and rebuilds both levels with T21's checksums.

`make signoff` builds what sign-off reads before its runs: both levels
through finish and GDS and the tile's views, from the synthesis on in a
clean checkout (commit `1c19d10`). `make signoff-inputs` checks that it
builds each of the ten files under `build/` that the sign-off
configurations name, and fails with the prerequisites removed (commit
`0f4b983`; record [runs/r13_make_signoff.rst](runs/r13_make_signoff.rst)).
In a clean clone of `1c19d10`, `make signoff` built both levels with
T21's checksums (build T23), and the tile's run gave **SIGNOFF PASS** (G53,
27 checks; its lock check read N/A with no locked limits beside the clone,
and passes when run alone there, G55). The top's run that followed gave **SIGNOFF PASS** with 30 checks and G50's
figures (G54), so both levels are signed off on `1c19d10` with the new
bench tests. A CI dry run of `0f4b983` on a clean clone (V9) passes 37 of 37 steps and rebuilds both levels with
T21's checksums.

What stays open, here and in the release notes:

- The top's drop at the tiles' pins reads 1.37% at the virus window's
  power on T21, over the plan's 1.1% target (within the top's 1.6%), and is
  listed in [signoff/pending](signoff/pending). Most of it is the M8 current
  from each tile's middle to the bump columns, since the tile pitch is not
  on the 40 um bump grid, and the requirements fix the tile row off the bump
  pitch (trial I18 read 0.96% with the pitch on the grid).
- The tile's setup margin at sign-off is nil (+0.015 ps at SS, runs G45
  and G51).
- Sign-off's static drop of the top on VSS reads 1.590% (11.13 mV, run
  G50), 0.07 mV within the 1.6% limit, at 628.3 mW over the virus window.
- The worst clock cell lies 0.74 mV within its limit at virus power (I21).
- One mutant survives sign-off's draw at the tile (107) and two at the top
  (7 and 101), and none can change an output
  ([runs/m1_mutants.rst](runs/m1_mutants.rst)). Top mutant 103, which
  survived G46's draw, is caught by the saturate runs (M10, G50).
- The levels check links a tile's current to the nearest grid node within
  272 dbu of a pin middle that falls between V6 cuts, as on T21.
- `make top-ir-agreement` on T21 passes (+2.4% on VDD, -4.7% on VSS
  against G50, run I22), but its self-test, with the analysis' drops 10%
  high, fails: VSS then reads +4.8%, inside the 5% window, and only VDD is
  caught ([runs/r12_release.rst](runs/r12_release.rst), section 3). A copy
  with each net 10% over sign-off's figure (`make ir-agreement-fault`, run
  I23) fails on both nets, as it must.
- The top's registers, grouped by their nearest tile, are clocked 483.5 to
  504.4 ps after `ring_clk` at SS on average (21 ps, T21).
- The top counts 89,654 cells against 78,337 on T19, most of them buffers
  that placement adds on the cluster wires.
- Survivor 30 of the tile and 97 of the top in the seed-1 draw are held
  unable to change an output by reasoning, which sign-off's proof did not
  settle. Bits 4 to 7 of a counter's eviction step are checked at one
  counter a bank.
- Sign-off's DRC deck runs on sampled windows of each die. Six draws at the
  tile and four at the top pass (G51, G50, D1 to D8), and the windows that
  they cover together were not counted.

Earlier rows of the run register name commits marked * that were never
merged to main; their content is on main from commit `1aaf35f` on. Each run
is listed in [runs/runs.rst](runs/runs.rst).

The targets and the measured results of build T21 (commit `4f74133`, the
mended RTL) are given in the following table. Release 1.2's figures stand
in the release notes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, tile | 714 ps, 5% OCV, 25 ps uncertainty | +0.0 ps (0.015 ps) at sign-off in func and capture; the flow's per-mode reports read +0.2 ps | G51, T21 |
| Hold at FF, tile | closed | +8.4 ps at sign-off in every mode; +6.5 ps by the flow | G51, T21 |
| Setup at SS, top | 714 ps | +15.5 ps at sign-off's slack check in func and capture, +287.3 ps in shift; +15.6 ps by the flow | G50, T21 |
| Hold at FF, top | closed | +3.4 ps at sign-off's slack check in every mode; +3.4 ps by the flow | G50, T21 |
| Clock balance | levels within 10 ps at SS and FF | 2.4 ps at SS and 2.7 ps at FF on the kit's extraction, 495 ps deep at SS | T21 |
| Flat timing | 714 ps, both levels at once, negative slack fails | setup +11.9 ps in func and capture, +287.1 ps in shift; hold +3.4 ps in every mode | F12 |
| Tile size | about 39,000 cells | 37,930 synthesized, 48,357 placed | T21 |
| Top's own size | about 28,000 cells | 32,664 synthesized, 89,654 placed with buffers and taps | G50, T21 |
| SLVT share | at most 32% at each level | tile 10.3%, top 15.2% | T21 |
| Tile outline | 2.5:1 at 64%, at most 10,100 um2 | die 155.9 x 63.5 um (9,891.7 um2), widened to the top's pitch; 73.1% after routing | T21 |
| Die | tiles in a row, channels at most 10 um | 1,347.4 x 150.1 um, 9.99 um channels at 16 M7 pitches | T21 |
| Snoop throughput | 1,000 per 1,000 cycles | `snoop_rate_pm` 1,000 at both levels; one hole request in the top's virus run, none in its steady window | G51, G50 |
| Data throughput | 1,000 per 1,000 cycles | `data_rate_pm` 1,000 at both levels | G51, G50 |
| Virus power | every slot full, alternating data | tile 55.9 mW over its virus window at TT, top 618.5 mW with the tiles; sign-off over the same window reads 55.0 mW a tile and 628.3 mW for the top | P10, G51, G50 |
| Static IR, tile | 0.8% | 0.447% at sign-off with power over the virus window (3.13 mV) | G51 |
| Static IR, top | 1.6% (grid target 1.1%) | sign-off 1.318% on VDD (`u_tile_6`) and 1.590% on VSS (11.1 mV, `u_tile_4`); 1.37% at the tiles' pins by the project's script | G50, I21 |
| IR at clock cells | 1.6% for both levels (2% at 1.25 times) | 1.49% (10.46 mV against 11.20 mV, `u_tile_5` VDD), 1.87% at 1.25 times; tile's own 0.47% | I21 |
| IR at any cell | 2.4% for both levels (3% at 1.25 times) | 1.76% at `u_tile_5` VDD, 2.19% at 1.25 times | I21 |
| Equivalence | routed netlist equal to RTL | proved at both levels | G51, G50 |
| Router violations | none | 0 at both levels | T21 |
| Scan chains | every chain flushes | 8 tile chains and 9 top chains pass from the chain files | V7 |
| DRC, LVS | clean | clean at both levels at sign-off, on sampled windows | G51, G50 |

[signoff/pending](signoff/pending) lists one row of the project's own,
`ibis_top_levels_grid`: the plan's 1.1% grid target, missed at 1.37% on
T21 (run I21) and at 1.32% on T19 after three grid changes (runs I12 to I14,
I16, I17), with the trial I18, whose patch
[runs/i18_bump_pitch.patch](runs/i18_bump_pitch.patch) applies to commit
`028bc8e` and stays outside the build and CI.


## Building

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). OpenROAD draws the layout
pictures and extracts the routed top with the kit's rules, and `rumur` runs
the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: the files that `make signoff` builds, sign-off's function checks and coverage at both levels, the virus clauses, both levels through routing, GDS and views, the floorplan and slack checks, equivalence, chain files, scan shift, the scan input proof, reset, flat timing, SLVT share and IR at every clock cell, each check with a run on a planted fault |
| `make tile-finish`, `make top-finish` | the flow of one level through fill and the per-mode reports; the top's runs an ECO stage (`make top-eco`) on the kit's extraction first |
| `make tile-gds`, `make top-gds` | GDS of each level, the tile's merged into the top's |
| `make tile-views`, `make top-views` | hand-off views: abstract LEF and Liberty at SS, TT and FF; the netlist, SPEF and SDC lie in `build/LEVEL/finish` and `build/LEVEL/views` |
| `make tile-scan-shift`, `make top-scan-shift` | a pattern flushed through every scan chain of the final netlist |
| `make tile-assertions` | the tile bench's short runs with the RTL's assertions live |
| `make tile-virus`, `make top-virus`, `make virus-activity` | the power virus of each level with a figure for each clause, and the activity of its steady window on the final netlists with the power it gives at TT and 1.25 times |
| `make tile-chains`, `make top-chains` | the chain definition files written from the finished databases, which the scan-shift runs read |
| `make scan-input-proof` | shows that every `scan_in` bit reaches only scan flops' SI pins behind `scan_en`, the proof of the false path in func and capture |
| `make signoff`, `make handoff` | both levels built through finish, GDS and the tile's views where they are missing or out of date, then the whole sign-off run of each level (`SIGNOFF_FLAGS=--release` applies the release bars); then the hand-off folder with its manifest ([doc/handoff.rst](doc/handoff.rst)). Sign-off reads `build/`, so `make signoff` stops when `BUILD` names another folder; `make signoff-inputs` checks that it builds every file that the sign-off configurations name, and `make signoff-inputs-selftest` fails that check with the prerequisites removed |
| `make tile-four-state`, `make top-four-state` | control outputs known after reset from an unknown start |
| `make flat-timing`, `make cell-share` | timing of the top with the eight tile netlists and their parasitics, which fails on negative setup or hold slack in any mode that `signoff/pending` does not list (rows `ibis_top_flat_MODE_setup` and `ibis_top_flat_MODE_hold`), SLVT share and utilization; `make flat-timing-selftest` fails it on a planted hold miss of -0.1 ps |
| `make tile-ir`, `make top-ir-levels` | static drop of each level and of both together at every clock cell, with a map for each instance |
| `make top-ir-agreement` | the top's drop analysis at the currents of a top sign-off run (`SIGNOFF_TOP`, default `build/signoff/ibis_top`), each net's worst drop set beside that run's ir figure within 5%; `make ir-agreement-selftest` fails it on drops 10% high |
| `make model` | the Murphi models, outside CI |

The top's own checks read the finished top; pass `TOP_STAGE=place` (or
another stage) to check an earlier one.

`build/` holds every result and is never committed.
