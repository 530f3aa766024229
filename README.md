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
floorplan, 440.9 x 416.9 um with its notch, is drawn routed with fillers in
runs/tmu_top_routed_37.png (run 37): the four slices, the notch at the north-east corner, the
descriptor SRAM and the reorder buffer at the band's west end and the staging SRAMs in the back
column.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst). Timing is at SS (0.63 V,
100 C) with 5% OCV derates, the specification's uncertainty, scan flops and clock gates. The
top's figures come from run 37, the current floorplan routed through the ECO and GDS by `make`
and judged by the sign-off command in subsets, not by one whole run; its DRC comes from run 38,
the same layout built again.
SRAM figures rest on typical-only Liberty, so they are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Sampler clock, `tmu_slice` | 888 ps | sign-off WNS +5.9 ps at SS | run 35 |
| Sampler clock, `tmu_top` | 888 ps | sign-off WNS -44.3 ps at SS (28 endpoints), from `u_slice2`'s credit output into the front's dispatch; flat with the slices' netlists -154.4 ps, on the fill relay into `u_slice2` | run 37 |
| Hold, slice | met at SS and FF | met at sign-off: +11.9 ps at SS, +3.2 ps at FF | run 35 |
| Hold, top | met at SS and FF | sign-off: met at SS, -6.3 ps at FF from `scan_in[0]` into `u_slice0` (2 endpoints), -14.9 ps at FF in scan shift (14); flat +8.9 ps at SS, -5.3 ps at FF | run 37 |
| Slew, capacitance | Liberty limits | slice: met at sign-off, register clock slew 43.0 ps at TT against 60 ps (run 35); top: capacitance met, 26 pins over the slew limit at SS, worst `wire24049/A` at 498 ps against 320 ps | runs 35 and 37 |
| Routing | no overflow, no DRC | slice: no overflow, 0 detailed-route violations (run 35); sign-off's routing, DRC (on 62 of 306 windows) and LVS (metal traced to the cells' pins, as ASAP7 has no LVS deck) pass; top: no overflow, 94 violations left after the ECO's route, no antenna net; sign-off's LVS finds 14 shorts (run 37) and its DRC 9 markers in five rules on 378 of 1,890 windows (run 38), all at the route's violations | runs 35, 37 and 38 |
| Quad throughput, one-line hits | at least 99 per 100 shader cycles | 99.95 | bench `workload` at 4c6970d |
| Sampler rate, a quad per sampler clock | one row per sampler cycle, also after slices drift apart | 100.01 rows per 100 sampler cycles over whole phases, 100.06 over the first 8 rows after a miss (floors 97.87 and 95, from the measurement error); 91.15 before the credit change | bench `drain` at 372f7f5 |
| Hit latency | at most 18 sampler cycles, every hit | 12 (one-line 2x2) to 18 (4x4 on four lines, also with four uncached descriptors) | latency script at 4c6970d and again at b2d9283 |
| Staging read to farthest bank write | at most 5 cycles | 4 (north slices, through their relays), 3 (south slices), from the edge at which the staging SRAMs take the read address to the edge at which the banks take the write | latency script at b2d9283 |
| Slice starting utilization | 50% | 49.8% (cells with taps, and macros, over the core) | run 35, `scripts/check_floorplan.py` |
| Channels between slices | at most 12 um | 11.88 um | run 35's placed top, `scripts/check_floorplan.py` |
| SLVT share of cells | at most 35% | 4.4% in the routed slice, 3.4% of the final top's own cells, 4.3% for the design (310,846 cells) | runs 35 and 37, `scripts/figures.py` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.81% (5.7 mV) at sign-off's 55.5 mW; top VDD 2.39% (16.8 mV) and VSS 2.17% (15.2 mV), both misses, over the slices, each slice drawing 55.5 mW; both estimates on typical-only SRAM views | runs 35 and 37 |
| Cells | 24,000 a slice, 16,000 at the top | 55,849 and 26,164 at synthesis (the top 23,664 before the collector change and the fill relays); 67,862 in the routed slice (run 35), 39,398 in the routed top (run 37) | runs 10, 25, 35 and 37 |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 100% and 99.7% | 4c6970d |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 19 (28 and 19 at eafca56), slice 30 and 18 | top 6fc5d0d, slice eafca56 |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS in run 35, all 27 applicable checks, port skew 21.2 ps against 44.4 ps; top: not signed off, judged in subsets in run 37, where 20 checks pass (equivalence, gate-level simulation, crossings, power, grid, corners, the SDC checks, levels among them) and slack, electrical, clocks (port skew 59.1 ps), ir, routing (94 violations), macros (the slice's LEF read without its M6 obstruction) are open and LVS fails (14 shorts); in run 38 its DRC fails on five rules, at the route's violations | runs 35, 37 and 38 |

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
with the flow files of 82e34b4. Run 38 built both levels again on another machine from the
committed files, and every figure that the stages print came out as in runs 35 and 37; the
databases themselves were not compared.

Open:
- The top is routed on the current floorplan by `make` through the ECO and GDS (run 37), but not
  signed off. Sign-off ran in subsets, not as one whole run, so no record row exists. Setup is
  -44.3 ps at SS (28 endpoints), worst from `u_slice2`, whose clock pin is 41.7 ps later than its
  target. The ECO's route, which must end on its seventh pass to stay within memory, leaves 94
  violations, most of them north of the descriptor SRAM, and LVS finds 14 shorts there. Sign-off's
  DRC fails on five rules (M4.S.2, M7.AUX.3, M7.S.1, V4.S.1-2-3 and V5.S.1-2-3), with 9
  markers on the 378 of the die's 1,890 windows that it checks, each at one of those violations
  (run 38). Two of them are
  north-slice fill relay wires on M7 over the south slices, on the tracks beside a supply strap:
  one touches VSS, one lies 8 nm from VDD. Port skew, slew, the top's IR share and flat timing are
  also missed, with figures in signoff/pending.
- A route-repair stage after the ECO (`make tmu_top-route_repair`) routes the nets in the ECO
  route's violations again. On the top it left 16 of the 94 after six passes, both M7 wires among
  them, and its seventh pass ran out of memory (run 38), so no level's chain holds it yet.
- The scan shift passes on both final netlists and the floorplan check on both placed levels
  (run 37). Flat timing fails at -154.4 ps into `u_slice2`, where it finds 682.7 ps of wire delay
  that the top's own timing at the slice pin does not show.
- Legalization after the top's last global-route repair still costs about 50 ps (run 36).
- The SPEF rules of the Makefile go by file dates, so a new checkout extracts every routed level
  again. The SPEF's date line is now blanked, so the stages stamped with a SPEF run again only
  when the parasitics change, but the first extraction with the blank line reruns each level's
  ECO once.
- Floorplan B is not started.

Weaknesses of the signed-off slice (run 35):
- The clock of the tag SRAM `u_tag.g_way[0]` arrives 65 ps after the registers' mean, because
  its buffer hangs on a branch net of the tree whose driver is about 120 um away.
- Legalization after the global-route stage's last repair moved a cell by 23.9 um, and the stage
  ended at -72.9 ps. The ECO repaired it, after its setup repair had stopped with RSZ-0074 and
  was repeated without buffering.
- Hold at FF is +3.2 ps, a thin margin for flat timing across the hierarchy. Flat timing with
  run 37's top misses hold at FF by 5.3 ps, from `scan_in[0]` into `u_slice0`.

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
| `make tmu_slice-cts`, `make tmu_top-synth`, ... | one stage of one level (synth, floorplan, pdn, place_global, place_repaired, placed, cts, route_global, route_detail, eco, route_repair, final, gds); stages rerun when their inputs' content changes |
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
