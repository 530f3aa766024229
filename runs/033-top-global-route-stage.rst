Run 33, continued: the top's global-route stage and detailed route
==================================================================

Run 33's global-route stage had been stopped in its first setup repair (see the record of run
32). It was started again in the make chain from the same tree-stage database, at the flow's 12
threads and with the slice of run 31, and this time ran to its end. The detailed route followed
in the same chain.

The global-route stage
----------------------

The first route came out the same as in the stopped run, 15 extra iterations and -186.1 ps
(488 endpoints), so a route at a fixed thread count repeats. What followed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slew and capacitance repair
     - 1,501 cells resized, 605 buffers on 635 nets
   * - setup repair
     - -269.6 ps (418 endpoints) to -61.3 ps (32 endpoints), 785 cells resized (605 of them
       threshold swaps), 154 buffers, about 1 h 50 min
   * - hold repair
     - 147 endpoints, -42.4 ps to +10.1 ps with 15 buffers
   * - whole route again
     - 18 extra iterations, 1,339,642 um
   * - second slew repair, 15% margin
     - 1,772 slew and 4 capacitance misses, 937 cells resized, 544 buffers on 949 nets
   * - second setup repair
     - -97.5 ps (184 endpoints) to -50.3 ps (21 endpoints)
   * - second hold repair
     - 41 endpoints, -1.9 ps to +10.1 ps with 41 buffers
   * - incremental route
     - failed with congestion (GRT-0116), so the whole route ran again: 1,340,599 um, no
       overflow

The stage took 3 h 35 min and ended here:

.. code-block:: text

   stage route_global
   cells 38663
   wns_ps -117.1
   tns_ps -4482.8
   hold_wns_SS_ps 0.4
   hold_wns_FF_ps -3.6
   setup_failing 151
   hold_failing 1
   slew_violations 101

The last whole route, forced by the failed incremental route, took back 67 ps of the second
repair's gain. Runs 28 and 30 ended this stage at -90.9 ps and -68.1 ps. Timed again on the
stage's database, the worst endpoints are the fill bus into ``u_slice0`` (32 of the 160 worst,
-117.1 ps at ``fill_data[66]``), the descriptor cache's entry gates (82, from -69.1 ps) and the
miss arbiter's queues (12). The fill bus path has three BUFx16f repeaters from the back column,
each driving 33 to 47 fF into 250 ps of slew at the next one, and read +73.6 ps on placement
parasitics (``fill_data[18]``, tree-stage database).

Why the repair is slow
----------------------

A stack sample of the setup repair, taken after 40 minutes without a progress line, showed it
rerouting the nets it had just changed:

.. code-block:: text

   grt::FastRouteCore::getOverflow2Dmaze
   grt::FastRouteCore::run
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   rsz::RepairSetup::repairSetup_Legacy

Every move reroutes its nets in the congested grid before it is judged, and the first pass took
about 1 h 30 min for its first 1,600 iterations. The slice's whole global-route stage, with the
same repairs, took 14 minutes in run 31.

Where the front loses its time
------------------------------

The failing endpoints after the first route are nearly all clock-gate enables in the front.
Of the 200 worst, 114 are the descriptor cache's entry gates, 29 the request FIFO's head gates
and 14 its slot gates. The same paths on placement parasitics (tree-stage database) are close
to met:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Placement estimate (ps)
     - First global route (ps)
   * - ``u_head_gate.u_icg_group33/ENA``
     - -9.5
     - -170.0
   * - ``g_entry[4].u_gate.u_icg_group16/ENA``
     - -8.3
     - -182.0
   * - ``u_slot_gate.u_icg_group1/ENA``
     - +36.3
     - (on the route after the slew repair) -269.6

Each of these paths starts at a register behind one clock gate, for example
``u_front.lookup_index[22]`` behind ``u_slot_gate``, and ends at the enable of another. The
gate's clock pin arrives about 40 ps ahead of its own registers, and with the 5% derates the
capture edge of an enable comes about 100 ps before the launch of the register it starts from.
The logic between them is 16 to 18 cells, buffers included. On placement parasitics that fits
within a few picoseconds, so the 150 to 175 ps that the route adds on these nets is the whole
miss.

The route's total guide length is 1.52 million um against 1.09 million um of half-perimeter.
1,257 nets of two or three pins are more than 40 um longer than their half-perimeter, and 571
of them lie in the band. The longest detours are on the fill bus. The buffers that bring it from
the back column stand in the band's top row at x = 153 to 192 um, and from there it runs west to
``u_slice0``'s fill pins and ``u_slice2``'s fill relays at x = 50 to 100 um (``net20622``, 140.7
um of half-perimeter, 327.2 um routed). The request data from the west column come next
(``u_front.slot_data[317]``: 103.9 um, routed 266.8 um). The pattern routes before the extra
iterations put 6,000 units of horizontal overflow in the band's top row (y = 53.0 to 54.2 um),
where these buses meet the slices' pin registers, and 14,191 in gcells over the slices that
have no horizontal capacity.

A resistance-aware route
------------------------

A diagnosis route of the same tree-stage database with ``global_route -resistance_aware``
(12 threads, outside the make chain) read much better before repair:

.. list-table::
   :header-rows: 1

   * - Route of the tree-stage database
     - Extra iterations
     - Time
     - Wire (um)
     - WNS (ps)
     - TNS (ps)
   * - the stage's first route
     - 15
     - 11 min 21 s
     - 1,332,645
     - -186.1
     - -33,560.3
   * - with ``-resistance_aware``
     - 15
     - 20 min 29 s
     - 1,301,901
     - -129.0
     - -18,057.8

It is one route of one database, not yet taken through the repair, and the stage has not been
changed for it. Taking it into the stage means running the stage again from the tree, about
3.5 hours.

Detailed route
--------------

The detailed route was started on the stage's database at -117.1 ps, which is not the nearly
met timing that a detailed route should start from. Another repair round at global route would
have taken over an hour and then ended with the same whole route, which took back most of its
gain in both rounds of this stage. The ECO on extracted wires repairs with estimates on the nets
it changes only, which took minutes on run 28's routed top.

It ran in the make chain at 12 threads, to the flow's last iteration (9), in 1 h 14 min with a
peak of 20.3 GB, and ended with no violation and no antenna net. This is the first routed top
without violations. Runs 19, 24 and 28 had left 2, 1 and 12 shorts at ``u_slice1``'s east edge,
and the edge is clean here with M6 closed over each slice and M7 closed along its edges.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 28
     - Run 33
   * - 0
     - 22,870
     - 23,259
   * - 1
     - 5,842
     - 6,291
   * - 2
     - 5,176
     - 5,467
   * - 3
     - 451
     - 525
   * - 4, 5
     - 110, 47
     - 147, 55
   * - 6 to 9
     - 25 at 6
     - 3, 3, 0

.. code-block:: text

   Detailed route: 0 violations, 0 antenna nets
   route_violations 0
   antenna_nets 0

The stage's slack figures are still the global route's estimates (-117.1 ps).

Not done
--------

The ECO, final stage, GDS and the whole sign-off run of the top were not reached in this run.
The detailed-routed database stands in the make chain's build folder, so the next step is
``make ... build/tmu_top/eco.odb`` from it.
The front's enable paths need either the route to stop adding 150 ps on them or the RTL to
start those enables earlier. The fill bus into ``u_slice0`` has about 405 ps for some 330 um of
wire from the back column, and the route's detours use it up. Its pipeline register could stand
nearer the band's middle, or ``u_slice0`` could take the bus through a relay as the north
slices do, which the 5-cycle fill target allows. None of these was changed here.
