Verification
============

The design is verified against the interface specification at four levels: a bit-exact reference model that
generates the testbench's expected results, a self-checking testbench of the top level that also
tests each slice where it stands, a unit testbench of the slice's back half, and two protocol
models of the miss and fill rules. Sign-off's own checks (bench, coverage, mutants, gate-level
simulation) run on top of these; the project adds no checker of its own for them.

Reference model
---------------

``model/`` computes every response from the request packets and a memory image, with no cache
state, since results never depend on it. ``model/gen_cases.py`` writes the testbench's cases
into ``tests/cases/`` (format in Testbench cases). ``python3 -m unittest model.test_model`` holds
the model to numpy's binary32 addition around the flush rules, to exact fractions for the unorm
conversion, to the worked examples of the interface specification and to hand-worked footprints; each of
eight deliberately broken copies of the model failed it.

The 3x3 and 4x4 weights are checked in three independent ways. At every fraction, with a random
pattern of failing texels, the result must equal the per-axis filters of the interface
specification, ``(1 - g, 1, g) / 2`` and ``(1 - f, 2 - f, 1 + f, f) / 4``, computed in exact
fractions over the texels themselves rather than over passes. The worked examples at
``u = v = 10.5`` and ``u = 10.75`` are checked with failing texels on one column, one row and
both, and a footprint whose texels all pass must give ``0xFFFF`` at every fraction. Every mode
except gather must give the same result when ``u`` or ``v`` is mirrored about a texel centre
together with the texture.

Testbench
---------

``tb/tmu_tb.sv`` drives the shader channel from a case's requests, checks every response in
order, and answers the L2 ports from the case's memory image with a set or random latency, out of
order and with back-pressure. The L2 model flags a request for a line outside the image, an ID
outstanding twice and a slice asking again for the line it asked for last in a set with no other
miss of that set in between. Every run checks the valid/ready rules on every port and has a
watchdog. In every run, ``shd_req_ready`` and ``shd_rsp_valid`` may change only in the time step
of a rising ``clk_shd`` edge, and ``l2_req_valid`` and ``l2_fill_ready`` only in that of a rising
``clk_smp`` edge, since the RTL has no delays. Around every reset the bench holds each port to the
edges of the Resets section of the interface specification: when it must be low, when it must
rise again, and that a short ``rst_smp_n`` pulse still closes the ports for the whole sequence.
The L2 model forgets its requests when ``rst_smp_n`` falls and takes nothing until the block's L2
ports have dropped.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``workload``
     - 2,048 measured quads of one-line 2x2 and gather hits with mixed descriptor indices;
       prints ``FIGURE quad_throughput_pct`` and fails below 99. It gives the activity for power.
   * - ``drain``
     - One pixel position misses at the start of each phase, in turn in every slice, so the
       other three slices run ahead by their 8 result credits and their results wait in the
       collector. Once the line is in, the rows of the phase must be written one per sampler
       cycle, both the first 8 and the whole phase of 32. ``clk_shd`` runs at 600 ps in this
       run, so that the response port reads rows faster than they are written. The run prints
       each position's rates with ``FIGURE drain_throughput_pct`` (first 8 rows) and
       ``FIGURE drain_phase_throughput_pct`` (whole phases). It fails when a position is below
       95 rows per 100 sampler cycles over the first rows or below 97.87 over whole phases.
   * - ``misses``
     - Random L2 latency of 10 to 60 cycles, out-of-order fills, large pitches and strides.
   * - ``formats`` then ``clamp``
     - Every format and compare function with NaN, infinities, denormals, signed zeros, ties,
       overflow, cancellation and sums at the flush threshold. Then, after an invalidate, texture
       edges and one-texel-wide and one-texel-high textures. The two cases share one run because
       their settings are the same (``+then=clamp``).
   * - ``footprints``
     - Gather, 3x3 and 4x4 footprints on one, two and four lines.
   * - ``descriptors``
     - Descriptor writes and invalidates between quads, a write used at once, memory changes
       behind an invalidate, reserved packets.
   * - ``backpressure``
     - Random ``shd_rsp_ready`` and ``l2_req_ready``, and stretches with ``l2_req_ready`` low.
   * - ``reset_smp``, ``reset_shd``
     - Each reset alone in mid-traffic: ports low from the specified edge, an access in the
       first cycle after release, no response for a lost quad, rewritten descriptors, and a
       burst that needs all 16 staging entries of every slice. ``rst_smp_n`` is asserted six
       times: the first two fall 200 ps before a ``clk_shd`` edge, and the first and third are
       300 ps pulses, shorter than a sampler cycle. The first is the one that shows a line or a
       quad kept across the reset. ``rst_shd_n`` is asserted 20 times. Fourteen of them fall
       25 ps before a ``clk_smp`` edge, 0 to 13 sampler edges after a write of descriptor 37 is
       accepted, while ``l2_req_ready`` is held low and misses wait in the slices and the
       arbiter. Descriptor 0 is written once before the first reset and used after all of them.
   * - ``same_set``
     - Same-set lookups one, two and three cycles after a miss (design review DR-3),
       footprints whose victim must skip a way that the same footprint holds, and lookups of
       the line that missed just before, compared against the pending tag write.
   * - ``mixed``
     - Random packets of every kind.
   * - ``scan_mode``
     - Both resets pulsed under ``scan_mode``, which holds the synchronizers released.

