Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below gives the failing case that was shown, its severity, the fix now in the plan and
in the plan, and what covers it. Coverage marked *planned* is not in place yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A one-line 2x2 hit with empty queues took 19 cycles once the registers on both sides of
       the slice boundary and in front of every SRAM address were counted, over the 18-cycle
       target.
     - serious
     - Budget counted edge by edge: descriptor lookup with the half-texel subtract, clamp with
       the multiplies' partial products, bank address registers copied from the queue head so
       that the issue decision drives the bank enables, select with conversion and compare with
       weight in one cycle each. Base latency 12 cycles.
     - Latency script (``make latency``), one line per footprint class.
   * - DR-2
     - Quads naming descriptors 1, 2, 3 and 4 read the single-port descriptor SRAM once per
       cycle: 0.28 quads per ns against 1.0, and 20 cycles of latency.
     - serious
     - An 8-entry cache of decoded descriptors in flops with four read ports, filled by every
       descriptor write in channel order.
     - Bench runs ``workload`` (mixed indices, prints the throughput) and ``descriptors`` (a
       write followed at once by a quad that uses it).
   * - DR-3
     - Pixel A misses in set 5 and evicts way 2; pixel C reads set 5 two cycles later, before the
       deferred tag write, hits on the stale tag and filters the new line's texels as the old
       line's.
     - moderate
     - A miss writes its tag in the next lookup slot, that lookup waits a cycle, and the one
       lookup already in flight takes the new tag by forwarding.
     - Slice pipeline model (``make model``) and bench run ``same_set`` with same-set lookups
       1, 2 and 3 cycles after a miss.
   * - DR-4
     - 449 shader pins on the west edge had no way in: above the south band the west edge runs
       beside slices that block M1 to M6, and the top's M7 runs north and south.
     - serious
     - A 24 um column along the west edge holds the shader pins and the shader side of both
       crossings; the die is about 394 um wide.
     - Floorplan check in CI (pin sides, no east or west pin below 12% of the height, channel
       widths); pin comparison of floorplan B against A (*planned*).
   * - DR-5
     - A 2x2 hit at a tile corner touches four lines and a 4x4 hit takes four passes; on the
       first budget they took 20 and 23 cycles.
     - serious
     - The 12-cycle base leaves six cycles for three extra lines and three extra passes, so
       every hit with cached descriptors meets 18.
     - Latency script, including a 4x4 footprint on four lines.
   * - DR-6
     - ``rst_smp_n`` falls while quads stream in; ``shd_req_ready`` stays high for one or two
       shader edges until the synchronizer sees it, and the quads taken there are dropped.
       Likewise ``shd_req_ready`` when ``rst_shd_n`` falls and ``l2_fill_ready`` when
       ``rst_smp_n`` falls.
     - serious
     - Every ready and valid output is an AND of flops of its own clock and closes before the
       logic behind it is reset. A sampler reset closes the ports through the ``running`` flag 8
       cycles ahead of the domain reset (DR-13). A shader reset lasts at least 4 shader cycles
       and the sampler's flush at least 8 sampler cycles.
     - Bench runs ``reset_smp`` and ``reset_shd``: each reset alone in mid-traffic, no transfer
       from the asserting edge on, an access in the first cycle after release.
   * - DR-7
     - A descriptor write is accepted and ``rst_smp_n`` falls before the sampler reads it from
       the request FIFO; the write is lost while the shader core takes it as done.
     - moderate
     - The interface specification states that a reset of either domain loses every accepted packet not
       yet executed, descriptor writes included, returns no response for a lost quad, and that
       the shader core must rewrite its descriptors after a sampler reset.
     - Bench runs ``reset_smp`` and ``reset_shd``: no response for a lost quad, rewritten
       descriptors take effect.
   * - DR-8
     - Sizing the pending queue to reach the cell estimate alone picks 16 entries at 21,600
       cells whatever the workload needs, or forces 4 at 26,500.
     - moderate
     - The depth is set from measured occupancy first, then the depth nearest the 24,000-cell
       estimate within 4 to 16 that covers it with headroom.
     - Latency script's peak occupancy under a miss workload, and the trial synthesis record in
       runs/.

Found sound: early tag update with fills applied in pixel order, out-of-order fills and the 64
staging IDs, the 28-bit tag with the XOR set index, bank parity across line edges and with
clamping, lockstep dispatch with drifting slices, the two-clock reorder buffer, slice and die
areas at 50% and 56%, slice pin counts against the south edge, L2 pins against the east edge, the
north slices' buses on M7 over the south slices, the band's track count, fill and dispatch wire
delays, the 4-cycle fill path, and the 1% and 2% split of the static drop.

Review of the resized floorplan
-------------------------------

