Run 13: the top on the routed slice's views, stopped in global route
====================================================================

Run on the RTL of 18fb92f, which holds both changes that run 11 called for (the request FIFO's
entry gates and the descriptor cache's registered fill victim), with run 10's routed slice
views written one corner per session, 8 threads. Three flow changes came with it: the front's
fence spans the whole south band, the scan chains are reordered by the tree's leaf nets once the
tree is built, and the tree stage saves its database before repair.

::

   synthesis:     23,664 cells
   floorplan:     8,583 flops swapped to scan flops; fences: u_shader_side 6,409 cells,
                  u_front 13,664, u_l2_side 3,403
   place_repaired: WNS -39.5 ps
   placed:        WNS -131.0 ps (TNS -624.2 ps), 27,482 cells, 5,297 um2

The placed stage's last repair removed 25 buffers, some of them on the fill bus, and left one
``BUFx24`` driving ``fill_data[90]`` of all four slices through 135 fF: 2.26 ns of slew at
``u_slice2``'s pin and -131.0 ps. The tree stage's design repair rebuffers it.

The wider fence did not spread the front. After the tree, the band's cells between x = 60 and
180 um fill 50 to 78% of each 20 x 10 um bin, while its east half stays nearly empty: global
placement keeps the front beside its SRAMs at the west end and under the slices' pins
(``tmu_top_cts_13.png``, drawn by ``flow/picture.py`` from a DEF of the tree stage's database).

Clock tree
----------

::

   gates:         67 split into 671 copies of at most 16 registers within 20 um
   slice taps:    pins at 272.3 to 281.3 ps for a target of 270.9 ps (u_slice2 10.4 ps
                  late after its third try)
   scan order:    6,927 leaf changes along the chains before, at most 2,445 after,
                  47 buffers of the old chains removed
   tree:          setup WNS -258.5 ps (905 endpoints), hold -83.1 ps SS, -94.9 ps FF
   hold repair:   3,934 endpoints, 9,462 hold buffers
   end of stage:  setup WNS -137.2 ps (228 endpoints, TNS -7,699 ps), hold -7.5 ps SS,
                  -37.5 ps FF; 41,589 cells, 7,053 um2; 40 minutes

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run 11
     - Run 13
   * - Hold endpoints repaired
     - 6,720
     - 3,934
   * - Hold buffers
     - 12,659
     - 9,462
   * - Setup WNS at the end
     - -187.2 ps
     - -137.2 ps
   * - Hold WNS at the end, SS / FF
     - -35.8 / -51.4 ps
     - -7.5 / -37.5 ps
   * - Stage time
     - 107 minutes
     - 40 minutes

The worst paths after the tree still end on clock-gate enables. The descriptor cache's entry
gates now start from ``descriptor_write_index`` and go through the write's index compare, 13
gates and a fanout tree to the gate copies (-244.9 ps); the collector's entry gates start from
a slice's entry count (-236.2 ps). In both, the gate's clock pin is 168 ps ahead of the
launching register, since each copy drives its registers through two buffers of its own tree,
and the gate's setup time is 50 to 60 ps. The fill bus into ``u_slice2`` missed by -258.5 ps.

An option tried on run 11's placement and taken back: clustering the clock gates as the
registers are (``-macro_clustering_size 10 -macro_clustering_max_diameter 50`` in place of the
builder's four within 339 um) gave setup -478.4 ps and FF hold -116.5 ps after the tree,
against -437.5 and -95.2 ps.

Global route
------------

Global route ran 18 of its extra iterations in about 50 minutes without reaching zero overflow
and was stopped, as run 11's was. Routes of a few seconds on the tree's database, with no extra
iterations, then looked for the cause:

.. list-table::
   :header-rows: 1

   * - Setting
     - First-pass overflow
   * - As run (layer adjustment 0.25, clock NDRs)
     - 402,290
   * - M7 adjustment 0
     - 393,066
   * - Adjustment 0.15 on all layers, M7 0, no NDRs
     - 372,474
   * - No NDRs, grid origin moved
     - 399,940
   * - Macro extension 0
     - 403,100
   * - CUGR in place of FastRoute
     - 237,400 (28,717 nets with overflow after its maze stage)
   * - Slice LEF without its M6 obstruction, which the top puts back as its own
     - 237,671

Global route's own capacity table gave the cause. M2 to M7 have about 1.36 to 2.40 million
resources each with the slices in place, and 4.05 million on M7 once the slices are removed:
the router closes M7 over every slice, although the slice's LEF obstructs only M1 to M6. An
SRAM, obstructed on M1 to M4, closes M5 in the same way. M7 is the top's only layer over the
slices, so every net to a north slice had to reach it through the 11.8 um channel between the
south and north slices and the columns beside them, and nearly every net from the band to a
north slice overflowed. With the M6 obstruction taken out of the LEF that the top reads and
put back over each slice as an obstruction of the top's own, M7 has its 4.05 million again and
M6 over the slices stays closed. The flow now does this (``flow/block_lef.py`` and
``flow/tmu_top/floorplan.tcl``, cdda3ab). Its first-pass overflow is 237,671; after five
extra iterations 12,409 gcells overflow by 44,285 in all, and after ten 12,350 by 45,155, so
the route still does not converge.

Of those 45,155, 22,410 are on one net: the clock's feed from the east pin to the tree's root
(``wire22209`` at (377, 129) um to ``wire22208`` at (198, 125) um). The builder puts the root
at the middle of the sinks, in the channel between the south slices, and its clock-net repair
strings the feed's buffers on the straight line from the pin, across ``u_slice1``, where no
horizontal layer is left. Of the rest, 7,528 lie in the band below its top row, 2,947 in the
band's top row under the south slices' pins, 2,352 in the west column and about 8,600 over the
slices, on the north slices' nets to the back column (``miss_addr``, ``fill_req_entry``,
``fill_landed_valid``) and on nets of the band's packed west end.

The tree stage now routes such a feed net below the slices instead
(``route_clock_feeds_around_blocks`` in ``flow/block_taps.tcl``, called after the tree): down
from the driver to 5 um below the lowest slice, along the band and up to the load, with a
buffer every 80 um. On run 13's tree database, with M7 open, it turned the feed's net into a
343 um detour of 5 buffers, and after five extra iterations 12,385 gcells overflowed by 23,671
in all, against 44,285 without it: 10,955 over the slices, 6,911 in the band, 2,942 in the
band's top row, 2,079 in the west column and 782 in the channel. The nets left over the slices
(660 of them) are mostly the north and west slices' nets to the back column (``miss_addr``,
``fill_req_entry``, ``fill_landed_valid``, ``fill_valid``) and the shader clock's tree root in
the west column. This too was tried only on the tree's database, with the slice LEF changed
in that session; the detour's extra clock latency (about 160 um of wire and 5 buffers for the
whole sampler tree) has not been timed.

Not done in this run: a global route that converges, detailed route, ECO, GDS and sign-off of
the top. The top has been placed and its tree built with both RTL changes,
so the next placement starts from these figures.
