Run 37: the top detailed-routed, through the ECO, GDS and sign-off checks
=========================================================================

Run 36's global-route stage (-87.0 ps, hold met, no overflow) was taken through detailed route,
the ECO, the swap stage, the final stage and GDS by ``make`` at 12 threads, in the build folder of
runs 35 and 36, with the RTL of b2d9283 and the slice of run 35. The sign-off command then ran on
the result in four subsets, each with its own ``--out``, and the function checks in a fifth
before the route. A whole run did not fit in the session.

Detailed route
--------------

The first two routes were killed by the kernel at 49 GB, both in the router's first
stubborn-tile pass, with 20 violations left after the seventh guide-tile pass. The level's hook
set the end iteration to 9 and then to 8, and both times the pass numbered 8 still ran: the
router's end iteration is inclusive and its passes count from 0. At 7
(``flow/tmu_top/route_detail_before.tcl``) the route took 38 min 38 s, peaked at 26.3 GB and
ended here:

.. code-block:: text

   Number of violations = 24446, 6243, 5755, 495, 82, 28, 20, 20
   route_violations 20    (8 metal spacing, 6 end-of-line keep-out, 3 shorts, 2 cut spacing, 1 end-of-line)
   antenna_nets 0

Extracted, the routed top read -111.9 ps at SS (347 endpoints, TNS -12,235 ps), hold -3.6 ps at
SS and -13.9 ps at FF (19 endpoints), and 153 slew misses, against -87.0 ps, +10.7 and +1.7 ps and
75 on the global-route stage's own parasitics.

ECO
---

The repair is the same in both attempts below. Slew repair added 121 buffers and resized 28
cells on 141 nets, setup repair took the worst slack from -106.7 to -9.8 ps (16 endpoints) with
374 resized cells (208 of them to another threshold flavour), 51 pin swaps and 3 copies, and
hold repair added 50 buffers, from -13.9 to +5.1 ps. 467 cells changed in all.

.. list-table::
   :header-rows: 1

   * - Reroute
     - Router passes (violations)
     - End
   * - changed nets only, as the level's hook then set it
     - stopped in the first pass with DRT-1231 (``relay_fill_data[175]$_DFF_P_/SE`` has no
       access point); every wire was then routed again in the same session: 33,765, 14,750,
       14,356, 8,601, 8,120, 8,025, 7,963
     - 7,963 violations, most of them shorts on M2 to M4 and end-of-line keep-outs in the band's
       west end (about 4,000 west of x = 80 um and south of y = 60 um)
   * - every signal wire, from the start
     - 25,896, 6,881, 6,487, 732, 251, 156, 94
     - 94 violations (30 end-of-line keep-out, 29 shorts, 12 metal spacing, 8 end-of-line
       spacing, 8 cut spacing, 3 cut shorts, 4 rechecks), 38 min 48 s

The whole route after the stopped one fell far behind a whole route made on its own from the
same repair, so the level's hook now leaves the reroute to the level's setting (every wire). Run
29 had already seen the changed-nets route fail with 757 changed cells. The ECO's route ends on
its seventh pass (end iteration 6), where the first detailed route, one pass longer, reached 20.
The 94 violations are left in the final database.

The swap stage found 261 setup misses on the ECO's extracted wires (-168.7 ps) and took them to
-11.8 ps with 150 flavour swaps and 23 pin swaps on the swap stage's own estimate. The final stage
placed 1,301,604 fillers and found no antenna net. The routed top holds 39,398 cells with 6,984.9
um2 of cell area.

.. code-block:: text

   final_setup_wns_SS_ps -44.3
   final_hold_wns_SS_ps 4.3
   final_hold_wns_FF_ps 2.5
   final_setup_failing 36
   final_slew_violations 26

Clock tree on extracted wires
-----------------------------

.. code-block:: text

   clock      group             sinks   min_ps   max_ps  mean_ps spread_ps
   clk_smp    clock_gates         552    506.1    586.5    558.2     80.4
   clk_smp    registers          6407    537.0    674.8    596.1    137.9
   clk_smp    sram_clock_pins       3    531.4    594.1    561.5     62.7
   clk_smp    blocks                4    376.4    423.3    399.5     47.0
   clk_shd    registers          3223    204.1    251.8    237.0     47.7

The sampler registers spread over 137.9 ps at SS, where the tree stage had them within 61 ps on
placement parasitics (run 36). The slice pins spread over 47.0 ps.