Floorplan A was sized again after trial synthesis (the plan, "Floorplan A"), and the change
was reviewed the same way, by a reviewer who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-9
     - Descriptors 8 to 11 are written, then evicted from the 8-entry cache by eight more
       writes; a 4x4 quad naming 8 to 11 whose four lines all hit waits four SRAM reads and
       reaches the reorder buffer in 22 cycles, over the 18 of the requirement, which names no
       exception for uncached descriptors. DR-5 had bounded only hits with cached descriptors.
     - serious
     - The descriptor lookup is made for the quad in the request FIFO's last entry, a slot
       register, before it leaves. The quad leaves only when every descriptor it names is
       cached; each missing one costs an SRAM read while it waits, and the entries it names are
       never chosen as victims until it leaves. Descriptor writes execute from the slot in
       channel order.
     - Latency script class "4x4, four lines, four new descriptors": 18 cycles.
   * - DR-10
     - The Sizes section still described choosing the depth after the outline, and 112,000
       cells in all.
     - moderate
     - The section now gives the measured occupancy, the depth of 16 chosen from it before the
       outline was derived, and the cell counts.
     - Run 1 record.
   * - DR-11
     - The slice's area figures disagreed by 164 um2 (Liberty against LEF macro area).
     - minor
     - The derivation names which macro area each figure uses.
     - Run 4 record.
   * - DR-12
     - ``clk_smp`` had no stated edge; placed on the east edge below the 12% line it would move
       in floorplan B.
     - minor
     - The plan places ``clk_smp`` on the east edge above the 12% line; the floorplan check
       holds every east and west pin above it.
     - Floorplan check in CI.

The reviewer also recomputed the port budgets at the new wire lengths: the fill bus grew by about
70 um rather than 60, and the reset into the slices keeps about 75 ps of margin on typical pin
positions and about 19 ps at the farthest pins, so flat timing should check the reset first. The
pin floor, the fit of floorplan B at up to 56%, pin densities, channels, the notch and the
4-cycle fill path were found sound.

Second review of the plan
-------------------------

A second reading of the plan against the requirements found five more cases. Each was worked
through the design as it then stood, and each held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - ``rst_smp_n`` alone falls 200 ps before a ``clk_shd`` edge while the shader core runs.
       ``shd_req_ready`` and ``shd_rsp_valid`` were gated by a synchronizer output that asserts
       asynchronously, so they fell in mid-cycle at a core that is not in reset. Some of its
       flops could see 1 and others 0. Static timing does not time the assertion.
     - serious
     - Both outputs are now driven by ``clk_shd`` flops only. The shader side learns of a
       sampler reset from the sampler's ``running`` flag through a two-flop synchronizer, and
       the sampler holds off its internal reset for 8 cycles so that the outputs are low first.
       Each reset input is caught by a pulse catcher, so a short pulse gives a whole reset.
     - Bench assertion in every run: ``shd_req_ready`` and ``shd_rsp_valid`` change only at
       ``clk_shd`` edges, ``l2_req_valid`` and ``l2_fill_ready`` only at ``clk_smp`` edges. Run
       ``reset_smp``: a 300 ps pulse 200 ps before a ``clk_shd`` edge, a long reset, and a
       pulse across a ``clk_smp`` edge.
   * - DR-14
     - ``rst_shd_n`` falls close to a ``clk_smp`` edge while a write to descriptor 37 is about to
       reach the descriptor SRAM. The reset asserted asynchronously into synchronous-reset
       flops, so the index could clear while the write enable stayed set, overwriting
       descriptor 0. A miss request could likewise be lost with its staging entry still waiting
       for L2.
     - serious
     - Both edges of every reset are synchronized into each domain. The sampler domain sees a
       shader reset only as a registered flush, so every SRAM write and miss request completes
       or is cancelled whole. No miss request was ever flushed; the arbiter now pops a request only
       when it was valid at the pin, and the fill register takes a fill only when ready was high.
     - Run ``reset_shd``: 20 resets, 14 of them 25 ps before a ``clk_smp`` edge, 0 to 13 edges
       after a write of descriptor 37 is accepted, with misses held at the L2 port. Descriptor
       0 is checked after each, and the last burst needs all 16 staging entries of every slice.
       A zero-delay simulation cannot show a half-taken reset, so the structure is left to
       sign-off's crossing check.
   * - DR-15
     - At ``u = v = 10.5`` the 4x4 passes started at columns 9 and 11 with weights 1 and 0, so
       column 10 had no weight at its own centre, and the 3x3 passes were half a texel off.
       A reference model written from the same plan repeated the error.
     - serious
     - The specification now gives per-axis weights. 3x3 places its passes at ``u - 1`` with
       the fraction of ``u``, which gives (1-g, 1, g)/2. 4x4 weights its passes so that each
       axis gets (1-f, 2-f, 1+f, f)/4. The interface specification has worked examples.
     - Reference model tests against the exact per-axis filters at every fraction, the
       examples at ``u = v = 10.5``, mirror symmetry, and regenerated cases, unit vectors and
       bench runs.
   * - DR-16
     - An L2 output has 888 - 490 - 27 = 371 ps after the clock port for clock latency,
       clock-to-output and the output buffer. Balanced to the slices' insertion delay, the L2
       port registers would see about 300 ps of latency and miss by about 29 ps, which ideal
       clocks at placement do not show.
     - serious
     - The plan did not say what the port budgets count from. The specification's port limits
       count from the mean clock arrival at the registers on port paths, and sign-off's clock
       check holds those registers close to that mean, so the block's own insertion delay does not come
       out of the 490 ps. The integration notes now ask the chip's tree to deliver ``clk_smp``
       early by the block's insertion delay, which the top's clock report gives, as it must for any
       hardened block. An early tap for the L2 registers was rejected, because it would move
       them away from the mean.
     - Sign-off's timing and clock checks with propagated clocks, and the clock report of each
       level, which gives the insertion delay for integration.
   * - DR-17
     - The same fault as DR-9, found again: twelve descriptors in rotation, a quad naming four
       uncached descriptors with 4x4 footprints on four lines reaches the reorder buffer in 22
       cycles or more.
     - serious
     - See DR-9.
     - See DR-9.