The drain run's floors allow for the measurement and nothing else. The shader side sees a row
at the first ``clk_shd`` edge after the write pointer has crossed, so a span between two rows can
read up to one shader period (600 ps) longer than it was written. A phase of 32 rows written one
per sampler cycle spans 31 cycles and reads no lower than 100 x 31 / (31 + 0.600 / 0.888) =
97.87 rows per 100 sampler cycles, and a sum of such phases no lower either. The first 8 rows
span only 7 cycles, so their floor of 95 relies on the errors of the 12 phases at each position
averaging out. With the credits returned at the row write, the whole phases read 99.74 to 100.28
at the four positions (100.01 in all) and the first rows 99.46 to 101.07. A probe on the row
write in a scratch build saw every phase written in exactly 31 cycles.

Both levels pass every run (``signoff run --only design,bench``), in about 9 s of simulation.
The slice's configuration takes the same bench and the same twelve runs, with the slice tested as
``dut.u_slice0`` to ``dut.u_slice3``.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. On the RTL of commit
4c6970d the top catches 28 of 30 (the bar is 26; one drawn mutant was proved equivalent and
replaced) and 19 of 20 (bar 14). With the collector of run 23 and the ``drain`` run it catches 29
of 30 and 19 of 20. The slice's configuration draws its own mutants within
``dut.u_slice0``. On the RTL of commit def933b, with the leading-zero part of the formats case, it
catches 30 of 30 (one drawn mutant was set aside by rule and replaced) and 18 of 20 (one drawn
mutant was proved equivalent).

The one survivor that the ports could show was in the forward compare of the tag check. A lookup
of the line that missed in the lookup just before it finds no tag in the tag SRAMs yet, and its
carry-save tag is compared with the tag write register instead. The carry above each tag bit in
that compare reads the bit's sum, carry and tag value, and the mutant fixed the sum at bit 18 in
slice 2. Such lookups were rare in the cases (fewer than 20 per slice, nearly all in the same-set
case), and that combination never came up. The same-set case now ends with 34 groups of three
quads, each after a drain. The first quad reads four resident lines in every slice, so that the
next two wait in the slices' input buffers. The second misses on one new line, and the third
looks that line up first. Across the groups every slice sees all eight combinations at each of
the 27 tag bits that feed a carry. Where the carry-save pair comes from a final half adder, a
carry bit of one never meets an incoming carry, so in half of the groups the third quad is a 4x4
footprint one row lower, whose row borrow adds a full adder. A compare that misses the pending
tag makes the slice ask L2 for the line again, which the L2 model reports. A scratch build with
probes on the four tag stages counted 34 such lookups and all 216 combinations in every slice,
and the mutant failed the ``same_set`` run with four of those reports. The run grew from 4 to
6 us of simulated time.

