Run 17: a buffer in the band for each far north slice pin
=========================================================

Run on the RTL of 18fb92f with run 12's slice views, 8 threads, from global placement (run 16's),
with the flow of c23490d (94a33a9 for the tree stage on). After the slice registers are moved under their pins, each north slice
pin whose net also reaches the other north slice or ends more than 100 um away along the band
gets a buffer of its own in the band under it (1,140 pins: the fill bus to ``u_slice2`` and
``u_slice3``, ``u_slice2``'s miss requests and the like). The global router now keeps 10% of M6
and M7 instead of 25%.

The first version also put a buffer on the north slices' clock pins, and the tree stage stopped
("no registers on clock northbuf_u_slice2_clk_smp_net"). Clock pins are now left out (94a33a9).
The two buffers were taken out of this run's placed database by a short script, and the tree
stage ran again on it, so that this run's placement is the fixed script's placement with two
buffers less, not a placement that the committed flow makes exactly.

::

   placed:        WNS -32.9 ps, TNS -35.2 ps, 28,989 cells
   slice taps:    209.9, 212.8 and 213.1 ps for a target of 202.8 ps; u_slice2 289.6 ps
   tree:          setup WNS -163.2 ps, hold -190.2 ps SS, -149.0 ps FF
   end of stage:  setup WNS -128.9 ps (171 endpoints), hold +16.5 ps SS, -13.1 ps FF (215
                  endpoints); 37,071 cells, 6,392 um2
   global route:  7,285 overflow after two iterations (side route), against 24,671

``u_slice2``'s clock pin arrives 87 ps after its target: the tap search found no tree buffer
near it early enough, and three tries picked the same one.

By the project's own region split of the congestion report (7,275 in its gcells):

::

   over u_slice0                   4,147   request data, u_slice2's miss requests
   band, west of x = 190 um        2,117   miss requests, results, the front's own buses
   over u_slice1                     965   three nets of repair buffers, 286 gcells each
   channel between slice rows          0   (2,085 in run 16)

The channel between the slice rows is clear. What is left has two causes. The shader side's
request data cross the descriptor SRAM on M6, the only layer across it, and the SRAM spans the
band's height, so that about 60 to 100 of those nets find no track and run over ``u_slice0``
where no horizontal layer is left. And the placement's repair strings long-wire buffers on the
straight line between a net's ends: three nets from the back column to the north slices' band
buffers have buffers in the channel between the south slices, and each of their nets runs
straight across ``u_slice1``.
