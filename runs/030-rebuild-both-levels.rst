Run 30: both levels rebuilt from the committed files
====================================================

The build folder was lost with the machine that held runs 28 and 29, so both levels were built
again by ``make`` from synthesis, the slice at 7953a7a's flow (f81deb4 for the swap fix) and the
top with two changes for run 29's causes. Both ran at 12 threads, with the RTL of b2d9283.

Changes
-------

The top's estimates after placement take 0.28 fF/um for M7 instead of the platform's 0.147
(``layer_capacitance`` in the top's settings). Run 28's extraction gave 0.27 to 0.31 fF/um on
three of the north slices' nets over the south slices, where M7 is filled track by track, and
the global-route estimates had put their slew at 60% of the extracted figure.

The top's power-grid stage closes M7 in a 1 um strip inside each slice's west and east edges,
between the M7 straps that cross them (10 strips), instead of in windows placed by the ECO.

The swap stage now keeps only the flavour of a move that also resized a cell. On the slice,
``repair_timing -sequence vt_swap`` turned a BUFx2_L into a BUFx3_SL, and the final stage
refused the list because the cell's width changed::

   Error: final.tcl, 24 Final: swap rebuffer17029 BUFx3_ASAP7_75t_SL changes the cell's width
   Swap: rebuffer17029 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL resizes it, BUFx2_ASAP7_75t_SL taken
   Swap: 13 cells to another threshold flavour, 2 of them moves that resized a cell

The slice
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold SS / FF
     - Cells
     - Other
   * - Placed
     - -1.5 ps
     -
     - 59,177
     -
   * - Tree stage
     - -28.2 ps
     - +12.6 / +9.9 ps
     - 66,078
     - 1 slew miss
   * - Global-route stage
     - -16.1 ps
     - +19.5 / +10.0 ps
     - 66,230
     - 0 overflow
   * - Detailed route, extracted
     - -11.2 ps (3)
     - +13.1 / +2.9 ps
     - 66,230
     - 0 violations after 7 iterations (17,774 / 2,105 / 1,218 / 30 / 1 / 1 / 0)
   * - ECO, estimates
     - +10.1 ps
     - +13.1 / +5.3 ps
     - 66,237
     - 22 cells new or resized, every signal wire routed again, 0 violations
   * - Final, extracted
     - -7.7 ps (11)
     - +14.1 / +5.2 ps
     - 66,237
     - 13 threshold swaps, 0 slew or capacitance misses

The whole chain to the hand-off views took 44 minutes, against about 3 hours on the machine of
run 12. The slice has 4,460 fewer cells than run 12's, since the chains now follow the tree's
leaves (``flow/scan_order.tcl``).

``signoff run signoff/tmu_slice.toml --record -j 3`` (22 minutes)::

   FAIL  slack        35 of 36 items passed, 297 s
           fail setup/func/SS: -0.002697 ns (at least 0), fill_valid to u_issue.u_fill_gate.u_icg_group17/ENA; 7 of 20386 endpoints miss, by 0.007119 ns in all
   FAIL  clocks       9 of 10 items passed, 1103 s
           fail port_skew/func/SS/clk_smp: 0.047547 ns (at most 0.0444), u_pending_queue.write_pointer[0]$_SDFFE_PP0P_/CLK at 0.2112, mean 0.2587; 1 of 3053 port registers over
   SIGNOFF FAIL tmu_slice (not signed off): 25 passed; failed: slack, clocks

As in run 10, the ECO's reroute of every signal wire undid more than its 10 ps margin (17.8 ps
here). Run 12 passed with the same stages, so the misses come from this route rather than a new
weakness, but a second ECO round on the final parasitics is the fix. It would change the slice's
views and so restart the top, which is why it was left for the next run.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (endpoints)
     - Hold SS / FF
     - Cells
     - Other
   * - Synthesis
     -
     -
     - 26,164
     -
   * - Placed
     - -23.2 ps
     -
     - 30,638
     -
   * - Tree stage
     - -83.6 ps (96)
     - +10.1 / +9.1 ps
     - 37,904
     - 151 slew misses
   * - First global route
     - -356.0 ps (607)
     - -34.4 / -23.1 ps (38)
     - 37,904
     - 0 overflow, 2,405 slew misses
   * - Global-route stage
     - -68.1 ps (146)
     - +5.4 / -0.3 ps (1)
     - 39,345
     - 0 overflow, 81 slew misses

Synthesis to the end of the global-route stage took 52 minutes. Against run 28 the stage ends
22.8 ps better with 34 more endpoints, on estimates that are now heavier on M7. The first global
route shows 2,405 slew misses where run 28 showed 951, so the capacitance change is taking effect
before detailed route, as intended.

A second session that ran global route again on the stage's database (2 threads) read a worse
picture than the stage's own summary, with the worst endpoint at -164.0 ps. The cause of the
difference was not found. By class its misses are the descriptor cache's entry-gate enables
(103 endpoints, to -92.8 ps), the request FIFO's head and slot gates (41), ``u_slice0``'s fill
data (17, to -104.7 ps), the fill staging's input gate (16), the miss arbiter's queue (14) and
the collector's result credits (``res_credit[0]``, -164.0 ps).

The detailed route at 12 threads went::

   iteration   0       1      2    3    4   5   6   7   8
   violations  22,679  5,805  5,201  493  113  69  56  51  51

and in the first stubborn-tile pass (iteration 9), at half of it, the kernel killed OpenROAD for
memory::

   Out of memory: Killed process 11002 (openroad.bin) total-vm:54336964kB, anon-rss:49002720kB

It had used 19.5 GB a minute before. Run 29's ECO route died the same way in a guide-tile pass.
The top's detailed route now ends after iteration 8 (``flow/tmu_top/route_detail_before.tcl``),
and its ECO route after the optimization passes, so that the ECO meets the last violations with
the violation nets' wires removed and M7 windows beside them. Each pass now writes its DRC
report, so the next blow-up can be placed.

What was not run
----------------

The second detailed route of the top repeated the first one's counts exactly through
iteration 5 (69 violations) and was still running when the session's work was handed in, so
its ECO, final stage, GDS and sign-off run were not reached. Flat timing, the scan shift and the figures script were not run on
either level in this build.