Review of the fill relays
-------------------------

Run 24 found the fill bus into the north-west slice 222.6 ps short, on a wire that climbs 180 um
over the south slice where no cell can stand. The plan then gave each north slice a relay
register under its pins (the plan, "Floorplan A"), and a reviewer who had only the
requirements and that plan reviewed the change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The landed notices still climbed to the north slices unrelayed: 90 ps + about 170 ps
       along the band + 318 ps up + 20 ps = 598 ps against the 540 ps budget.
     - serious
     - The relay carries the landed notices too. A shader-domain reset drops the relay's line
       in flight, as at the staging, but never a landed notice, whose staging entry the slice
       must still free.
     - Bench reset runs (``reset_shd`` in mid-traffic), latency script, sign-off timing.
   * - DR-19
     - ``u_slice0``'s fill pins lie at the same x as ``u_slice2``'s. With run 24's 450 ps along
       the band, 90 + 450 + 20 = 560 ps against 540 ps.
     - serious
     - None in the RTL: run 24's extracted route met ``u_slice0``'s fill pins, which the
       estimate does not show, since the band path there is short of the climb's detours. Relays
       for both slices of a column would give every slice the same 4-cycle fill latency, at the
       price of changing the placement of slice registers, and stay the fallback.
     - Sign-off timing and flat timing of the next routed top.
   * - DR-20
     - The plan's run 24 figures do not add up (958 ps read as an arrival), and the new path
       from the bus register to a relay had no budget.
     - moderate
     - 958 ps is the slew at the pin, now said so. The bus register to a relay is an internal
       path of the top with the whole 861 ps; the plan gives its estimate.
     - Sign-off timing.
   * - DR-21
     - The other north-slice ports rest on a repeated wire that cannot exist over a slice. With
       318 ps for the climb, pixels in have 72 ps to spare and outputs 82 ps, and a register
       with logic before the pin stays where it is. ``u_slice2/miss_credit`` missed by 98.2 ps
       in run 24.
     - moderate
     - The plan's budget reasons now count the climb. Those ports keep their registers under
       the pins and are not relayed; the miss credit is left to the routed ECO and stays listed
       until a sign-off run passes it.
     - Sign-off timing of the next routed top.
   * - DR-22
     - A shader reset with a line in a relay: a flushed relay loses the line, and the tag valid
       bits would then name a line that never arrived.
     - moderate
     - Found sound in the design: the flush clears the slice's tag valid bits (the interface
       specification, "Resets") and the slice drops every fill while flushed, so a lost line is
       never read. The relay is flushed with the bus, as the staging is.
     - Bench run ``reset_shd``.

Three minor findings were settled without a change. The north fill budget stays 540 ps in, although
430 ps on the top's side against 80 ps on the slice's is not an even split, because the slice is
signed off with it. The bus register drives pins of two slices and is left where the placer put it,
and the relays are the level's own logic, so they join the band's fence and are moved under their
slice's pins like every other slice register. The relays add 1,044 flops, their data gated by the
slice's fill valid, and are scanned like the rest; the next synthesis gives the sizes. The reviewer
found sound: the north slices' fill latency of 4 cycles, from the staging SRAMs' read address to the
banks' write, against the limit of 5, the hit latency, a fill arriving a cycle later, the order of
fills to one slice, a sampler reset with a line in a relay, the order between slices, landed notices
against the relayed bus, the staging read and arbitration, and hold on the relay's paths.
