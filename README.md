# Oropesa-TMU

Oropesa-TMU is the shadow depth-compare sampler of one GPU shader core. It takes quads of texel
coordinates on a valid/ready channel, clamps each pixel's footprint, looks its texels up in four
private 16 KB texel caches, adds a depth bias and compares each texel with the pixel's reference
depth in FP32, and returns one 16-bit bilinearly weighted result per pixel (or the four pass bits
for gather, or the average of four passes for 3x3 and 4x4 footprints). Misses go to L2 and their
lines come back in any order. It is built in ASAP7 at 1.125 GHz as four instances of one slice
partition, `tmu_slice`, and a shared top, `tmu_top`, with 36 SRAMs.

<img src="runs/tmu_slice_placed.png" width="300" alt="tmu_slice placed: four texel banks in a row near the south edge, tag SRAMs above them, logic around and north of them">

`tmu_slice` placed on floorplan A (run 4 in runs/, RTL of 7727d26): 165.2 x 169.6 um, the four
256x128 texel banks in a row near the south edge with their lanes to the west of each, the four
tag SRAMs above them. The placed top, 440.9 x 401.8 um with its notch, is
runs/tmu_top_placed.png (run 5).

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst). Timing is at SS (0.63 V,
100 C) with 5% OCV derates, the specification's uncertainty, scan flops and clock gates, on
placed databases with estimated wires and ideal clocks; no level has a clock tree or routing
yet, and SRAM figures rest on typical-only Liberty, so they are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Sampler clock, `tmu_slice` | 888 ps, WNS no worse than -44 ps at placement | WNS -3.3 ps, TNS -12.5 ps | run 4 |
| Sampler clock, `tmu_top` | as above | WNS -0.7 ps, TNS -1.2 ps | run 5 |
| Shader clock | 1000 ps | +10.7 ps | run 5 |
| Slew, capacitance | Liberty limits | 292 pins over the slew limit at the placed top, on nets held constant in the functional mode | run 5 |
| Hold at FF | met | not analysed yet | |
| Quad throughput, one-line hits | at least 99 per 100 shader cycles | 100 | bench `workload`, CI of c74575f |
| Hit latency | at most 18 sampler cycles | 12 (one-line 2x2) to 18 (4x4 on four lines), cached descriptors only (DR-9) | latency script, CI of c74575f |
| Staging read to farthest bank write | at most 5 cycles | 3 | latency script, CI of c74575f |
| Slice starting utilization | 50% | 49.9% (51.8% placed) | run 4 |
| Channels between slices | at most 12 um | 11.88 um | run 4 |
| SLVT share of cells | at most 35% | 0.6% in the slice, 1.7% at the top | runs 4 and 5 |
| Static IR drop | 3% per rail (1% slice, 2% top) | not analysed yet | |
| Cells | 24,000 a slice, 16,000 at the top | 54,134 and 25,467 at synthesis | runs 1 and 4 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 and 19, slice 29 and 18 | CI of c74575f |
| Sign-off | SIGNOFF PASS at both levels | not run: no routed database or GDS yet | |

## Status

On the RTL of 7727d26 and the flow of c74575f; CI passed on a clean clone of c74575f in about 20 minutes:

Closed:
- Specification (doc/interface.rst), plan with its floorplan and clocking (doc/plan.rst) and the
  review table (doc/design_review.rst, DR-1 to DR-12).
- Both protocol models pass (`make model`), and their broken variants find their errors.
- Bit-exact reference model with its cases; full RTL of both levels at full size with all 36
  SRAMs behind wrappers; the testbench passes every run on both levels, and the mutant bars are
  met at both levels.
- Constraints for both modes and levels; early sign-off checks pass at both levels.
- Both levels placed on floorplan A at full size, within 5% of 888 ps at SS: the slice at 50%
  starting utilization (WNS -3.3 ps), the top with its partitions in their fences (WNS -0.7 ps).

Open:
- 292 slew violations at the placed top on nets that the functional mode holds constant (the
  `scan_en` tree and a tie cell that holds the reset synchronizers' sets), run 5.
- DR-9: a hit whose descriptors are not cached exceeds 18 cycles.
- Mutants at the top sit exactly at the bar (26 of 30); four survivors change nothing at the
  ports and one needs a rarer carry pattern than the cases make (doc/verification.rst).
- Not yet done: clock trees, routing, GDS, hold at FF, static drop, flat timing across the levels,
  RTL freeze and coverage in CI, floorplan B, and any whole `signoff` run. The design is not
  signed off.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only
`SIGNOFF PASS` from it counts as signed off. Besides it: OpenROAD with OpenSTA, Yosys with its
built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with tkinter, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and, for `make model` only, Debian's `rumur`.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it. It runs, in two
lanes side by side:

- `signoff run --only lock,design,bench,mutants` on both levels;
- the flow of `tmu_slice` through global placement (`make ci-place`), which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
  supply, then the floorplan and scan check (`scripts/check_floorplan.py`);
- `signoff run --early` on the placed slice and on the top's synthesized netlist;
- the latency script (`scripts/latency.py`).

Other targets:

| Target | What it does |
|---|---|
| `make` | both levels from RTL to placed timing, with the slice's abstract and timing views |
| `make tmu_slice-placed`, `make tmu_top-synth`, ... | one stage of one level; stages rerun when their inputs' content changes |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make model` | the two protocol models with rumur (outside CI, about three minutes) |
| `make latency` | hit latency per footprint class, fill latency and pending-queue occupancy |
| `make bench` | testbench and mutants of both levels |

`build/` holds every result; it is not part of the repository.

## Documents

- `doc/plan.rst`: the specification's plan: data flow, cache, latency budget, clocks, resets,
  memories, floorplan, port budgets, power and sizes.
- `doc/interface.rst`: everything seen at the ports, enough to verify from.
- `doc/design_review.rst`: the review tables, DR-1 to DR-12.
- `doc/models.rst`: the protocol models, their results and what they leave out.
- `doc/cases.rst`: the testbench's case files.
- `doc/verification.rst`: what the bench, the unit test, the models and the mutants cover.
- `doc/integration.rst`: what the block expects from its surroundings.
- `runs/`: the table of runs and a record of each run that decided something.
