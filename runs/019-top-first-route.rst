Run 19: the top's first detailed route
======================================

Run 18's tree database (RTL of 18fb92f, run 12's slice views), taken on from its tree stage
with the flow of 20f1821: the global-route stage run again to its end at 14 threads, then
detailed route at 14 threads.

Global-route stage
------------------

The stage's first route repeated run 18's exactly (no overflow after 17 extra iterations,
1,330,636 um, setup -295.8 ps), as did its electrical and setup repair (-264.5 to -103.1 ps, 28
endpoints). Its hold repair then took 47 minutes for 3 buffers and 14 resized cells, and
stopped short of its margin:

::

   [INFO RSZ-0046] Found 1272 endpoints with hold violations.
       0 |  0 | 0 | 0 | +0.0% | -82.973 | -25521.938 | u_l2_side.u_staging.fill_in_data[407]$_DFF_P_/D
   final | 14 | 3 | 0 | +0.1% | -46.368 |  -6226.675 | u_l2_side.u_staging.u_fill_in_gate.u_icg_group33/ENA
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Stack samples of the running process showed why it was slow: with global-route parasitics,
every hold buffer makes the router route its dirty nets again, and each such call counts the
overflow of the whole grid (``FastRouteCore::getOverflow2D`` under
``GlobalRouter::updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``), on one thread. Hold
repair at this stage belongs on placement parasitics. That change was started in a side run and
stopped to free the cores for detailed route, so the committed stage is still the one that ran.

The stage's second, whole route converged too (no overflow after 14 extra iterations, 1,339,013
um), but on its parasitics the top fell back to nearly where the first route had left it:

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - First route
     - After repair (first route, incremental)
     - Second, whole route
   * - Setup WNS, SS
     - -295.8 ps (1,107)
     - -103.1 ps (28)
     - -243.9 ps (869)
   * - Hold WNS, SS / FF
     - -38.2 / -83.0 ps
     - -46.4 ps (FF, after hold repair)
     - -76.0 / -117.5 ps (443)
   * - Slew violations
     - 1,583
     - 0 after electrical repair
     - 304
   * - Cells
     - 35,584
     - 38,695
     - 38,695

The router detours differently in each whole route of this congested die, so the repair was
judged on wires that the second route did not keep. On placement parasitics the same database
stands at -202.8 ps, worst on ``u_slice2``'s ``scan_out`` ports, then the fill bus into
``u_slice3`` and ``u_slice0`` (-134.8 ps) and ``l2_fill_valid`` into the staging clock gates'
enables (-100.9 ps):

::

   u_slice2/clk_smp (tmu_slice)                       545.1   clock at the slice pin
   u_slice2/scan_out[7] (tmu_slice)          476.0   1021.1   the slice's own output arc
   northbuf_u_slice2_scan_out_7_/Y           242.6   1421.7   after three long-wire buffers
   scan_out[27] (out)                                1548.3
   slack (VIOLATED)                                  -202.8   against 222 ps of output delay

A north slice's ``scan_out`` carries its last chain flop's output unregistered, 476 ps from the
slice's clock pin by its timing view, then from the slice's south edge at y = 237.6 um down to
the die's south edge, against the plan's quarter-period budget for scan ports in the functional
mode. Timing was therefore not nearly met when detailed route started.
It was started all the same, so that this first pass gets the routed figures, the DRC count and
a sign-off report of the top.

Detailed route
--------------

The top routed in 52 iterations and 2 h 54 min at 14 threads (peak 21.3 GB), with 1,242,556 um
of wire and no antenna net. Two violations stayed from the 17th iteration to the last:

::

   violations by iteration: 25,437 / 9,563 / 8,708 / 2,218 / 1,298 / 728 / 463 / 276 / 243 /
                            226 / 171 / 120 / 66 / 15 / 14 / 14 / 2 ... 2
   violation type: Short
      srcs: obstruction:  net:fill_req_valid\[1\]
      bbox = (365.8130, 63.1680) - (365.9390, 63.2000) on Layer M6
   violation type: Short
      srcs: obstruction:  net:net31381
      bbox = (365.8770, 71.7440) - (365.9390, 71.7760) on Layer M6

Both are M6 wires on ``u_slice1``'s M6 obstruction, which the top puts back over each slice,
about 0.6 um inside its east edge. Through the 10th iteration most violations (158 of 171) lay
in the band between x = 120 and 180 um and y = 20 and 40 um, over the collector.

Parasitics extracted from the routed wires (``flow/extract.tcl``) show a top much further from
closure than any earlier estimate:

.. list-table::
   :header-rows: 1

   * - Routed database
     - Global-route estimate
     - Extracted
   * - Setup WNS, SS
     - -243.9 ps (865)
     - -363.2 ps (1,489), TNS -136.4 ns
   * - Hold WNS, SS / FF
     - -76.0 / -117.6 ps (444)
     - -111.7 / -151.3 ps (595)
   * - Slew violations
     - 301
     - 990

