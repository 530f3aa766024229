Run 32: the top's global-route detours
======================================

Run 31's first global route of the top needed 47 extra iterations and read -1,671.7 ps before
repair, against -99.2 ps after the tree. This run traced both on run 31's tree-stage database,
changed the floorplan, the north slices' band buffers and the late-leaf retap, and took the top
from its floorplan to the first global route again in folders of its own (12 threads), with the
slice of run 31.

Diagnosis on run 31's database
------------------------------

A global route without extra iterations (``-congestion_iterations 0 -allow_congestion``) takes
21 seconds and leaves the overflow where the pattern routes put it. On run 31's tree stage it
left 22,145 overflowed units in 10,063 gcells, in two places:

.. code-block:: text

   over the slices, horizontal, in gcells of no capacity   12,900
   the band, horizontal                                     8,639   (5,985 at y = 50 to 55 um)

Timed on that route, setup was only 67 ps short, at ``u_l2_side.u_miss_arbiter.g_queue[2]``.
The nets behind the first group were ``u_slice2``'s miss and fill requests. The band buffer that
each north-slice pin with a far end gets stood under ``u_slice2``'s pins, and the arbiter's
registers for ``u_slice2`` stood near the top of the back column (y = 204 to 222 um), where global
placement had put them before the band buffers went in. The route then ran down over
``u_slice0``, east along the band and up the back column again, about 550 um, and repair had put
its buffers in the channel between the south slices, from where the pattern routes crossed
``u_slice1`` horizontally:

.. code-block:: text

   net22684  wire22700/Y (197.9, 195.8) -> g_queue[2].entry[3]/D (369.7, 214.7)
   rebuffer23789 at (198.5, 110.4), fed from northbuf_u_slice2_miss_addr_8_ at (193.9, 54.8)

The second group is the band's top row, where the fill bus, the dispatch buses and the slice pin
registers all meet.

The worst endpoint after the tree was ``scan_out[29]``, ``u_slice2``'s last chain. The south-edge
pins were spread over the edge in port order, so its port stood at x = 276 um, 230 um east of
the slice's pin.

Changes
-------

- ``flow/tmu_top/slice_registers.tcl``: a north-slice net whose other ends all lie in the back
  column gets no band buffer and keeps the channel between the slice rows (45 nets).
- ``flow/tmu_top/floorplan.tcl``: the slices' chain ports stand below their column's slice scan
  pins, and the resets, ``scan_en``, ``scan_mode`` and the top's own chains between the two groups.
- ``flow/block_taps.tcl``: a late leaf more than one chain spacing (80 um) from the centre of its
  sinks moves there before it is retapped. The first tree of this run left ``wire23085``, a
  repeater of the builder's, in the band 145 um from the clock gate it drives, and the retap chain
  ended at the repeater. That gate's 16 L2 fill input registers came out 180 ps after their
  neighbours at FF (``icg_group20`` at 529.6 ps, ``icg_group21`` at 349.7 ps), the tree stage's
  hold repair stopped after 309 buffers at -77.0 ps, and 52 endpoints missed hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 31
     - Run 32, first tree
     - Run 32
   * - Placed
     - -23.1 ps, 30,644 cells
     - +2.2 ps, 30,501 cells
     - the same database
   * - Tree stage, setup
     - -99.2 ps (66 endpoints)
     - -22.0 ps (18)
     - -23.3 ps (17)
   * - Tree stage, hold SS / FF
     - +10.3 / +8.8 ps
     - -18.8 / -77.0 ps (52 endpoints)
     - +10.0 / +9.6 ps
   * - Hold buffers
     - 4,594
     - 309
     - 4,743
   * - First global route
     - 0 overflow after 47 extra iterations, -1,671.7 ps
     - (diagnosis route below)
     - 0 overflow after 61 extra iterations, -3,150.8 ps, hold -566.4 / -635.7 ps,
       2,933 slew misses

The initial overflow did not fall. Without extra iterations the first tree's database left
26,827 units (14,091 over the slices, 12,163 in the band), against run 31's 22,145. Over the
slices the capacity-0 overflow now comes from the fill bus's repair buffers at the foot of the
channel between the south slices (x = 192 to 198 um, y = 56 to 59 um), whose nets to ``u_slice0``
were pattern-routed over the slice.

A full global route of the first tree's database (4 threads, 62 extra iterations, 1,431,039 um)
shows where the -3 ns comes from: the request FIFO's data, from the storage in the west column to
``u_front.slot_data`` east of the descriptor SRAM, against the 888 ps bound on that crossing:

.. code-block:: text

   u_front.slot_data[297]$_DFF_P_/D  required 527.0  arrival 1613.2  slack -1086.2
     wire20184/Y (BUFx6f, at 21.1, 72.6)  121.5 fF   slew 3838 ps  wire 1279.6 ps

