# Oropesa-TMU

Oropesa-TMU is the shadow depth-compare sampler of one GPU shader core. It takes quads of texel
coordinates on a valid/ready channel, clamps each pixel's footprint, looks its texels up in four
private 16 KB texel caches, adds a depth bias and compares each texel with the pixel's reference
depth in FP32, and returns one 16-bit bilinearly weighted result per pixel (or the four pass bits
for gather, or four weighted passes for 3x3 and 4x4 footprints). Misses go to L2 and their
lines come back in any order. It is built in ASAP7 at 1.125 GHz as four instances of one slice
partition, `tmu_slice`, and a shared top, `tmu_top`, with 36 SRAMs.

<img src="runs/tmu_slice_routed.png" width="300" alt="tmu_slice routed with fillers: four texel banks in a row near the south edge, tag SRAMs above them, logic around and north of them">

`tmu_slice` routed on floorplan A (run 35 in runs/, RTL of b2d9283), drawn by `flow/picture.py`
from its final DEF: 165.2 x 173.9 um, the four 256x128 texel banks in a row near the south edge
with their lanes to the west of each, the four tag SRAMs above them. The top on the current
floorplan, 440.9 x 416.9 um with its notch, has not been routed. Its latest routed picture,
runs/tmu_top_routed_24.png (run 24, cell outlines only), is of the older floorplan with slices
4.32 um shorter: the front logic in the band's west half, the west column, the staging SRAMs in
the back column and the slices' interface registers along the band's top row.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst). Timing is at SS (0.63 V,
100 C) with 5% OCV derates, the specification's uncertainty, scan flops and clock gates. The
top's figures come from run 20, on the older floorplan with slices 4.32 um shorter: run 19's
detailed route taken through the final stage, GDS and a whole sign-off run without its ECO.
SRAM figures rest on typical-only Liberty, so they are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Sampler clock, `tmu_slice` | 888 ps | sign-off WNS +5.9 ps at SS | run 35 |
| Sampler clock, `tmu_top` | 888 ps | sign-off WNS -363.2 ps at SS (1,513 endpoints), worst inside the front's collector; flat with the slices' netlists -396.7 ps, on the fill bus into `u_slice2` | run 20 |
| Hold, slice | met at SS and FF | met at sign-off: +11.9 ps at SS, +3.2 ps at FF | run 35 |
| Hold, top | met at SS and FF | sign-off -111.7 ps SS, -151.3 ps FF (506 endpoints), worst from `u_slice0` into the collector; flat -117.1 ps SS, -154.5 ps FF | run 20 |
| Slew, capacitance | Liberty limits | slice: met at sign-off, register clock slew 43.0 ps at TT against 60 ps (run 35); top: capacitance met, 990 pins over the slew limit at SS, worst at register-tree leaves in the back column | runs 20 and 35 |
| Routing | no overflow, no DRC | slice: no overflow, 0 detailed-route violations (run 35); sign-off's routing, DRC (on 62 of 306 windows) and LVS (metal traced to the cells' pins, as ASAP7 has no LVS deck) pass; top: no overflow, 2 detailed-route violations (M6 shorts with `u_slice1`'s obstruction at its east edge), no antenna net; sign-off's LVS and DRC (on 369 of 1,845 windows) pass | runs 19, 20 and 35 |
| Quad throughput, one-line hits | at least 99 per 100 shader cycles | 99.95 | bench `workload` at 4c6970d |
| Sampler rate, a quad per sampler clock | one row per sampler cycle, also after slices drift apart | 100.01 rows per 100 sampler cycles over whole phases, 100.06 over the first 8 rows after a miss (floors 97.87 and 95, from the measurement error); 91.15 before the credit change | bench `drain` at 372f7f5 |
| Hit latency | at most 18 sampler cycles, every hit | 12 (one-line 2x2) to 18 (4x4 on four lines, also with four uncached descriptors) | latency script at 4c6970d and again at b2d9283 |
| Staging read to farthest bank write | at most 5 cycles | 4 (north slices, through their relays), 3 (south slices), from the edge at which the staging SRAMs take the read address to the edge at which the banks take the write | latency script at b2d9283 |
| Slice starting utilization | 50% | 49.8% (cells with taps, and macros, over the core) | run 35, `scripts/check_floorplan.py` |
| Channels between slices | at most 12 um | 11.88 um | run 35's placed top, `scripts/check_floorplan.py` |
| SLVT share of cells | at most 35% | 2.9% in the routed slice, 3.1% of the final top's own cells, 2.9% for the design (321,487 cells) | runs 12 and 20, `scripts/figures.py` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.81% (5.7 mV) at sign-off's 55.5 mW; top VDD 2.32% (16.3 mV), a miss, and VSS 1.81% at 40.1 mW; both estimates on typical-only SRAM views | runs 35 and 20 |
| Cells | 24,000 a slice, 16,000 at the top | 55,849 and 26,164 at synthesis (the top 23,664 before the collector change and the fill relays); 67,862 in the routed slice (run 35), 38,695 in run 19's routed top | runs 10, 19, 25 and 35 |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 100% and 99.7% | 4c6970d |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 19 (28 and 19 at eafca56), slice 30 and 18 | top 6fc5d0d, slice eafca56 |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS in run 35, all 27 applicable checks, port skew 21.2 ps against 44.4 ps; top: SIGNOFF FAIL, 21 checks pass (LVS, DRC on 369 of 1,845 windows, equivalence, gate-level simulation among them), failing slack, electrical, clocks (port skew), ir, routing (2 shorts), crossings (mended since), macros (the slice's LEF read without its M6 obstruction), levels (no slice run in that build folder) and record | runs 20 and 35 |

