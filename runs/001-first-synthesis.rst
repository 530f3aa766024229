Run 1: first synthesis of both levels, and the pending-queue depth
==================================================================

The first synthesis of each level with the project's script (``flow/synth.tcl``: Yosys 0.69,
Kogge-Stone adders and no full-adder map, an ABC delay script against the SS Liberty at 888 ps,
LVT and RVT, ``DFFHQx4`` barred). The slice ran at 22:47 on 2026-12-19 on the RTL that was
committed, with small later edits to the slice, as 9b5f0ec; the top ran at 23:40 on the
RTL of 610ad89 with the slice as a black box.

::

   tmu_slice: 39018 cells, "Chip area for module '\tmu_slice': 10926.326920"
              "of which used for sequential elements: 2179.126800 (19.94%)"
              7473 DFFHQNx1_ASAP7_75t_L, 40 ICGx2, 4 fakeram_256x128, 4 fakeram7_64x28
   tmu_top:   "24741 8.69E+03 cells" (u_front 14,964, u_shader_side 6,320, u_l2_side 3,414)

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Size limit (1.5 x planned)
   * - ``tmu_slice``
     - 24,000
     - 39,018 (+63%)
     - 72,000
   * - ``tmu_top`` own logic
     - 16,000
     - 24,741 (+55%)
     - 48,000

Both levels are well over the estimates and well under the size limits. About a fifth of the
slice's cells are flops (7,473), most of them in the input buffer (8 pixels of 246 bits) and the
pending queue. Mapping for delay rather than area accounts for much of the rest. At the top the
front holds the descriptor cache (145 bits by 8 entries with four read ports) and the request
FIFO's read side; the shader side holds the eight 380-bit FIFO entries.

Pending-queue depth
-------------------

The depth is chosen from measured occupancy first (design review DR-8). The latency script
(``scripts/latency.py``, commit 7eeff03) ran the 300-quad miss workload, in which 98% of pixels
need a line their slice has not read, with an L2 latency of 40 sampler cycles, at three depths:

.. list-table::
   :header-rows: 1

   * - Depth
     - Peak occupancy
     - Cycles for the workload
     - Slice cells (plain synthesis, unmapped for delay)
   * - 4
     - 4 (full 82% of the time)
     - 6,065
     - 26,458
   * - 8
     - 8 (full 36% of the time)
     - 5,805
     - 27,697
   * - 16
     - 13
     - 5,700
     - 31,728

Only a depth of 16 covers the measured peak of 13 with headroom, so ``PENDING_DEPTH`` is 16,
although no depth brings the slice near the 24,000-cell estimate. What the deeper queue buys is
small on this workload: 1.8% fewer cycles than at 8, and 6.0% fewer than at 4, because a queue
head with several missed lines fetches them one after another and that, not the queue, limits a
stream of misses.

Measured again
--------------

The CI run of c74575f measured the same script on the RTL of 7727d26, whose miss workload had
grown to 480 quads (the generator added quads with large pitches and strides). At depth 16 the
queue now reaches 16 in every slice, but is full in only 104 to 180 of 7,734 cycles (about 2%);
at depth 4 the workload takes 8,681 cycles, 12% longer. Depth 16 remains the only one that is
rarely full, so the decision stands, although it no longer covers the peak with headroom. What
would lower the occupancy is fetching a head's missed lines ahead, not a deeper queue.
