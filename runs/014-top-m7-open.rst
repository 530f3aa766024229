Run 14: the top with M7 open over the slices and the clock feed below them
==========================================================================

Run on the RTL of 18fb92f with run 12's slice views, 8 threads, from synthesis, with the two
routing fixes that run 13 found: the top reads the slice's LEF without its M6 obstruction and
obstructs M6 over each slice in its floorplan, and the tree stage routes a clock feed net that
crosses a slice below the slices instead.

A first attempt also lowered the top's placement density from 0.55 to 0.40, to spread the
front along the band. Its placement repair then stopped in legalization, with a collector flop
that found no site (``DPL-0017`` on ``u_front.u_collector.g_slice[2].entry[153]``), and the
density went back to 0.55 (28621da). The run was started again from synthesis.

::

   placed:        WNS -135.8 ps, 27,459 cells
   clock detour:  two feed nets, 246 um with 4 buffers and 227 um with 3
   slice taps:    pins at 448.1 to 458.0 ps for a target of 448.6 ps
   scan order:    6,876 leaf changes before, at most 2,454 after
   tree:          setup WNS -289.2 ps, hold -115.6 ps SS, -119.1 ps FF
   hold repair:   4,124 endpoints
   end of stage:  setup WNS -160.1 ps, hold -34.8 ps SS, -57.1 ps FF; 42,166 cells, 7,106 um2

The feed's repair buffers stood on the straight line from the east pin to the root, so two of
its nets crossed ``u_slice1``, and each was routed below the slices on its own: the feed now
goes down to the band and back up twice. The slices' tap target, which follows the median
register arrival, rose from 270.9 to 448.6 ps, about 180 ps of added latency on every sampler
register, and the tree stage ended 22.9 ps worse in setup and 19.6 ps worse in FF hold than run
13's. The detour should take the feed's whole crossing run of nets as one, from the last buffer
before the slices to the root.

Global route
------------

The router's capacity table now gives M7 its 4,051,481 resources over the whole die, against
1,363,425 in run 13, with M6 over the slices closed by the top's own obstructions. The stage
went into its extra overflow iterations all the same and had run 14 of them, about a minute
each, when this pass ended at 23:12; it gave no overflow figure, since the router reports one
only at the end. A side route of five iterations on the same database, with the clock NDRs
left on, was still in the router's rounds of taking NDRs off the congested clock nets when it
was stopped.

Not done: a global route that converges, and everything after it. The next changes are the
feed's detour as one piece, a placement that spreads the front along the band without the
legalizer's failure, and the north slices' nets to the back column, which cross the 11.8 um
channel.