In the slice, one survivor sat in the leading-zero count of lane 0's unorm conversion. It fixed the
count's low bit at one when the leading one of the top-aligned texel is bit 9, which happens for
D16 codes 2 and 3 and for D24 codes 0x200 to 0x3FF. Those codes then converted to between a third
and a half of their value. The palettes and clustered codes of the formats case never put such a
code in lane 0 of slice 0 with a reference between the two values. The formats case now ends with a
D16 and a D24 texture for each position of a code's leading one, 40 in all, whose lower bits are
random. Four gather quads on each texture compare every slice's four lanes with EQUAL against the
exact converted texel, so a wrong count in any lane changes a pass bit. The mutant failed the
``formats`` run with eight wrong responses, and the run grew from 5 to 6 us.

The new collector's first survivor held bit 16 of the entry behind slice 2's head at one. The
flag that says whether slice 2's next head belongs to the next row then reads false on every
other row whenever slice 2 holds two results or more, and that row is written a cycle late. No
case measured the rate at which rows are written while slices have drifted apart, and the
shader side at 1.0 GHz reads fewer rows than the sampler can write. The ``drain`` run measures
that rate at the response port with the shader side clocked faster, and the mutant failed it at
67.47 rows per 100 sampler cycles.

The other survivors change nothing at the ports:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Survivor
     - Why no port shows it
   * - miss-queue entry 8's clock-gate enable with ``push`` stuck at 1
     - Entry 8 is then loaded in every cycle in which the write pointer names it. A slice's queue
       grows past one request only in a cycle with no credit left, and both requests whose
       credits are out still hold their staging entries, since a fill lands later than the
       credit of its request comes back. With 16 staging entries at most 14 requests wait, so
       the place at the write pointer is always empty, and entry 8 is loaded by its own push
       before it is read.
   * - staging read with ``|request_pending`` stuck at 1
     - With no fill request pending, the staging SRAMs are read at the row of the last request
       served and the line goes out again to that slice, which costs power only. A slice takes
       a line from the fill bus only for the entry of its outstanding request, and it makes that
       request at least three cycles after the entry's fill is written into staging. The row
       does not change until the slice releases the entry. A repeat read before the fill write
       reaches the slice two cycles before its request is outstanding and is dropped, and one
       read after it carries the same line as the answer.
   * - slice input ``head_valid`` without its reset (``!rst_n`` stuck at 0 in
       ``!rst_n || flush``)
     - The slice's reset comes from the reset sequence, which holds it for at least two cycles.
       The first edge empties the input buffer and the address stage, and resets the dispatch
       register's ``px_valid``. At the second edge the empty address stage takes the head, and
       with nothing behind it ``head_valid`` falls as it does in the design. The stale pixel that
       the address stage's data register loads at that edge is never read, because the stage's
       valid bit is still in reset. Only a one-cycle reset at the slice's own port could keep a
       stale pixel, and the top never gives one.
   * - tag check's sample register enable with ``lookup_last`` stuck at 1
     - The register then also loads at a footprint's earlier lookups. It is read only through
       the pixel that goes to the pending queue or the issue stage, which counts when the
       footprint's last line is in the compare stage. By then both versions have loaded it at
       that line's lookup. While the issue head is empty, the head and its bank rows load that
       pixel in every cycle, but the head stays invalid and is loaded again before its first
       pass. The extra loads cost power only.

Coverage
--------

Sign-off's coverage check reached 100% of lines (947 of 947) and 99.7% of branches (371 of 372)
at the top on the RTL of commit 7eeff03; the RTL has changed since and coverage is not yet in
CI. The one branch missed needs a fill for an entry that is not waiting, which only a faulty
fabric sends.

Back-half unit test
-------------------

``tests/unit/back_tb.sv`` drives ``tmu_back`` cycle by cycle from vectors that
``tests/unit/gen_back_vectors.py`` builds with an independent reference (numpy binary32 with
the flush rules, exact fractions for the conversion), and converts every D16 code itself. Each
pass carries its own four position weights of 19 bits, since the two halves of a 4x4 footprint
weigh their positions differently, and a 4x4 result is the four-pass sum divided by 16. It
checks every result and every lane's converted and biased values, and failed on each of the
deliberately wrong vectors and planted RTL errors that were tried. ``make unit`` runs it, and
CI runs it too.