On the extracted parasitics (``find_timing_paths``, one path an endpoint, grouped by
startpoint block and endpoint name) the worst setup endpoints are inside the front, in the
band's congested middle: the collector's counts and read addresses (-363.2 ps), its entries'
gate enables (-275.4 ps), the reorder buffer's write pointer (-274.5 ps), the dispatch
descriptor fields ``px_descriptor`` (385 endpoints, -241.5 ps) and ``slot_data`` (106, -237.2
ps); then ``u_l2_side`` into ``u_slice2``'s fill bus (120, -247.5 ps). The worst hold
endpoints are ``u_slice0``'s results into the collector's input registers (-151.3 ps at FF),
``l2_fill_valid`` into the staging gates' enables (-126.6 ps) and ``l2_fill_data`` into its
registers (298, -114.1 ps). Some wires are driven by the inverters that the scan swap puts on
each flop's QN, left at INVx1 (479.5 ps of slew on a 30.6 fF net in ``u_shader_side``), which
the ECO's electrical repair is there to size.

ECO
---

The ECO stage was started on this database with the changed-nets reroute
(``eco_reroute changed``). On the extracted parasitics its electrical repair took setup to
-334.5 ps (1,394 endpoints), and its setup repair, mostly by sizing and threshold swaps, to
-81.3 ps with 24 endpoints, the worst on ``u_slice2``'s fill bus. That figure is optimistic,
since the changed nets have no parasitics until they are routed and extracted again
(``EST-0027``). Hold repair then stopped after 2 buffers:

::

   final | 0 | 2032 | 1 | 15 | 132 | +0.0% | -81.279 | -318.4 | -530.7 | 24 | u_slice2/fill_data[38]
   [INFO RSZ-0051] Resized 2032 instances: 748 up, 0 up match, 0 down, 1284 VT
   [INFO RSZ-0046] Found 760 endpoints with hold violations.
       0 | 0 | 0 | 0 | +0.0% | -154.210 | -32749.273 | u_l2_side.u_staging.u_fill_in_gate.u_icg_group33/ENA
   final | 0 | 2 | 0 | +0.1% | -127.900 | -24311.402 | u_l2_side.u_staging.u_fill_in_gate.u_icg_group29/ENA
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

As in the global-route stage, the hold repair gives up at the staging clock gates' enables,
which miss setup and hold at once from ``l2_fill_valid``, and leaves the other endpoints as
they were. Those gates need their clock moved, not buffers. The 3,029 new or resized cells
were legalized, and the incremental global route had already removed the wires of every net
that it rerouted (the project's own count found no wire left to remove on the changed nets).
Its detailed route reached 10% of the first iteration in 5.5 minutes with 11,265 violations
and was then stopped, since its first iteration alone would have outlasted this pass. So there
is no ECO database, final database, GDS or sign-off run of the top yet.

Side run: a lower placement density
-----------------------------------

To check the cause of the band's congestion, the top was placed again from run 18's power grid
with ``place_density`` 0.35 instead of 0.55, everything else as committed (12 threads). The
front then fills the band's lowest rows too, its bins reach 57% at most (beside the
descriptor SRAM) against 78%, and the collector's bins hold 20 to 47%:

.. list-table::
   :header-rows: 1

   * - Placed stage
     - Density 0.55 (run 18)
     - Density 0.35
   * - Setup WNS / TNS
     - -142.2 / -204.4 ps
     - -25.3 / -25.3 ps
   * - Cells
     - 29,158
     - 29,330
   * - Cell area
     - 5,572.6 um2
     - 5,581.0 um2

Its tree stage (4 threads) then gave nearly run 18's figures. After the tree both are bound
by the north slices' ``scan_out`` ports, which density does not touch, and the L2 fill inputs
again stop the hold repair:

.. list-table::
   :header-rows: 1

   * - End of the tree stage
     - Density 0.55 (run 18)
     - Density 0.35
   * - Setup WNS / TNS
     - -137.4 ps / -2,493 ps (39 endpoints)
     - -135.9 ps / -3,092 ps (67 endpoints)
   * - Worst setup endpoint after repair
     - ``scan_out[27]``
     - ``scan_out[29]``
   * - Hold WNS, SS / FF
     - -75.9 / -108.8 ps (470)
     - -61.4 / -93.3 ps (453)
   * - Cells
     - 35,584
     - 35,743

What the lower density buys is in the band's routing, which only a global and detailed route
of it can show. The committed setting stays at 0.55 until they do.

Next
----

- Congestion in the band's middle costs the front about 250 ps between placement and the
  routed wires. Cell area in 10 um bins of the routed database shows why: the front's cells
  fill 40 to 78% of the bins between x = 60 and 180 um and y = 20 and 50 um, while the band
  east of x = 180 um below y = 40 um and the band's lowest 20 um hold almost none. The side
  run below spreads them at a placement density of 0.35; take it through the tree stage and
  global route, and judge it on the band's detailed route.
- ``scan_out`` of the north slices needs a register near the port in the top's scan
  stitching, so that the functional mode's quarter-period budget holds.
- The fill bus to the far slices: the staging read reaches the farthest bank in 3 cycles
  against the 5 allowed, so it can take a pipeline register in the band.
- Hold repair in the global-route stage on placement parasitics, as above, and the staging
  clock gates' clock moved so that hold repair does not stop at them.
