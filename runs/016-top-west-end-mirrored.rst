Run 16: SRAMs at the band's west end mirrored, slice registers under their pins
===============================================================================

Run on the RTL of 18fb92f with run 12's slice views, 8 threads, from the floorplan, with the
flow of 528845d. Two changes answer run 15's overflow. The descriptor SRAM and the reorder
buffer are mirrored (MY), so that their pins face the front logic east of them. After global
placement every register on a slice pin's net, with the buffers or inverters before it, is moved
along the band under the pin (2,040 cells under 1,064 pins), so that a north slice's net can run
along the band and straight up on M7.

A first try of the second change moved 90 cells only: a register's output also feeds the next
flop's scan input, so its net had two other ends. Scan inputs are no longer counted.

A region adjustment that kept 80% of the horizontal layers in the channel between the slice
rows from the router was tried on run 15's tree database first and taken out: with it the
router counted 38.8 M resources on M4, against 1.36 M, and ended two iterations at 179,906
overflow.

::

   placed:        WNS -112.2 ps, TNS -524.7 ps, 27,477 cells
   tree:          setup WNS -185.7 ps, hold -191.6 ps SS, -149.6 ps FF
   end of stage:  setup WNS -77.4 ps (57 endpoints), hold -47.2 ps SS, -81.7 ps FF (410
                  endpoints); 33,742 cells, 6,028 um2
   global route:  24,671 overflow after two iterations (side route), against 37,826

The hold repair of the tree stage stopped at its buffer limit with 410 endpoints open, most of
them ``l2_fill_data`` inputs, whose registers are clocked about 120 ps after the mean.

By the project's own region split of the congestion report (15,322 in its gcells, 17,347 in
run 15):

::

   band, west of x = 190 um        4,637   miss requests, results, the front's own buses
   over u_slice1 and u_slice3      5,168   in gcells with no horizontal capacity
   over u_slice0                   3,225   request data beside the descriptor SRAM
   channel between slice rows      2,085   the fill bus, u_slice2's miss requests

The channel between the slice rows now held the fill bus: after repair each bit's net reaches
both north slices from one buffer in the band, and the router ran its branch between them along
that channel (177 um for bit 180). ``u_slice2``'s miss requests to the back column ran along it
as well. At the band's west end the request data still crosses the descriptor SRAM on M6, the
only layer across it, and spills over ``u_slice0``.

The flow's own global route of this database was left running beside run 17 and is recorded
there.
