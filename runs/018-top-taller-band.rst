Run 18: the band 6.48 um taller
===============================

Run on the RTL of 18fb92f with run 12's slice views, from the floorplan with the flow of 7bb14a7
(12 threads to the tree stage, 14 for global route) and run 15's synthesized netlist, whose
inputs this change does not touch.

Run 17 left about 700 nets crossing the descriptor SRAM's span at the band's west end (counted
on its tree database as the nets with pins on both sides of x = 42 um), where M6 is the only
layer across the SRAM and has about 630 tracks. The band was 48.06 um of core height and the
SRAM is 46.8 um tall. The slices, the fences, the notch and the die's top edge are moved up by
6.48 um (24 rows), so the band is 54.54 um tall and the SRAM leaves 6.66 um above it, about 300
tracks on M2, M4 and M6. The die is now 440.856 x 408.240 um. A side route of run 17's tree
database with no derate on M6 and M7 (4,278 overflow after two iterations, 2,603 over
``u_slice0``) had shown that the derate alone would not do.

::

   placed:        WNS -142.2 ps, TNS -204.4 ps, 29,158 cells
   slice taps:    212.1, 210.1 ps and u_slice0's within 10 ps of 215.8 ps; u_slice2 288.2 ps
   tree:          setup WNS -163.1 ps, hold -225.7 ps SS, -177.4 ps FF
   end of stage:  setup WNS -137.4 ps (39 endpoints), hold -75.9 ps SS, -108.8 ps FF (470
                  endpoints); 35,584 cells, 6,304 um2
   global route:  3,982 overflow after two iterations (side route), against 7,285

.. list-table::
   :header-rows: 1

   * - Region (project's split of the report)
     - Run 17
     - Run 18
   * - Over ``u_slice0``
     - 4,147
     - 1,978
   * - Band, west of x = 190 um
     - 2,117
     - 1,084
   * - Over ``u_slice1``
     - 965
     - 894

What is left over ``u_slice0`` is now single nets, one track each, in gcells with no
horizontal capacity (request data, ``u_slice2``'s fill bus branches), which the router's later
iterations may move into the band, and over ``u_slice1`` the same three nets of repair buffers
as in run 17, each strung straight across the slice from a buffer in the channel between the
south slices to the back column. Their fix is to place repair buffers on a route around the
slices, as the clock feed is.

The tree stage's hold repair again stopped at its buffer limit with 470 endpoints open, most on
``l2_fill_data`` inputs, and ``u_slice2``'s clock pin is again 72 ps after its target.

Global route
------------

The flow's own global route of this database converged: no overflow after 17 extra iterations,
in 14 min 39 s at 14 threads, the first time for the top.

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1240980        259558           20.92%             0 /  0 /  0
   M7             3619097        506772           14.00%             0 /  0 /  0
   Total         11076603       2150696           19.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1330636 um

On the global route's parasitics the top stands at setup WNS -295.8 ps at SS (1,107 endpoints)
and -70.5 ps at FF, hold -38.2 ps SS and -83.0 ps FF (627 endpoints), with 1,583 slew
violations: the long nets to the north slices and the back column were estimated on placement
before. The stage's electrical repair then inserted 769 buffers in 516 nets, and its setup
repair started from -264.5 ps (796 endpoints, the worst on the collector's gate enables for
``u_slice2``'s entries, whose slice is clocked 72 ps late) and ended at -103.1 ps with 28
endpoints and -594.3 ps TNS, the worst on ``scan_out[27]``:

::

   final |  122 | 1130 |  160 |  1 |  72 | +0.0% | -103.105 | -97.5 | -594.3 | 28 | scan_out[27]

Its hold repair (from -83.0 ps at FF, on ``l2_fill_data`` inputs) and the stage's second global
route were still running when this pass ended, so there is no detailed route yet, and no
figure after hold repair.