Latency
-------

``scripts/latency.py`` builds its own harness around the RTL, probes the request FIFO's head
register, the reorder buffer's write, the staging SRAMs and the banks, and fails when a target is
missed or a probe is not found (seen with a target of 11 and with a renamed probe). One more class
puts twelve descriptors in rotation on one texture, with every line resident, and measures a 4x4
quad on four lines whose four pixels name four descriptors that the 8-entry descriptor cache
lacks. It is held to the same 18 cycles as every other hit.

.. list-table::
   :header-rows: 1

   * - Footprint
     - One line
     - Four lines
   * - 2x2 and gather
     - 12
     - 15
   * - 3x3 and 4x4
     - 15
     - 18
   * - 4x4, four descriptors not cached
     -
     - 18

A staged line reaches the banks 3 edges after the staging SRAM captures its read address, in
every slice (limit 5). Figures from commit 7727d26, except the last row, which was measured with
the descriptor lookup made at the head of the request FIFO. With the lookup after the FIFO, as in
commit fc5b499, that quad took 22 cycles.

Failure of the new checks
-------------------------

Each check added for the filter weights, the resets and the descriptor lookup was seen to fail
once on a bad input. Broken RTL was built only in a scratch folder.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Bad input and what it reported
   * - Filter weights in ``model.test_model``
     - Three broken copies of the model: 3x3 moved by half a texel, 4x4 with bilinear weights,
       4x4 divided by 4. Each failed the per-axis and worked-example tests; the first also failed
       the mirror test.
   * - Back-half vectors
     - Vectors with 4x4 divided by 4: 86 errors. The old ``tmu_back``, with one 17-bit weight set
       for every pass: 289 errors.
   * - Workload descriptor rotation
     - A workload whose quads name one descriptor each failed the case-content test.
   * - Outputs change only at their clock's edge
     - The RTL of commit fc5b499, whose ready and valid outputs are gated by the reset
       synchronizer's asynchronous output: every reset in ``reset_smp`` and ``reset_shd`` gave a
       change 0.1 to 0.96 ns after an edge.
   * - Port timing and short pulses
     - The same RTL: after a 300 ps ``rst_smp_n`` pulse ``l2_fill_ready`` was high again at the
       fifth ``clk_smp`` edge and ``shd_req_ready`` 7.2 ns after the fall, and quads accepted
       after the short internal reset returned responses that the shader core had taken as lost.
   * - Descriptor 0 after a shader reset
     - A copy of the descriptor cache whose SRAM address is cleared while the front is in reset,
       the write kept: the reset that met the write of descriptor 37 put it into descriptor 0,
       and the later quads on descriptor 0 returned wrong results.
   * - Staging entries after a shader reset
     - A copy whose miss arbiter is also reset by the shader reset, so queued requests are lost
       while their staging entries wait for fills: the run stopped with no progress, which the
       bench reports as a failure.
   * - Misses waiting at the aimed resets
     - Resets aimed fewer than three sampler edges after the write, in a first version of the
       run, found no request at the L2 port and failed as untested.
   * - Latency with four descriptors not cached
     - The RTL of commit fc5b499: 22 cycles against 18.
   * - Whole phases in the ``drain`` run
     - The collector of commit 4165af2, which returns the result credits a cycle after the row
       write: 91.15 rows per 100 sampler cycles at every position (34 cycles a phase, with 8 rows
       in every 9 cycles after the first 8), while the first rows still read 99.46 to 100.26. A
       collector with bit 16 of the entry behind the head of slice 2's queue forced high, so
       that its row reads as odd: 67.47 at positions 0, 1 and 3 and 70.24 over their first rows,
       with position 2 at 100.10. Both runs failed.

Protocol models
---------------

``make model`` runs the two Murphi models of Protocol models with rumur; both pass, and each of
three deliberately broken variants finds its error.

Scan shift, four-state, flat timing and figures
-----------------------------------------------

