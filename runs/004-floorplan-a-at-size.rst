Run 4: floorplan A at the real cell count
=========================================

Runs 13 to 17 of the flow, on the RTL of 7727d26 (pending queue of 16, ten chains per slice,
port-side reset synchronizers) with the flow of ce02927.

Slice outline
-------------

The first outline, about 142 x 146 um, was sized for 24,000 cells; the slice reached 65.9%
utilization there (run 2). The outline was derived again for the specification's 50% start:

::

   Liberty area of the macros        4 x 1375.941 + 4 x 75.247             =  5,804.8 um2
   standard cells after synthesis    12,783.7 - 5,804.8                    =  6,978.9 um2
   scan swap, SDFHx1 for DFFHQNx1    9,362 x (1.350 - 1.080) x 0.270       =    682.5 um2
   standard cells at the floorplan   6,978.9 + 682.5                       =  7,661.4 um2
   macros as placed (LEF)            4 x 16.72 x 84.0 + 4 x 14.63 x 6.0    =  5,969.0 um2
   core at 50%                       (7,661.4 + 5,969.0) / 0.50            = 27,260.8 um2
   core, near square as before       163.080 x 167.400                     = 27,299.6 um2 (49.9%)
   outline with the 1.08 um margin   165.240 x 169.560 um, 28,018 um2

The bank pitch grew from 35.0 to 40.6 um, so each lane between the banks is about 24 um wide.

.. list-table::
   :header-rows: 1

   * - Placed, SS
     - Run 11 (00:23 RTL, 141.9 x 145.8)
     - Run 13 (7727d26, 165.2 x 169.6)
   * - Cells after placement
     - 53,911
     - 58,001
   * - Utilization
     - 65.9%
     - 51.8% (49.9% at the start)
   * - WNS / TNS (ps)
     - -3.7 / -9.7
     - -3.3 / -12.5
   * - SLVT share
     - 2.8%
     - 0.6%

The worst paths are all inside the lanes' arithmetic and none is wire-bound: lane 1's
``u_add.addend_q[15]`` to ``biased[9]`` (-3.3 ps, 23 cells, about 690 ps of gates and under
8 ps of wire), ``issue_format[1]`` to lane 3's ``texel_q[21]`` (-1.3 ps), the accumulator to
``res_data[2]`` (-0.9 ps), and a tag SRAM output to a miss-queue clock gate (-0.8 ps). The
floorplan check passes: "utilization 51.8%", 861 pins on the south edge, 10 chains of 936 to 937
flops, M6 routing and M6 supply.

Top
---

The die became 440.856 x 401.760 um (177,118 um2 bounding box, 166,590 um2 without the notch),
with the notch 61.992 x 169.830 um. The fences now hold through global placement: the placer had
counted every placement blockage and the notch's missing sites as fixed area in every region
("GPL-0019 Utilization: -1.827 %", "Placement target density: -0.0100", GPL-0304). Global
placement now runs on the die's bounding box with the polygon restored after it, and the
blockages over the macros are left out, since the taps already cut the rows in each keep-out.
Every region then converged at a density of 0.55, with no cell outside its fence but 47 over a
fence's edge, and only 89 placement buffers in the channels.

What failed: detailed placement. After global placement, 6,093 cells lay on macros (2,918 on the
descriptor SRAM, 835 on the staging SRAMs, 2,330 on the slices, mostly timing-driven buffers
that belong to no fence), and detailed placement stopped ("DPL-0017 cannot place instance
u_front.u_collector.g_slice[3].entry[38]") or ran for 7 to 11 minutes without a result with a
larger displacement limit or with the groups dropped. The top has no placed timing on this
floorplan yet. Its global placement, before any repair, read WNS -527.8 ps.

CI: ``make ci-place`` took 17 min 40 s with 6 threads beside other jobs (synthesis 2:10,
floorplan 0:26, power grid 1:59, global placement 12:48). The placer's result depends on the
thread count (global placement WNS -83.1 ps with 4 threads, -106.3 ps with 6), so runs are
compared at a fixed count.

The ABC delay script was examined in the same round (run 15): Yosys substitutes ``{D}`` only in
its built-in scripts, so the 888 ps target never reaches ABC from the script file, and ABC
recovers area up to its own worst path. Passing the target would only relax further, and
dropping ``-B 0.9`` cost 6.6% of logic area and 24 ps, so the script was left as it is.
