# Oropesa-TMU

Oropesa-TMU is the shadow depth-compare sampler of one GPU shader core. It takes quads of texel
coordinates on a valid/ready channel, clamps each pixel's footprint, looks its texels up in four
private 16 KB texel caches, adds a depth bias and compares each texel with the pixel's reference
depth in FP32, and returns one 16-bit bilinearly weighted result per pixel (or the four pass bits
for gather, or four weighted passes for 3x3 and 4x4 footprints). Misses go to L2 and their
lines come back in any order. It is built in ASAP7 at 1.125 GHz as four instances of one slice
partition, `tmu_slice`, and a shared top, `tmu_top`, with 36 SRAMs.

<img src="runs/tmu_slice_routed.png" width="300" alt="tmu_slice routed with fillers: four texel banks in a row near the south edge, tag SRAMs above them, logic around and north of them">

`tmu_slice` routed on floorplan A (run 12 in runs/, RTL of e21d3f4), drawn by `flow/picture.py`
from its final DEF: 165.2 x 169.6 um, the four 256x128 texel banks in a row near the south edge
with their lanes to the west of each, the four tag SRAMs above them. The top after its detailed
route, 440.9 x 408.2 um with its notch, is runs/tmu_top_routed_24.png (run 24, cell outlines
only): the front logic in the band's west half, the west column, the staging SRAMs in the back
column and the slices' interface registers along the band's top row. Run 19's route
(runs/tmu_top_routed_19.png) went through the final stage, GDS and a whole sign-off run in run 20.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst). Timing is at SS (0.63 V,
100 C) with 5% OCV derates, the specification's uncertainty, scan flops and clock gates. The
top's figures come from run 20: run 19's detailed route taken through the final stage, GDS and
a whole sign-off run without its ECO.
SRAM figures rest on typical-only Liberty, so they are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Sampler clock, `tmu_slice` | 888 ps | sign-off WNS +1.2 ps at SS; run 30 missed by 2.7 ps before the ECO's margin was widened | runs 30 and 31 |
| Sampler clock, `tmu_top` | 888 ps | sign-off WNS -363.2 ps at SS (1,513 endpoints), worst inside the front's collector; flat with the slices' netlists -396.7 ps, on the fill bus into `u_slice2` | run 20 |
| Hold, slice | met at SS and FF | met at sign-off: +18.9 ps at SS, +7.1 ps at FF | run 31 |
| Hold, top | met at SS and FF | sign-off -111.7 ps SS, -151.3 ps FF (506 endpoints), worst from `u_slice0` into the collector; flat -117.1 ps SS, -154.5 ps FF | run 20 |
| Slew, capacitance | Liberty limits | slice: met at sign-off (run 31); top: capacitance met, 990 pins over the slew limit at SS, worst at register-tree leaves in the back column | runs 12 and 20 |
| Routing | no overflow, no DRC | slice: no overflow, 0 detailed-route violations (run 31); sign-off's routing, DRC (on 58 of 289 windows) and LVS (metal traced to the cells' pins, as ASAP7 has no LVS deck) pass; top: no overflow, 2 detailed-route violations (M6 shorts with `u_slice1`'s obstruction at its east edge), no antenna net; sign-off's LVS and DRC (on 369 of 1,845 windows) pass | runs 12, 19 and 20 |
| Quad throughput, one-line hits | at least 99 per 100 shader cycles | 99.95 | bench `workload` at 4c6970d |
| Sampler rate, a quad per sampler clock | one row per sampler cycle, also after slices drift apart | 100.01 rows per 100 sampler cycles over whole phases, 100.06 over the first 8 rows after a miss (floors 97.87 and 95, from the measurement error); 91.15 before the credit change | bench `drain` at 372f7f5 |
| Hit latency | at most 18 sampler cycles, every hit | 12 (one-line 2x2) to 18 (4x4 on four lines, also with four uncached descriptors) | latency script at 4c6970d and again at b2d9283 |
| Staging read to farthest bank write | at most 5 cycles | 4 (north slices, through their relays), 3 (south slices), from the edge at which the staging SRAMs take the read address to the edge at which the banks take the write | latency script at b2d9283 |
| Slice starting utilization | 50% | 50.6%, a miss (55.8% after routing) | runs 10 and 12, `scripts/figures.py` |
| Channels between slices | at most 12 um | 11.88 um | run 12, `scripts/figures.py` |
| SLVT share of cells | at most 35% | 2.9% in the routed slice, 3.1% of the final top's own cells, 2.9% for the design (321,487 cells) | runs 12 and 20, `scripts/figures.py` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.81% (5.7 mV) at sign-off's 55.4 mW; top VDD 2.32% (16.3 mV), a miss, and VSS 1.81% at 40.1 mW; both estimates on typical-only SRAM views | runs 31 and 20 |
| Cells | 24,000 a slice, 16,000 at the top | 55,849 and 26,164 at synthesis (the top 23,664 before the collector change and the fill relays); 66,826 in the routed slice (run 31), 38,695 in run 19's routed top | runs 10, 19, 25 and 31 |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 100% and 99.7% | 4c6970d |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 19 (28 and 19 at eafca56), slice 30 and 18 | top 6fc5d0d, slice eafca56 |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS in run 31, all 27 applicable checks (run 30's rebuild had failed slack and port skew); top: SIGNOFF FAIL, 21 checks pass (LVS, DRC on 369 of 1,845 windows, equivalence, gate-level simulation among them), failing slack, electrical, clocks (port skew), ir, routing (2 shorts), crossings (mended since), macros (the slice's LEF read without its M6 obstruction), levels (no slice run in that build folder) and record | runs 20 and 31 |

## Status

RTL freeze: the RTL of 4c6970d is frozen. Since then an RTL change needs a reason from a report, a
review or a failing test, recorded in runs/. CI runs coverage on both levels. Three changes
followed, each for a timing report, all in clock-gate enables: the slice input buffer's no
longer take `px_valid` (run 8), the top's request FIFO entries no longer take `shd_req_valid`
(run 11), and the descriptor cache registers a fill's victim in the read cycle (run 11). The
slice of runs 10 and 12 holds the first (e21d3f4); the top of run 13 holds all three (18fb92f).
Two more changes are in the top's collector (run 23): its row write is an AND of four registered
flags, for run 20's -363.2 ps there, and its result credits leave at the edge that writes the
row, for the `drain` bench case, which measured rows at 8 per 9 sampler cycles. The north slices
take the fill bus and landed notices through a relay register each (run 25), for run 24's
-222.6 ps on the 180 um climb over the south slice; their fills take 4 cycles against 5. No routed
top holds these changes yet.

Closed:
- Specification, plan with floorplan A's outline, the review tables (DR-1 to DR-17), both
  protocol models, the reference model and its cases.
- Full RTL of both levels, frozen, with every case of the second review (DR-13 to DR-17) fixed or
  settled in the specification. The bench passes every run on both levels, and the coverage and
  mutant bars are met.
- The slice from synthesis to GDS and `SIGNOFF PASS` (runs 10 and 12, and again in run 31 after
  run 30's rebuild had missed): routed with no
  violations, an ECO with setup and slew margins, threshold swaps on the rerouted wires,
  fillers, GDS, LEF and Liberty views, and a whole `signoff run` in which all 27 applicable
  checks pass, among them equivalence, gate-level simulation, crossings, slack, electrical,
  routing, DRC, LVS, power and static drop.
- Our own checks: scan shift through all 10 chains of the final slice netlist and through all
  56 chains of the top's final netlist with the final slices (run 20); the four-state run of
  the top (in CI); the figures script, which reports the slice's starting utilization as a
  miss; flat timing of both final netlists with their SPEF, which runs and reports the misses
  listed in signoff/pending (run 20).

Open:
- The slice starts at 50.6% against 50% (signoff/pending), from the scan flops and the input
  buffer change after the core was sized. Fixing it means a new slice floorplan.
- The top is detailed-routed (run 19) and went through the final stage, GDS and a whole
  `signoff run` (run 20), on a database that skipped the ECO, so `make` does not build it. It
  fails slack (setup -363.2 ps at SS, hold -151.3 ps at FF), electrical (990 slew violations),
  clocks (the L2 port registers 182.3 ps from the mean against 44.4 ps), static drop (VDD 2.32%
  against the top's 2%), routing (the 2 M6 shorts at `u_slice1`'s east edge), macros (the
  slice's LEF read without its M6 obstruction, which the top places as its own blockage) and
  record; the crossing misses of that run are mended, and its levels miss comes from a build
  folder that held no slice run. Bench, coverage, mutants, equivalence, gate-level simulation,
  LVS, DRC, power and the grid pass. Flat timing and the scan shift ran on
  its final netlist: flat setup -396.7 ps and hold -154.5 ps; all 56 chains shift. Every miss
  is in signoff/pending.
- The ECO of run 19's placement, with every wire routed again, converged worse than the first
  route (18,813 violations after three iterations against 8,708) and was killed for memory in
  its fourth (run 21).
- The next placement and tree are committed (run 22): density 0.35, 12x band buffers for the north
  slices, and a tree estimated with the platform's clock RC whose late leaves get chains of their
  own. Detailed-routed and extracted without an ECO (run 24), that tree clocks 5,181 of 5,363
  sampler registers within 550 to 650 ps and misses hold by only 6.2 ps at FF, against run 20's
  151.3 ps. Setup misses by 222.6 ps (626 endpoints), worst on the fill bus into `u_slice2`,
  whose last 180 um run over `u_slice0` where no buffer can stand; 816 pins are over the slew
  limit, and one M6 short came back at `u_slice1`'s east edge.
- The global-route stage now repairs a second time on its whole route (run 23): on the same tree
  it ends at -79.6 ps (97 endpoints) instead of -225.2 ps. The top's power grid now gives the rail
  above the descriptor SRAM its vias (run 20's 2.32% drop sat on that rail). A make run of the
  top with these changes, the new collector and the fill relays (run 25, b2d9283) put in 7,920
  hold buffers at its tree stage, and its first global route did not converge.
- Runs 26 to 28 took that netlist to the end of the global-route stage. The L2 input registers
  are now clocked ahead of the mean that the L2 budgets count from (-13 to +27 ps against 0 to
  +47 ps on placement parasitics), which took 3,175 hold buffers out. The registers under
  `u_slice2`'s west pins now stand east of the descriptor SRAM, where run 25's route overflowed:
  the first global route then converged after 17 extra iterations. Run 28's global-route stage
  ends at -90.9 ps setup (112 endpoints), hold met at both corners, 39 slew misses and no
  overflow, with M6 closed over each slice's whole width for the old short at `u_slice1`'s edge.
  Its detailed route left 12 violations, all at `u_slice1`'s east edge again (via stacks that
  overlap the slice's obstructions below an M7 track just inside its edge), and the routed
  database was neither extracted nor taken through the ECO or a sign-off run.
- Run 29's ECO on run 28's routed top changed 757 cells, most for slew on the north slices'
  buses over the south slices, and its route was killed for memory with 97 violations left.
- Run 30 rebuilt both levels from the committed files on a new machine. The top, with M7
  estimated at 0.28 fF/um and closed along each slice edge, ended its global-route stage at
  -68.1 ps (146 endpoints) with no overflow. Its first detailed route was killed for memory in the
  first stubborn-tile pass with 51 violations left, so the top's route now ends after the
  guide-tile passes and leaves the rest to the ECO.
- Run 31 rebuilt both levels again. The slice, with its scan chains ending on flops at the
  registers' mean clock arrival and a 20 ps ECO margin, passes its whole sign-off run. The top
  on the new slice views ends its tree stage at -99.2 ps (66 endpoints). Its first global route
  cleared its overflow only after 47 extra iterations (run 28's needed 17) and read -1,671.7 ps
  before repair, for causes not yet traced; the stage's repair reached -369.8 ps (46 endpoints,
  worst into `u_front.slot_data`) before the run was stopped in the global route that follows
  it. The top's route, ECO, GDS and sign-off run are still to do, and its rows in
  signoff/pending still describe runs 20 to 28.
- Runs 32 and 33 traced run 31's top. Its tree stage now ends at -23.3 to -47.7 ps with hold
  met, after three changes: the slices' chain ports stand below their slices, `u_slice2`'s miss
  and fill requests take the channel between the slice rows instead of a 550 um way through the
  band, and a late clock leaf far from its sinks moves to them before it is retapped. Run 32's
  first global route cleared its overflow only after 61 extra iterations and read -3,150.8 ps
  before repair, because it detoured the request FIFO's data from the west column to
  `u_front.slot_data` by up to 350 um round the slices. The band's west end,
  where the two SRAMs leave only M6 and a 7 um row, also holds about 1,850 of the front's cells
  west of the descriptor SRAM, whose nets cross the same span. Timing-driven global routing,
  CUGR and a smaller layer adjustment did not help, and four ways of keeping the front's cells
  out of that corner crashed or stopped the detailed placer. Run 33, with the chain ports of the
  west slices right below their pins, routed after 15 extra iterations at -186.1 ps, hold -42.4
  ps at FF, before repair. One route of each does not show that the port change, and not chance,
  made the difference (runs/032-top-route-detours.rst).
- Run 33's global-route stage, started again, ran to its end in 3 h 35 min at -117.1 ps (151
  endpoints), hold -3.6 ps at FF on one endpoint, and no overflow. Its setup repair is slow
  because every move reroutes its nets in the congested grid, and the whole route that ends the
  stage took back 67 ps of the second round's gain. The worst paths are the fill bus into
  `u_slice0` and the descriptor cache's clock-gate enables, within a few picoseconds or met on
  placement parasitics, to which the route's detours in the band add 150 to 190 ps. A
  resistance-aware global route of the same tree-stage database read -129.0 ps against
  -186.1 ps before repair, and is not yet in the flow
  (runs/033-top-global-route-stage.rst). Its detailed route, started at that slack, ended with
  no violation and no antenna net, the first routed top without shorts at `u_slice1`'s edge.
  The top's ECO, GDS and sign-off run are still to do.
- Floorplan B is not started. The design is not signed off.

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