Sign-off traces no scan chain, runs no four-state simulation, does not time the two levels flat
and does not measure every target. Four scripts of our own cover these. Each ends with a line
``NAME PASS`` or ``NAME FAIL``, and a missing input, a tool error or a time-out is a failure.

``scripts/scan_shift.py`` simulates each level's netlist in Icarus with ``scan_mode`` and
``scan_en`` high and both clock ports on the 100 MHz shift clock. It takes ``final.v`` once it
exists, and until then writes out the level's latest database. The cells are modelled from the
platform's Liberty by yosys, and the clock gate by ``tb/scan/clock_gate_cell.v``, since the
Liberty gives it no function. The top is simulated with the slice's netlist in its four
instances, whose chains come out on chains ``10s`` to ``10s + 9``. Each chain's input changes in
about one cycle in eight, and from the cycle given by the chain's length in
``build/NAME/scan_chains.txt`` on, its output must follow the input for 96 cycles. The ASAP7 scan
flop has only ``QN``, and the flow joins each ``QN`` to the next ``SI`` with the function left
unchanged, so the output is the input inverted once for each flop. The script also holds every
level's count of scan flops to the sum of its chain lengths. OpenROAD writes a fanout-tree buffer
under the name of the net that it drives, which Verilog does not allow, so the simulated copy
renames those buffers.

``scripts/four_state.py`` runs the top's RTL in Icarus with no initial values. Icarus 13 cannot
elaborate the indexed members of packed structs that the RTL uses, so yosys-slang elaborates the
RTL first (read, hierarchy and processes, with no optimization) and Icarus simulates the result
with the SRAM models and the clock-gate model. An ``if`` then becomes a multiplexer, which gives
an unknown output for an unknown select where the RTL's ``if`` would take the ``else`` branch, so
this run is more pessimistic than the RTL. ``tb/four_state/four_state_tb.sv`` asserts both
resets between clock edges, holds them for 20 shader cycles (the specification asks for 12 sampler
cycles at power-up) and releases them 3.3 ns apart. It then waits 60 idle cycles, sends two
descriptor writes, fourteen quads of every footprint mode and an invalidate, with L2 fills after
12 sampler cycles, and waits 60 idle cycles more. From the edge at which the Resets section of the
interface specification has each port low (the fifth ``clk_smp`` edge for the L2 ports, the third
``clk_shd`` edge for the shader ports), every ready, valid and ``scan_out`` bit must be known at
every edge of its clock. A ready or valid must also be low while a reset behind it is asserted,
and an address, ID or response must be known while its valid is high. Every quad must return its
response. The bench drives only the ports, so it serves any reset logic behind them.

