Run 5: the top through detailed placement
=========================================

Run 18 of the flow, on the RTL of 7727d26 with the flow of c74575f, from the databases of run 4
up to the power grid, with 4 threads and the slice's views of run 4 untouched.

Detailed placement had stopped (run 4) for two reasons. The first was known: global placement
spreads each partition over the SRAMs inside its fence, and its timing-driven buffers landed on
the slices. The second showed once the first was cleared ("Clear macros: 8716 cells moved off a
keep-out, 0 left on one", and detailed placement still ran four minutes without a result):
detailed placement keeps a fence's rows for the fence's own members, and the fences cover the
whole west column, the band's west half and the back column, so the repair's port buffers on the
west and east edges and the placer's buffers had no legal site within reach. With every cell of
no partition added to the fence that holds it, a trial placed with "Total Placement Failures: 0".

The fix is a top-only step (``flow/tmu_top/clear_macros.tcl``), run after global placement and
before each detailed placement: each cell on a keep-out or in the notch is mirrored across the
nearest edge, by its depth and at most 8 um, inside its own fence, and each cell of no partition
joins the fence that holds its centre. Global placement also drops its timing-driven buffers
(``-keep_resize_below_overflow 0``), so that repair inserts its own.

::

   place_global:   "Clear macros: 5579 cells moved off a keep-out, 0 left on one"
                   "104 cells of no partition joined the fence they lie in"
   place_repaired: "RSZ-0038 Inserted 2027 buffers in 964 nets", "Total Placement Failures: 0",
                   repair_timing final "0.708 | 0.0 | 0.0 | 0 |"
   placed:         after legalization WNS -42.3; setup pass final "1.099 | 0.0 | 0.0 | 0 |"
   report:         "Placed timing: WNS -0.7 ps, TNS -1.2 ps", 29,025 cells, SLVT 1.7%

.. list-table::
   :header-rows: 1

   * - Placed top, SS
     - Run 3 (first floorplan, fences off)
     - Run 4 (resized, fences)
     - Run 5
   * - Stage reached
     - placed
     - repair, DPL-0017
     - placed
   * - WNS / TNS (ps)
     - -290.2 / -3,851
     - none
     - -0.7 / -1.2
   * - SLVT share
     - 6.9%
     - none
     - 1.7%

Worst by group: ``clk_smp`` -0.7 ps from ``u_front.head_data[278]`` to
``u_front.px_descriptor[361]`` (the request FIFO's head through the descriptor cache lookup into
the dispatch register, two endpoints failing); ``clk_shd`` +10.7 ps from
``u_shader_side.shader_rst_n`` to the port ``shd_rsp_valid``; the request FIFO's crossing bound
+492.9 ps. ``scan_en`` no longer limits, since the functional mode holds it at 0.

The floorplan check passes: each fence holds all its cells (``u_front`` 14,943,
``u_l2_side`` 3,407, ``u_shader_side`` 6,968), the channels hold 222 repeaters and nothing else,
no cell is over a keep-out, 1,128 pins are on their edges above the 12% line, and the 16 top
chains hold 493 to 536 flops each.

What is open:

- 292 pins over the 320 ps slew limit, on nets that the functional mode holds constant and that
  repair therefore leaves alone: 75 scan-enable pins, 33 inputs of the ``scan_en`` tree (up to
  2,372 ps), the ports ``scan_en`` (1,133 ps) and ``scan_mode`` (584 ps), and 12 pins of the reset
  synchronizers (up to 5,747 ps), which hang on one tie cell with 82 loads across the die, plus
  170 others, most within 20 ps of the limit. Splitting the tie net (``repair_tie_fanout``) took
  the count to 280 on a copy; the flow does not do it yet, and nothing is checked in the
  scan-shift mode at this stage.
- The strip of about 10 um between the reorder buffer and the descriptor SRAM is packed full,
  since half of the cells over that SRAM were mirrored west into it; its routing is not checked.
- The slice's stamps now see the changed placement scripts, although the change is inert for
  the slice, so a plain ``make`` places the slice again.