That net's endpoints are 66 um apart, and its global route spans x = 21 to 192 um and y = 5 to
226 um: up the west column, east along the channel between the slice rows and down the channel
between the south slices. The route detours the nets that cross the band's west end, where the
two SRAMs leave M6 and a 7 um row above them. Of the 596 nets that cross x = 42 um in the band
on horizontal layers, 331 join cells of the front's own level. Global placement had put 1,449 of
those cells, and about 400 of the collector's, west of the descriptor SRAM, between it and the
west column, so their nets cross the SRAM's span as well.

Global-route settings tried on the second tree's database, each once:

.. list-table::
   :header-rows: 1

   * - Setting
     - Result
   * - CUGR (``-use_cugr``)
     - 1 min 23 s, but 62,828 units of wire overflow left, setup -3,928.1 ps
   * - ``-critical_nets_percentage 10``, on placement parasitics
     - 61 extra iterations (38 min), setup -3,185.7 ps, hold -1,066.9 ps
   * - M2 to M5 adjusted by 0.15 instead of 0.25
     - 57 extra iterations (39 min), setup -3,126.2 ps, hold -987.4 ps
   * - Fence of the front starting east of the descriptor SRAM (x = 61.2 um)
     - the detailed placer crashed (segmentation fault in its group placement) on the repaired
       placement, whose registers under ``u_slice0``'s west pins stand outside that fence
   * - No rows in the band west of the descriptor SRAM, cells moved off that corner before each
       legalization
     - global placement still filled the corner, and the detailed placer could not place
       ``u_front.descriptor_write_data[24]`` (DPL-0017)
   * - The same fence with a second box over the row above the descriptor SRAM
     - the same crash as the first fence
   * - Fence of the front starting at the descriptor SRAM's west edge (x = 25.9 um)
     - the detailed placer could not place ``u_front.descriptor_write_data[248]`` (DPL-0017)

Run 33
------

Run 33 is the make chain from the floorplan with these changes, the chain ports now right below
the slice scan pins and over the descriptor SRAM on M5, so that their nets no longer jog across
the band's west end. Placed, it reads -1.3 ps (30,477 cells), and its tree stage -47.7 ps
(41 endpoints) with hold at +10.1 ps at SS and +9.2 ps at FF (37,161 cells, 156 slew misses).
Its global-route stage then ran in the make chain (12 threads). Its first global route cleared
the overflow after 15 extra iterations in 10 min 21 s (1,332,645 um) and reads -186.1 ps
(488 endpoints), hold -38.9 ps at SS and -42.4 ps at FF, with 2,336 slew and 8 capacitance
misses, against run 32's -3,150.8 ps after 61 iterations and run 31's -1,671.7 ps after 47:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:10:21
   stage route_global_first
   wns_ps -186.1
   hold_wns_SS_ps -38.9
   hold_wns_FF_ps -42.4

A diagnosis route of the same tree-stage database at 3 threads needed 23 extra iterations and
read -275.5 ps, worst at the request FIFO's head-gate enables, with the crossing into
``u_front.slot_data`` met by 82 ps or more. The only change between runs 32 and 33 is where the
40 chain ports of ``u_slice0`` and ``u_slice2`` stand. One route of each does not show whether
that change or the route's sensitivity to any change made the difference.

A full global route of run 33's placed database, before the tree (3 threads, ideal clocks),
converged after 12 extra iterations in 6 min 10 s (1,243,328 um) and read -174.9 ps, with the
request data into ``u_front.slot_data`` at +435 ps or more. The tree stage adds about 6,700
cells and its clock nets (1,339 in run 32, routed on M4 and above, against 71 before the tree).
In run 33 it has 4,891 hold buffers, 2,412 of them in the back column, 1,367 in the west column,
940 in the band east of x = 62 um and 172 west of it, and 1,453 clock cells, 318 of them in the
west column and 102 at the band's west end. With them the route went wrong in runs 31 and 32
and not in run 33. The band's west end stays the place with the least room, and the top's
route is near its limit there.

Not done
--------

Run 32's global-route stage was stopped in its first repair, which had run for over two hours
on the -3,150.8 ps route. Run 33's global-route stage was stopped in its first repair, when the
slew repair had resized 1,501 cells and put 605 buffers on 635 nets and the setup repair had
started at -269.6 ps (418 endpoints, worst ``u_front.u_request_read.u_slot_gate.u_icg_group1/ENA``)
without a further report line in 15 minutes. So no global-route database of run 33 was written,
and its detailed route, ECO, GDS and the whole sign-off run of the top were not
reached. The chain-port change was judged before run 33's route on the initial overflow of the
placed database only (2,323 units at the band's west end against 2,372).