Sign-off
--------

``signoff run signoff/tmu_top.toml`` (signoff 1.6d) ran as five subsets. The function checks
(lock, design, bench, coverage, mutants) ran on the RTL while the route ran, the other four on
the final database with ``-j 3`` each.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Check
     - Verdict
     - Figure
   * - design, bench, coverage, mutants
     - pass
     - mutants with the same two survivors as before (miss-queue entry 8's gate enable, the
       staging read's ``|request_pending``)
   * - size, structure, equiv, rtl, crossings, gatesim
     - pass
     - crossings 8 of 8
   * - placement, grid, power, corners, parasitics, sdc, constrained, exceptions, levels
     - pass
     - power 264.41 mW at TT on the workload, with each slice counted at its own run's 55.49 mW
   * - slack
     - open
     - setup -44.3 ps at SS, ``u_slice2/px_credit`` to ``u_front.u_dispatch.credit_return[2]``
       (28 of 24,064 endpoints); output setup -2.6 ps at ``scan_out[31]``; hold -6.3 ps at FF,
       ``scan_in[0]`` into ``u_slice0`` (2 endpoints); in scan shift, hold -14.9 ps at FF from
       ``scan_en`` (14 endpoints)
   * - electrical
     - open
     - 26 pins over the slew limit at SS, 13 at TT, 12 at FF, worst ``wire24049/A`` at 498.1 ps
       against 320 ps
   * - ir
     - open
     - VDD 2.39% (16.8 mV) at (106.8, 327.6) over ``u_slice2``, VSS 2.17% (15.2 mV) over
       ``u_slice0``, against the top's 2%, with each slice drawing its own run's 55.49 mW
   * - lvs
     - fail
     - 14 shorts, from the route's 94 violations
   * - clocks
     - open
     - ``clk_smp`` port skew 59.1 ps at SS against 44.4 ps, 130 of 597 L2 port registers over,
       worst ``u_l2_side.u_staging.fill_in_data[439]`` at 537 ps against a mean of 596.1 ps
   * - routing
     - open
     - the ECO route's violations, between 58 and 67 um east and 43 and 51 um north, just above
       the descriptor SRAM
   * - macros
     - open
     - the slice's LEF read without its M6 obstruction, as listed since run 20
   * - drc
     - not ended
     - still running when this record was written

The worst setup path leaves ``u_slice2`` at 924.6 ps and crosses the south slice through five
buffers. Two of them are ``BUFx2`` on 27.3 and 43.2 fF (156 and 247 ps of slew), and the launch
is late because ``u_slice2``'s clock pin is 41.7 ps behind its target (run 36). The next paths run
from the input ``l2_req_ready`` to the miss arbiter's queue counters (-34.1 to -25.3 ps).

Our own checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - floorplan, top (placed)
     - pass: 1,128 pins, none misplaced, channels 11.88 um, 16 chains, fences kept
   * - scan shift
     - pass, the slice's 10 chains and the top's 56, 1,041 shift cycles, on both final netlists
   * - four-state
     - pass, 2,999 port checks
   * - flat timing
     - fail: func SS setup -154.4 ps, ``relay_fill_data[96]`` into ``u_slice2``'s
       ``bank_write_data[96]``, then ``sampler_rst_n`` into ``u_slice2``'s tag pointers (-72.5
       ps); func FF hold -5.3 ps and scan shift FF hold -7.4 ps, ``scan_in[0]`` into
       ``u_slice0``; scan shift SS passes
   * - figures
     - pass: SLVT 4.4% of the slice, 3.4% of the top's own cells, 4.3% of the design; slice
       utilization 49.8% with taps at the floorplan; latency as before

Flat timing ran ``scripts/flat_timing.tcl`` by hand with the Makefile's settings, because
``make flat-timing`` started to extract the slice's routed database again (its SPEF rules go by
file dates, and every file of a new checkout is newer than the build folder). The flat worst path
spends 682.7 ps from the top's ``INVx6`` through 94.4 fF of wire into ``u_slice2``'s first hold
buffer, which the top's own timing at the slice's pin does not show. That gap has not been
examined.

Not done
--------

No whole sign-off run, so no ``record`` row. The 94 route violations are not repaired. The
``u_slice2`` clock pin, the two weak buffers on the credit path and the slew misses are not
mended. The clock spread on extracted wires against the tree stage's has not been examined.
