Run 28: north-slice registers beside the descriptor SRAM, and the top's global route
===================================================================================

Reason
------

Run 25's first global route had not converged after 52 extra iterations, and run 26's took 64
and came out with routes that no repair could use (its record). A global route of run 25's tree
stage, stopped after 30 extra iterations with its congestion report, left 126 overflows (83 on
M6, 25 on M4, 18 on M2, all horizontal), nearly all of them between x = 40 and 60 um and
y = 10 and 65 um. That is the east half of the descriptor SRAM (x = 25.9 to 59.2 um) and the
strip above it, below ``u_slice0``. Over the SRAM only M6 runs east and west, and the nets named
most often in the report were the fill relay's outputs to ``u_slice2``:

.. code-block:: text

   over_s0    net:relay_fill_data[]:51  net:u_front.cell14706:9 ...
   band_w     net:relay_fill_data[]:21  net:u_front.cell14482:7 ...

The placement moves every register of a slice port under its pin, and ``u_slice2``'s west pins
(fill data 0 to about 40, the result and scan ports) lie over the SRAM's span. Their 136
registers, 110 of them the relay's, stood in the 5 um strip between the SRAM and the slice, and
their inputs came along that strip from the east.

Change
------

``flow/tmu_top/slice_registers.tcl``: a north slice's register whose pin lies over a band SRAM's
span, halo included, stands on the SRAM's east side instead, in pin order over half the SRAM's
width. Its net then climbs on M7 east of the SRAM and turns west in the channel under the north
slices, where the horizontal layers are free.

The global-route stage also changed in this run (``flow/route_global.tcl``): M6 is closed over
each slice's whole width, for the M6 short at ``u_slice1``'s east edge of runs 19 and 24, and
its second repair round runs ``repair_design`` with a 15% slew and capacitance margin.

The run went from run 25's global placement through the repaired and detailed placement, the
tree stage of run 27 and the global-route stage, at 4 threads in a folder of its own.

Results
-------

Global route of the placed database alone (no tree), 30 extra iterations at most, without the
closed M6 strips:

.. list-table::
   :header-rows: 1

   * - Placement
     - Extra iterations
     - Overflow
     - Runtime
   * - Run 25
     - 30, not converged
     - 70 (42 on M6, 18 on M4, 10 on M2)
     - 17 min
   * - Run 28
     - 12
     - 0
     - 8 min

The stages of run 28, at SS on the stage's own parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (endpoints)
     - Hold SS / FF
     - Cells
     - Other
   * - Placed
     - -0.7 ps
     -
     - 30,748
     -
   * - Tree stage
     - -104.2 ps (81)
     - +9.5 / +2.9 ps
     - 36,909
     - 4,541 hold buffers
   * - First global route
     - -250.6 ps (550)
     - -52.8 / -15.4 ps (8)
     - 36,909
     - 0 overflow after 17 extra iterations (13 min), 951 slew misses
   * - Global-route stage
     - -90.9 ps (112)
     - +10.3 / +9.5 ps
     - 38,276
     - 0 overflow, 39 slew misses

The first repair round left -98.7 ps (24 endpoints, worst in the miss arbiter's queue) and put
in 534 buffers for slew and 166 for hold. The whole route that follows it converged after 25
extra iterations (10 min). The second round's slew repair, with its 15% margin, put in 517 more
buffers over 819 nets, and its setup repair ended at -89.4 ps with the worst endpoint
``u_l2_side.u_staging.request_pending[2]``; its hold repair stopped 5.8 ps short of its 10 ps
margin on one scan input. The stage took 58 minutes. Against run 23's trial of the second repair (run
22's tree, old collector, no relays), which ended at -79.6 ps with 243 slew misses, this one
ends 11.3 ps worse with 39.

The database was then copied into the main build folder with its stamps, and its detailed route
started at 14 threads.

Detailed route
--------------

The detailed route ran in the main build folder at 14 threads (run 24's took 8).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 24
     - Run 28
   * - 0
     - 20,386
     - 22,870
   * - 1
     - 5,192
     - 5,842
   * - 2
     - 4,710
     - 5,176
   * - 3
     - 272
     - 451
   * - 4, 5, 6
     - 54, 15, 15
     - 110, 47, 25
   * - 10 to end
     - 1
     - 12

Iterations 0 to 3 took about 80 minutes. The closed M6 strip did not cure ``u_slice1``'s east edge.
Every violation left at iteration 20 lies there (x = 365.69 to 365.94 um, y = 67 to 77 um), now
as via stacks from M2 to M6 that overlap the slice's own obstructions of M2 to M5 and the closed
M6, on three nets (among them ``miss_credit[0]``):

.. code-block:: text

   violation type: Short
   	srcs: inst:u_slice1 net:net26721
   	bbox = (365.7190, 76.7880) - (365.9390, 76.8060) on Layer M2
   violation type: Short
   	srcs: net:miss_credit\[0\] inst:u_slice1
   	bbox = (365.9040, 71.9890) - (365.9280, 72.0730) on Layer M5

The router drops from an M7 track that lies over the slice, less than 1 um inside its east edge,
to reach cells in the back column, so the cause sits on M7 beside that edge rather than on M6.
The route ended with 12 violations after 57 iterations and no antenna net, against run 24's 1.

Not done
--------

The paths behind the stage's -90.9 ps were read only as a list of endpoints on the stage's own
global-route parasitics: the descriptor SRAM's address and the request read pointer in the front
(-90.9 ps), the dispatch's sequence number and credits (-79.8 ps), ``l2_req_ready`` into the miss
arbiter (-72.1 ps), the request read's clock-gate enables (-66.6 ps) and ``u_slice2``'s miss into
the arbiter's queue (-54.2 ps). Whether the relays' nets take the channel, as intended, was not
checked on the routes. The routed database was not extracted.