## Status

The design is not signed off.

The RTL of 4c6970d is frozen, and every change since has a recorded reason: the slice input
buffer's gate enable (run 8), the top's request FIFO entry enables and the descriptor cache's
fill victim (run 11), the collector's row write and result credits (run 23) and the north
slices' fill relays (run 25). Both levels are built from the RTL of b2d9283.

`make` runs every stage at 12 threads, which the Makefile pins, because a route or a repair
repeats exactly only at one thread count. Synthesis gives the same netlist from run to run and
in build folders of different paths (run 35).

`tmu_slice` passes its whole sign-off run (`SIGNOFF PASS`, run 35) on floorplan A, 165.24 x
173.88 um, starting at 49.8%. That database was built by `make` from synthesis at 12 threads
with the flow files of 82e34b4. A second clean build has not been run to compare databases.

Open:
- The top on the current floorplan has not been detailed-routed or signed off. Built on the
  signed-off slice's views with the tree's leaf balance, its global-route stage ends at -87.0 ps
  (141 endpoints) with hold +10.7 ps at SS and +1.7 ps at FF and 75 slew misses (run 36). The
  sampler registers are clocked within 61 ps of each other at SS after the tree stage, but
  `u_slice2`'s clock pin is 41.7 ps later than its target. Legalization after the stage's last
  repair still costs about 50 ps (run 36), and that cause, named in run 35, is not yet mended.
  The top's rows in signoff/pending still give run 20's sign-off figures, from the older
  floorplan and a database outside the make chain, except the slack row.
- The scan shift, flat timing and figures scripts need the top's final database, so they have not
  run on the current floorplan. The floorplan check passes on both placed levels (run 35).
- Floorplan B is not started.

Weaknesses of the signed-off slice (run 35):
- The clock of the tag SRAM `u_tag.g_way[0]` arrives 65 ps after the registers' mean, because
  its buffer hangs on a branch net of the tree whose driver is about 120 um away.
- Legalization after the global-route stage's last repair moved a cell by 23.9 um, and the stage
  ended at -72.9 ps. The ECO repaired it, after its setup repair had stopped with RSZ-0074 and
  was repeated without buffering.
- Hold at FF is +3.2 ps, a thin margin for flat timing across the hierarchy, which has not yet
  run on this slice.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only
`SIGNOFF PASS` from it counts as signed off. Besides it: OpenROAD with OpenSTA, Yosys with its
built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with tkinter, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and, for `make model` only, Debian's `rumur`.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it. It runs, in two
lanes side by side:

- `signoff run --only lock,design,bench,coverage,mutants` on both levels;
- the four-state run of the top (`scripts/four_state.py`);
- the flow of `tmu_slice` through global placement (`make ci-place`), which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
  supply, then the floorplan and scan check (`scripts/check_floorplan.py`);
- `signoff run --early` on the placed slice and on the top's synthesized netlist;
- the latency script (`scripts/latency.py`), the unit test of the slice's back half and the
  reference model's tests.

Other targets:

| Target | What it does |
|---|---|
| `make` | both levels from RTL to GDS, with the slice's abstract and timing views from its routed database |
| `make tmu_slice-cts`, `make tmu_top-synth`, ... | one stage of one level (synth, floorplan, pdn, place_global, place_repaired, placed, cts, route_global, route_detail, eco, final, gds); stages rerun when their inputs' content changes |
| `make early-views` | the slice's LEF and Liberty from its tree-stage database, in build/early, for a top that starts before the slice is routed (figures on them are estimates) |
| `make signoff` | every level rebuilt to GDS, then `signoff run` on the slice and the top, and the own checks below |
| `make scan-shift` | a shift through every scan chain of both levels' netlists |
| `make four-state` | the four-state run of the top's RTL |
| `make flat-timing` | both routed levels timed flat in both modes at SS and FF |
| `make figures` | SLVT share, slice utilization, channel widths and latency |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make model` | the two protocol models with rumur (outside CI, about three minutes) |
| `make latency` | hit latency per footprint class, fill latency and pending-queue occupancy |
| `make bench` | testbench and mutants of both levels |

`build/` holds every result; it is not part of the repository.

## Documents

- `doc/plan.rst`: the specification's plan: data flow, cache, latency budget, clocks, resets,
  memories, floorplan, port budgets, power and sizes.
- `doc/interface.rst`: everything seen at the ports, enough to verify from.
- `doc/design_review.rst`: the review tables, DR-1 to DR-17.
- `doc/models.rst`: the protocol models, their results and what they leave out.
- `doc/cases.rst`: the testbench's case files.
- `doc/verification.rst`: what the bench, the unit test, the models and the mutants cover.
- `doc/integration.rst`: what the block expects from its surroundings.
- `runs/`: the table of runs and a record of each run that decided something.
