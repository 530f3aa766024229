Run 38: the top's DRC on run 37's layout, and a route repair after the ECO
==========================================================================

The build folder of runs 35 to 37 was lost with its machine, so both levels were built again by
``make`` at 12 threads from the flow files of b15802e, with the swap and final stages reading the
name of the routed stage (the ECO's unless told otherwise), as committed in 7c49b4d. The sign-off command's ``drc`` check then ran on the top's GDS, and a
new route-repair stage ran on a copy of the top's ECO database, in a scratch folder.

The rebuild repeats runs 35 and 37
----------------------------------

Every figure that the stages print came out as in runs 35 and 37:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figures
   * - slice, detailed route
     - 17,284, 2,094, 1,282, 37, 0 violations by pass
   * - slice, final
     - 67,862 cells, 9,056.1 um2; the final report's setup +7.7 ps at SS, hold +11.9 ps at SS
       and +3.2 ps at FF
   * - top, detailed route
     - 24,446, 6,243, 5,755, 495, 82, 28, 20, 20 violations by pass
   * - top, ECO
     - 467 new or resized cells; its route of every wire 25,896, 6,881, 6,487, 732, 251, 156, 94
   * - top, final
     - 39,398 cells, 6,984.9 um2; the final report's setup -44.3 ps at SS (36 endpoints), hold
       +4.3 ps at SS and +2.5 ps at FF, 26 slew misses

The top's DRC
-------------

``signoff run signoff/tmu_top.toml --only drc -j 12 --out build/signoff/top_drc_base`` (signoff
1.6d), on the rebuilt top's ``final.gds``:

.. code-block:: text

   signoff 1.6d: tmu_top (block, asap7)
   FAIL  drc          3 of 8 items passed, 2550 s
     fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (59.65, 48.54),
       (59.65, 48.54), (59.43, 49.84) and 1 more
     fail rule/M7.AUX.3: 1 of 'M7 may not bend' at (230.15, 55.92)
     fail rule/M7.S.1: 2 of 'Min. horizontal spacing between M7 : 32nm' at (90.56, 142.54),
       (90.55, 142.54)
     fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (59.65, 48.54)
     fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (65.05, 46.19)
     note: the deck ran on 378 of the die's 1890 windows; --seed draws others
     note: 221501 markers lie in 19 rules that stock blocks break too, and are not judged

Each of the 9 markers lies on one of the 94 violations that the ECO's route leaves, which the
router's own report names. The deck checks 378 of the die's 1,890 windows; which of the
other router violations lie outside them was not counted.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Deck rule, place
     - Router violation there
   * - ``M4.S.2`` at (59.65, 48.54)
     - cut spacing on V4 between ``u_front.cell14680`` and ``u_front.cell14719`` at (59.640,
       48.528), in the band's west end just north of the descriptor SRAM, where most of the 94
       lie
   * - ``M7.AUX.3`` (M7 may not bend) at (230.15, 55.92)
     - short between ``relay_fill_data[545]`` and VSS: the net's M7 wire at x = 230.144 to
       230.176 um runs from y = 55.936 to 229.088 um over ``u_slice1``, 8 nm into the VSS strap
       at 229.608 to 230.152 um, so the merged shape bends
   * - ``M7.S.1`` at (90.56, 142.54)
     - spacing between ``relay_fill_data[128]`` and VDD: the net's M7 wire at x = 90.560 to
       90.592 um over ``u_slice0`` lies 8 nm from the VDD strap at 90.008 to 90.552 um
   * - ``M4.S.2`` at (59.43 and 59.46, 49.84)
     - end-of-line spacing on M4 between ``u_front.cell14376`` and ``net30927``
   * - ``V4.S.1-2-3`` at (59.65, 48.54)
     - the same V4 cut-spacing violation as the first ``M4.S.2`` markers
   * - ``V5.S.1-2-3`` at (65.05, 46.19)
     - cut spacing on V5 at ``u_front.cell18800[1]``

Both M7 wires belong to the north slices' fill relays, which cross the south slices on M7, the
top's only layer over a slice. Each lies on the M7 track next to a supply strap, which the strap
leaves only 8 nm from its edge.

Route repair
------------

A new stage after the ECO (``flow/route_repair.tcl``) removes the wires of the nets that the ECO
route's report names and routes them again around every other wire, each round in a session of
its own. A round that the router stops with DRT-1231 (a pin without access point) is run again
with that pin's net rerouted too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Database
     - Result
   * - a scratch copy of the slice's routed database, with the report of its route's fourth
       pass (37 violations on 25 nets), 4 threads
     - first attempt stopped in the third pass with DRT-1231 on
       ``u_pending_queue.g_entry[1].entry[140]$_DFF_P_/SI``; the second, with that net too,
       ended clean: 174, 24, 2, 2, 0 violations by pass
   * - the top's ECO database (94 violations on 58 nets), 12 threads, end iteration 7
     - first attempt stopped in its first pass with DRT-1231 on
       ``relay_fill_data[175]$_DFF_P_/SE`` (net ``scan_en_tree0_255``), as the ECO's
       changed-nets route did in run 37; the second left 2,162, 250, 137, 94, 16 and 16
       violations, and the kernel killed OpenROAD at 49 GB in the seventh pass
   * - the same, end iteration 5
     - started, and stopped by hand in its second attempt to leave the cores to the DRC; not
       run to its end

After the sixth pass the 16 violations still hold both M7 wires, on the same tracks beside the
straps, and the rest lie in the band's west end (59 um east, 48 um north) and at ``u_slice0``'s
south edge (90.5 um east, 57.9 um north, on M6). The repair therefore does not clear the deck's
items. Why the router keeps both fill wires on the tracks beside the straps has not been
examined; a full M7 over the south slices, where the global route counts a track beside a strap
as free, is a guess that no run has tested.

The top's swap and final stages still start from the ECO's database: the route repair has not
been taken through extraction, swaps, GDS and sign-off on the top, so its route is not in the
top's chain yet. The Makefile names it for no level.

Not done
--------

No whole sign-off run. The DRC items, the 94 route violations and the LVS shorts stay open. The
M7 resource over the south slices (fewer or narrower straps over a slice, or the fill relays'
wires spread over more tracks) has not been tried.
