Run 6: the RTL of the second review, synthesized and placed
===========================================================

Run on the RTL of 4c6970d (which is the frozen RTL) with the flow of ee87a55, 8 threads, in a
build folder of its own. The top was placed against the views of the slice placed in run 4,
because the slice's ports did not change; its final run reads the routed slice's views.

The second review of the plan (the design review, DR-13 to DR-17) changed three parts of the
RTL. Each reset input is now caught and synchronized on both edges in every domain that uses it,
a sampler reset closes the ports 8 cycles before the domain is reset, and the ports change only
at their own clock's edges. The descriptor lookup moved ahead of the request FIFO's exit, into a
slot register that is the FIFO's last entry. The 4x4 footprint weighs its passes per axis as
(1-f, 2-f, 1+f, f)/4, and the 3x3 footprint is placed a whole texel back.

::

   slice synthesis: 56069 cells, "Chip area for module '\tmu_slice': 12993.683440", 9,444 flops
   top synthesis:   23729 cells, "Chip area for module '\tmu_top': 8654.092480"
   slice placed:    wns_ps -3.2, tns_ps -19.1, 59,052 cells
   top placed:      wns_ps 9.0, tns_ps 0.0, 27,439 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (fc5b499, runs 4 and 5)
     - After (4c6970d)
   * - Slice cells at synthesis
     - 54,134
     - 56,069
   * - Top cells at synthesis
     - 25,467
     - 23,729
   * - Slice placed WNS / TNS (ps)
     - -3.3 / -12.5
     - -3.2 / -19.1
   * - Top placed WNS / TNS (ps)
     - -0.7 / -1.2
     - +9.0 / 0.0
   * - Hit latency, worst class (cycles)
     - 22 (4x4 on four lines, four uncached descriptors)
     - 18
   * - Top mutants (all, control)
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Slice mutants (all, control)
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20

The 4x4 weights cost 1,935 cells in the slice: each pass's position weights are formed at issue
from the 2x2 weights by gating and two carry-save levels, and the last stage's adders widened
from 19 to 21 bits. The top's count fell by 1,738, of which 1,330 came with the descriptor lookup
change when it was synthesized alone. Coverage stays at 100% of lines and 99.7% of branches in
the slice.

Not checked here: timing with a clock tree, which runs 7 and 8 give.
