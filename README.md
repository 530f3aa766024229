# Oropesa-TMU

Oropesa-TMU is the shadow depth-compare sampler of one GPU shader core. It takes quads of texel
coordinates on a valid/ready channel, clamps each pixel's footprint, looks its texels up in four
private 16 KB texel caches, adds a depth bias and compares each texel with the pixel's reference
depth in FP32, and returns one 16-bit bilinearly weighted result per pixel (or the four pass bits
for gather, or four weighted passes for 3x3 and 4x4 footprints). Misses go to L2 and their
lines come back in any order. It is built in ASAP7 at 1.125 GHz as four instances of one slice
partition, `tmu_slice`, and a shared top, `tmu_top`, with 36 SRAMs.

<img src="runs/tmu_slice_routed.png" width="300" alt="tmu_slice routed with fillers: four texel banks in a row near the south edge, tag SRAMs above them, logic around and north of them">

`tmu_slice` routed on floorplan A (run 10 in runs/, RTL of e21d3f4), drawn by `flow/picture.py`
from its final DEF: 165.2 x 169.6 um, the four 256x128 texel banks in a row near the south edge
with their lanes to the west of each, the four tag SRAMs above them. The placed top, 440.9 x
401.8 um with its notch, is runs/tmu_top_placed.png (run 5).

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst). Timing is at SS (0.63 V,
100 C) with 5% OCV derates, the specification's uncertainty, scan flops and clock gates. The
routed slice is timed on the flow's own extraction, not sign-off's; the top's tree stage has not
finished yet. SRAM figures rest on typical-only Liberty, so they are
estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Sampler clock, `tmu_slice` | 888 ps | sign-off: WNS -5.7 ps at SS (17 endpoints, -49 ps in all), `px_ref[16]` into the address stage on its 500 ps port budget; the flow's own extraction gives -5.5 ps on bank 2's texel select | run 10 |
| Sampler clock, `tmu_top` | 888 ps | WNS -74.2 ps at placement on early slice views; after the tree and repair -244 ps with the stock tree and -187.2 ps with the slices on their own chains; clock-gate enables bind | run 11 |
| Hold, slice | met at SS and FF | met: sign-off's worst +5.4 ps; the flow's extraction +6.7 ps SS, +3.9 ps FF | run 10 |
| Hold, top | met at SS and FF | stock tree: -193.1 ps before repair, and its 8,727 hold buffers found no room in the band; with the slices on their own chains: -110.5 ps before repair, -35.8 ps SS and -51.4 ps FF after 12,659 hold buffers, on early slice views | run 11 |
| Slew, capacitance | Liberty limits | slice: 4 pins at 0.3213 ns against 0.32 ns at FF, capacitance met | run 10 |
| Routing | no overflow, no DRC | slice: no overflow, 0 detailed-route violations; sign-off's routing, DRC (on 58 of 289 windows) and LVS (metal traced to the cells' pins, as ASAP7 has no LVS deck) pass; top not routed | run 10 |
| Quad throughput, one-line hits | at least 99 per 100 shader cycles | 99.95 | bench `workload` at 4c6970d |
| Hit latency | at most 18 sampler cycles, every hit | 12 (one-line 2x2) to 18 (4x4 on four lines, also with four uncached descriptors) | latency script at 4c6970d |
| Staging read to farthest bank write | at most 5 cycles | 3 | latency script at 4c6970d |
| Slice starting utilization | 50% | 50.6%, a miss (55.8% after routing) | run 10, `scripts/figures.py` |
| Channels between slices | at most 12 um | 11.88 um | run 11, `scripts/figures.py` |
| SLVT share of cells | at most 35% | 2.8% in the routed slice, 1.6% at the placed top, 2.7% for the design | runs 10 and 11, `scripts/figures.py` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.81% (5.7 mV) at sign-off's 55.6 mW, an estimate on typical-only SRAM views; top not analysed | run 10 |
| Cells | 24,000 a slice, 16,000 at the top | 55,849 and 23,729 at synthesis; 70,697 in the routed slice | runs 10 and 11 |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 100% and 99.7% | 4c6970d |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 and 19, slice 30 and 18 | eafca56 |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF OPEN, 25 checks pass, slack and electrical fail and are listed in signoff/pending; top not run, as it has no routed database | run 10 |

## Status

RTL freeze: the RTL of 4c6970d is frozen. Since then an RTL change needs a reason from a report, a
review or a failing test, recorded in runs/. CI runs coverage on both levels. One change followed,
for run 8's timing report: the slice input buffer's clock-gate enables no longer take `px_valid`
(runs/008). Run 10's slice and run 11's top were made on it (e21d3f4). A second change followed,
for run 11's report: the top's request FIFO entries no longer take `shd_req_valid` into their
clock-gate enables (runs/011). The top has not been placed with it yet.

Closed:
- Specification, plan with floorplan A's outline, the review tables (DR-1 to DR-17), both
  protocol models, the reference model and its cases.
- Full RTL of both levels, frozen, with every case of the second review (DR-13 to DR-17) fixed or
  settled in the specification. The bench passes every run on both levels, and the coverage and
  mutant bars are met.
- The slice from synthesis to GDS (run 10): routed with no violations, ECO, fillers, GDS, LEF and
  Liberty views, and a whole `signoff run`, in which 25 checks pass, among them equivalence,
  gate-level simulation, crossings, routing, DRC, LVS, power and static drop.
- Our own checks: scan shift through all 10 chains of the final slice netlist passes; the
  four-state run of the top (in CI); the figures script, which reports the slice's starting
  utilization as a miss.

Open:
- The slice misses setup by 5.7 ps at SS and the slew limit by 1.3 ps on 4 pins at FF after the
  ECO's reroute (signoff/pending). The ECO repaired on the parasitics from before its own
  reroute with no margin; a round on the final parasitics with a margin is the next step.
- The slice starts at 50.6% against 50% (signoff/pending).
- The top is not routed (run 11). With the slices on clock chains of their own, its tree stage
  finishes at setup -187.2 ps and hold -51.4 ps on early slice views, but global route was still
  in its overflow iterations when this pass ended. The front's logic packs the band's west end
  while the band's east half stays empty, and the clock-gate enables of the descriptor cache and
  the request FIFO missed by up to several hundred picoseconds after the tree. The request FIFO's
  enables are changed in the RTL since; the descriptor cache's (about 1,000 ps of logic from
  `lookup_index`) are not. So the top has no GDS or sign-off run yet.
- Flat timing with parasitics, the top's scan shift and floorplan B. The design is not signed
  off.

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