``scripts/flat_timing.tcl`` runs in ``sta``, one session for each mode and corner. It reads the
cells' Liberty of the corner and the SRAMs' typical view, both levels' ``final.v``, the top's
``final_CORNER.spef`` and the slice's under each of ``u_slice0`` to ``u_slice3``, and the mode's
constraints with the clocks propagated. It gives the slices' SRAMs the derate that the slice's
constraints give them. It reports setup at SS and hold at SS and FF (worst slack and total
negative slack), and the ten worst paths through the slice instances' pins. It fails on negative
slack, on a line of the parasitics that does not read and on a driver with a load but without
parasitics. A driver with no load (the tree's dummy loads, SRAM outputs left open) has no wire to
extract, and the script counts such drivers apart. On run 20's final top with ten nets taken out
of its SPEF the script stopped with ``FLAT_TIMING FAIL: 10 drivers with loads without parasitics
or with part of them``. With ``IDEAL=1`` it reads no parasitics and keeps the clocks
ideal, so that it can be tried before routing. Such a run is labelled as an estimate on every line
and always ends with ``FLAT_TIMING ESTIMATE`` and exit code 2.

``scripts/figures.py`` reads the latest database of each level and the slice's floorplan, runs
``scripts/latency.py``, and prints the SLVT share of cells (taps, fill and decap left out) in the
slice, among the top's own cells and in the whole design, the slice's utilization (cells and
macros over the core, the plan's basis, and with taps as the floorplan check counts them), the
four channels between the slices and the latency figures, headed by the commit. It fails on an
SLVT share over 35%, a channel over 12 um, a starting utilization over 50% (``--slice-start 56``
for floorplan B) or a latency failure.

The results before routing follow. The scan shift ran on the slice's databases after clock-tree
synthesis and after global routing and on the top's after detailed placement, the four-state run
on the RTL of commit 4c6970d, and the figures on the slice after global routing. The flat timing
ran on the placed netlists of both levels with ideal wires and clocks, and with the constraints
of commit fc5b499, which the placed netlists match. Its figures are estimates and judge nothing;
the routed databases have not been timed flat yet. Run 20 then ran the scan shift, the flat
timing and the figures on the top's final database (run 19's route through the final stage,
without its ECO) and the slice of run 12.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Result
   * - Scan shift
     - Slice, run 12's final netlist: 10 chains pass. Top, run 13's netlist after the tree, whose
       chains are reordered by leaf net, with run 12's slices: 56 chains (the slices' 40 and the
       top's 16 of 536 and 537 flops) pass. Top, run 20's final netlist: 56 chains, 8,583 of the
       top's scan flops, 1,041 shift cycles, pass.
   * - Four-state
     - Pass: 2,910 port checks, 17 packets, 14 responses, 83 line requests, in 20 s.
   * - Flat timing, estimate
     - ``func``: setup +66.7 ps at SS, hold +6.4 ps at SS and -15.0 ps at FF, with no hold
       repair before the clock tree. ``scan_shift``: setup -1,845.8 ps at SS, from ``scan_en`` to
       the ``SE`` pins of the reorder buffer's write-pointer synchronizer on the shader side,
       under the crossing bound of 888 ps. About 70 s a session.
   * - Flat timing, routed
     - Run 20, both final netlists with their SPEF: ``func`` setup -396.7 ps at SS, from
       ``u_l2_side.fill_data[38]`` to ``u_slice2``'s bank write register, hold -117.1 ps at SS
       and -154.5 ps at FF, from ``u_slice0``'s results into the collector; ``scan_shift``
       setup +400.0 ps, hold as in ``func``. Every session fails on negative slack. About 8
       minutes a session.
   * - Figures
     - Runs 12 and 13: SLVT 2.9% of the routed slice's 70,698 cells, 3.1% of the top's 41,589
       after its tree and 2.9% of the whole design. Slice utilization 50.6% at the floorplan
       (51.1% with taps), a miss, and 55.8% routed. Channels 11.88 um, all four. Hit latency 12
       to 18 cycles, fill latency 3. Run 20: SLVT 3.1% of the final top's own 38,695 cells and
       2.9% of the design's 321,487; the rest unchanged.

Each script was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Bad input and what it reported
   * - Scan shift
     - A copy of the slice's netlist in which one flop's ``SI`` is taken from the flop before its
       predecessor, so that one flop drops out of chain 3: that chain failed with 85 of 97 bits
       wrong, and the other nine passed.
   * - Four-state
     - A copy of ``tmu_request_write`` without the reset of its write pointer:
       ``shd_req_ready`` was unknown from 30.8 ns on, no packet was sent, and 62,843 port values
       were unknown.
   * - Flat timing
     - No routed netlist: ``TOP_NETLIST build/tmu_top/final.v is missing``. The constraints of
       commit 4c6970d against the placed netlist, which predates them: they did not read clean,
       since the shader side's running-flag synchronizer does not exist there. Parasitics that
       OpenROAD estimated from the placement, in place of extracted ones: 256,842 warnings while
       reading them, most on the fanout-tree nets, whose nodes read as pins of the buffers named
       like them. Without that check the run failed on 4,011 drivers without parasitics.
   * - Figures
     - A latency run with a one-line target of 11 cycles, and a starting limit of 49%: both were
       reported and the script failed.
   * - Floorplan check
     - The top's SRAM orientations (run 16): a copy of the placed layout report with the
       descriptor SRAM at R0, and a copy of the settings with it at R0. Each failed with one
       violation ("placed R0, the floorplan needs MY" and "setting ... is R0").
