# Oropesa-TMU

Oropesa-TMU is the shadow depth-compare sampler of one GPU shader core. It takes quads of texel
coordinates on a valid/ready channel, clamps each pixel's footprint, looks its texels up in four
private 16 KB texel caches, adds a depth bias and compares each texel with the pixel's reference
depth in FP32, and returns one 16-bit bilinearly weighted result per pixel (or the four pass bits
for gather, or four weighted passes for 3x3 and 4x4 footprints). Misses go to L2 and their
lines come back in any order. It is built in ASAP7 at 1.125 GHz as four instances of one slice
partition, `tmu_slice`, and a shared top, `tmu_top`, with 36 SRAMs.

<img src="runs/tmu_slice_routed.png" width="300" alt="tmu_slice routed: four texel banks in a row near the south edge, tag SRAMs above them, logic around and north of them">

`tmu_slice` routed on floorplan A (run 8 in runs/, frozen RTL of 4c6970d), drawn by
`flow/picture.py` from the routed database: 165.2 x 169.6 um, the four 256x128 texel banks in a
row near the south edge with their lanes to the west of each, the four tag SRAMs above them. The
placed top, 440.9 x 401.8 um with its notch, is runs/tmu_top_placed.png (run 5).

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst). Timing is at SS (0.63 V,
100 C) with 5% OCV derates, the specification's uncertainty, scan flops and clock gates. The
routed slice is timed on the flow's own extraction, not sign-off's; the top's tree stage has not
finished yet. SRAM figures rest on typical-only Liberty, so they are
estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Sampler clock, `tmu_slice` | 888 ps | WNS -13.7 ps (TNS -81.2) routed and extracted, on the input buffer's clock-gate enables fed from `px_valid`; the RTL was changed after for it | run 8 |
| Sampler clock, `tmu_top` | 888 ps | WNS +9.0 ps at placement, ideal clocks; -48.5 ps after the tree with setup repair, tree stage not finished | runs 6 and 9 |
| Hold, slice | met at SS and FF | -16.0 ps SS, -13.7 ps FF routed and extracted, before the ECO | run 8 |
| Hold, top | met at SS and FF | -78.5 ps after hold repair in the tree stage, which then failed in detailed placement | run 9 |
| Slew, capacitance | Liberty limits | slice: 43 slew violations at global route | run 8 |
| Routing | no overflow, no DRC | slice: no overflow, 0 detailed-route violations, 0 antenna nets; top not routed | run 8 |
| Quad throughput, one-line hits | at least 99 per 100 shader cycles | 99.95 | bench `workload` at 4c6970d |
| Hit latency | at most 18 sampler cycles, every hit | 12 (one-line 2x2) to 18 (4x4 on four lines, also with four uncached descriptors) | latency script at 4c6970d |
| Staging read to farthest bank write | at most 5 cycles | 3 | latency script at 4c6970d |
| Slice starting utilization | 50% | 49.9% | run 6 |
| Channels between slices | at most 12 um | 11.88 um | run 6 |
| SLVT share of cells | at most 35% | 3.8% in the slice after global route (run 7), 1.7% at the placed top | `scripts/figures.py` |
| Static IR drop | 3% per rail (1% slice, 2% top) | not analysed yet | |
| Cells | 24,000 a slice, 16,000 at the top | 56,069 and 23,729 at synthesis | run 6 |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 100% and 99.7% | 4c6970d |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 and 19, slice 30 and 18 | eafca56 |
| Sign-off | SIGNOFF PASS at both levels | not run whole: no final database or GDS yet | |

## Status

RTL freeze: the RTL of 4c6970d is frozen. Since then an RTL change needs a reason from a report, a
review or a failing test, recorded in runs/. CI runs coverage on both levels. One change followed,
for run 8's timing report: the slice input buffer's clock-gate enables no longer take `px_valid`
(runs/008). Runs 6 to 9 were made on 4c6970d, before it.

Closed:
- Specification, plan with floorplan A's outline, the review tables (DR-1 to DR-17), both
  protocol models, the reference model and its cases.
- Full RTL of both levels, frozen at 4c6970d, with every case of the second review (DR-13 to
  DR-17) fixed or settled in the specification. The bench passes every run on both levels,
  coverage and mutant bars are met.
- Our own checks beside sign-off: scan shift through every chain (10 slice chains and 56 top
  chains pass on placed databases), the four-state run of the top (in CI), flat timing (script
  ready, waiting for routed databases) and the figures script.
- Flow stages after placement: clock tree, global route with repair, detailed route, ECO,
  fillers, GDS and views. The slice on the RTL before freeze routed with no violations (run 7).

Open:
- The frozen slice is routed with no violations (run 8), but its ECO, final database, GDS and
  whole sign-off run are not done, and it must be placed and routed again with the RTL change
  that followed run 8. The ECO stage failed twice with DRT-1231 on run 7's database.
- Routed slice, extracted: setup -13.7 ps on the input buffer's clock-gate enables (the cause
  is fixed in the RTL since), hold -16.0 ps at SS and -13.7 ps at FF for the ECO.
- The top's tree stage does not finish yet (run 9): hold repair stops at -78.5 ps and detailed
  placement fails in the band's fence. Its route, GDS and sign-off follow from there.
- No whole `signoff` run on either level, no static drop, no flat timing with parasitics, and
  floorplan B. The design is not signed off.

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
