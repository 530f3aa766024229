Verification
============

The design is verified against doc/interface.rst at four levels: a bit-exact reference model that
generates the testbench's expected results, a self-checking testbench of the top level that also
tests each slice where it stands, a unit testbench of the slice's back half, and two protocol
models of the miss and fill rules. Sign-off's own checks (bench, coverage, mutants, gate-level
simulation) run on top of these; the project adds no checker of its own for them.

Reference model
---------------

``model/`` computes every response from the request packets and a memory image, with no cache
state, since results never depend on it. ``model/gen_cases.py`` writes the testbench's cases
into ``tests/cases/`` (format in doc/cases.rst). ``python3 -m unittest model.test_model`` holds
the model to numpy's binary32 addition around the flush rules, to exact fractions for the unorm
conversion, to the worked examples of doc/interface.rst and to hand-worked footprints; each of
eight deliberately broken copies of the model failed it.

Testbench
---------

``tb/tmu_tb.sv`` drives the shader channel from a case's requests, checks every response in
order, and answers the L2 ports from the case's memory image with a set or random latency, out of
order and with back-pressure. The L2 model flags a request for a line outside the image, an ID
outstanding twice and a slice asking again for the line it asked for last in a set with no other
miss of that set in between. Every run checks the valid/ready rules on every port and has a
watchdog.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``workload``
     - 2,048 measured quads of one-line 2x2 and gather hits with mixed descriptor indices;
       prints ``FIGURE quad_throughput_pct`` and fails below 99. It gives the activity for power.
   * - ``misses``
     - Random L2 latency of 10 to 60 cycles, out-of-order fills, large pitches and strides.
   * - ``formats``
     - Every format and compare function with NaN, infinities, denormals, signed zeros, ties,
       overflow, cancellation and sums at the flush threshold.
   * - ``clamp``
     - Texture edges, one-texel-wide and one-texel-high textures.
   * - ``footprints``
     - Gather, 3x3 and 4x4 footprints on one, two and four lines.
   * - ``descriptors``
     - Descriptor writes and invalidates between quads, a write used at once, memory changes
       behind an invalidate, reserved packets.
   * - ``backpressure``
     - Random ``shd_rsp_ready`` and ``l2_req_ready``, and stretches with ``l2_req_ready`` low.
   * - ``reset_smp``, ``reset_shd``
     - Each reset alone in mid-traffic, six times: no transfer from the asserting edge on, an
       access in the first cycle after release, no response for a lost quad, rewritten
       descriptors, and a burst that needs all 16 staging entries of every slice.
   * - ``same_set``
     - Same-set lookups one, two and three cycles after a miss (design review DR-3), and
       footprints whose victim must skip a way that the same footprint holds.
   * - ``mixed``
     - Random packets of every kind.
   * - ``scan_mode``
     - Both resets pulsed under ``scan_mode``, which holds the synchronizers released.

Both levels pass every run (``signoff run --only design,bench``), in about 6 s of simulation.
The slice's configuration takes the same bench, with the slice tested as ``dut.u_slice0`` to
``dut.u_slice3``.

Mutants
-------

At commit c3ca6ac the top caught 26 of 30 mutants over all modules (the bar is 26) and 19 of 20
in control logic (bar 14); the slice caught 29 of 30 and 18 of 20. The survivors were analysed;
none of those at the top changes anything at the ports:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Survivor
     - Why no port shows it
   * - ``tmu_tag`` forward match, a carry term stuck at 1
     - Reachable: it needs a lookup of a line one cycle after its own miss and a rare carry-save
       pattern at address bit 24. The same-set case makes about 15 such lookups per slice, and
       the pattern appeared at most once. No case targets it yet.
   * - miss-queue entry 8's clock-gate enable stuck at 1
     - Entry 8 is then overwritten only before its own push. Corrupting a queued request needs
       all 16 places full with no credit left, but each queued request holds one of the slice's
       16 staging entries, so at most 14 can wait.
   * - collector ``head_current[0]`` stuck at 1
     - The check is always true in lockstep: pixel *i* of every quad goes to slice *i*, results
       return in pixel order, and one result per slice is popped for each row.
   * - fill staging not flushed by a shader reset; staging re-reading its last row
     - Both only add staging reads and fill-bus transfers. A slice writes a transfer into its
       banks only while it has a request outstanding for that entry, which it can make only
       after the entry's fill has landed, so any transfer it accepts carries the current line.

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
the flush rules, exact fractions for the conversion), and converts every D16 code itself. It
checks every result and every lane's converted and biased values, and failed on each of the
deliberately wrong vectors and planted RTL errors that were tried. ``make unit`` runs it, and
CI runs it too.

Latency
-------

``scripts/latency.py`` builds its own harness around the RTL, probes the request FIFO's head
register, the reorder buffer's write, the staging SRAMs and the banks, and fails when a target is
missed or a probe is not found (seen with a target of 11 and with a renamed probe).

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

A staged line reaches the banks 3 edges after the staging SRAM captures its read address, in
every slice (limit 5). Figures from commit 7727d26.

Protocol models
---------------

``make model`` runs the two Murphi models of doc/models.rst with rumur; both pass, and each of
three deliberately broken variants finds its error.
