Run 23: a second repair on the whole global route, the collector's row write, and the drop above the descriptor SRAM
====================================================================================================================

Three changes that run 20's sign-off and run 22's global-route stage called for, each judged
before the next make run of the top.

Second repair at global route
-----------------------------

The global-route stage repairs on the first route's parasitics, then routes the whole block again
because an incremental route once reported congestion that a whole route did not have. In run 22
the repair took setup from -253.6 to -44.5 ps on its own incremental routes, and the second whole
route put it back at -225.2 ps (327 endpoints): the whole route takes detours of its own on the
nets that the repair had just sped up.

The stage now repairs setup and hold once more on the second route's parasitics and routes again
only the nets whose cells legalization moves. The trial took run 22's tree database (the trial
with late leaves moved, written by flow files that differ from 5aa43ea only in comments) through
the new stage at 4 threads:

.. list-table::
   :header-rows: 1

   * - End of the global-route stage
     - Run 22
     - Run 23 (second repair)
   * - Setup WNS, SS
     - -225.2 ps (327 endpoints)
     - -79.6 ps (97 endpoints)
   * - Setup TNS
     - -11,622 ps
     - -1,717 ps
   * - Hold SS / FF
     - +6.5 / -17.8 ps
     - +11.6 / +10.0 ps
   * - Slew violations
     - 229
     - 243
   * - Cells
     - 36,908
     - 36,996

The second repair started from the fill bus into ``u_slice2`` (-225.2 ps at ``fill_data[70]``) and
reached -45.6 ps on its own estimate; it resized 250 cells and inserted 72 buffers, and hold
repair inserted 52 hold buffers. Legalization moved 7 cells off a keep-out, and the incremental
route of the moved cells' nets ended without an error. The slew violations are left to the ECO,
as before.

Row write in the collector
--------------------------

Run 20's sign-off put the collector first among the top's setup misses (-363.2 ps at
``g_slice[].count``, -336.0 ps at ``read_address``, -275.4 ps at the FIFO entries' clock-gate
enables). The row write was decided from the heads of the four result queues: a count compare,
the eight-entry head mux and the row compare in each slice, then an AND across the band, whose
result drives every queue's pointers and clock-gate enables. That is a one-cycle loop across the
band's 350 um.

Each slice now keeps a flop that says whether its head belongs to the oldest quad. It is worked
out one cycle ahead for both outcomes, once for the head that stays and the current row, once for
the head that follows a pop and the next row, and the row write selects between the two. The row
write is then an AND of four flops. The collector writes each row in the same cycle as before, so
the latency figures are unchanged (``make latency``: 12 cycles for a 2x2 hit on one line, 18 for a
4x4 hit on four lines, fills 3 cycles).

Before the change landed, the new collector was simulated beside the previous one in Icarus with
random results from four slices, each in order and within its eight credits, and a reset every
37,000 cycles. Over three seeds of 200,000 cycles (298,101 row writes) the credits, the Gray write
pointer, the row writes, their data and the reorder buffer's read data never differed. The same
comparison found 154,254 and 112,111 differences on two altered copies (the next row taken as the
current one, and the two-result case taken as three). That comparison is a one-off and is not in
the repository.

On the top's RTL bench the new collector passes all twelve cases, coverage, and mutants (28 of 30,
19 of 20 in control), and the four-state run passes. One new survivor sits in the new logic: bit 16
of slice 2's next-head mux stuck at 1. It makes the flop false for one cycle on some rows, so a
row is written a cycle late when slice 2's queue holds two or more results, which the cases never
measure at the ports. The ``drain`` bench case now measures the rate at which rows are written after a slice falls
behind, and fails that mutant at 67.47 rows per 100 sampler cycles.

Result credits
--------------

A bench case written for that survivor (one slice missing while the other three run ahead, with
the shader side clocked faster than the sampler so that the response port shows the sampler's
rate) found that rows came at only 8 per 9 sampler cycles in a plain stream of hits, before and
after the change above. A slice spends a result credit at issue and got it back nine cycles
later, one pulse register at the top and one at the slice's input after the row write, against
its eight credits. The requirement's quad per sampler clock was hidden from the ``workload`` run
because the shader side, at 1.0 GHz, reads fewer rows than 8 of 9 sampler cycles give (1.0 against
1.001 per nanosecond).

The row write's look-ahead now also gives the credits: each slice's credit pulse is registered
from the next cycle's row write, so it leaves at the edge that writes the row, one cycle earlier.
A slice's next result reaches the collector's input register at least five cycles after it sees
the credit, so the freed entry is always there. The round trip is then eight cycles. The top's
bench, coverage and mutants pass with it (28 of 30, 19 of 20 in control, the same survivors), and
the previous comparison differs from it only in the credit pulses, one cycle earlier, and at 6
reset edges, where a credit for a row written in the last cycle before the reset is no longer
lost in the reset (the slice's own reset or flush then resets its count).

Drop above the descriptor SRAM
------------------------------

Run 20's static drop on VDD (2.32% against the top's 2%) was one row: 53 nodes below 0.690 V, all
on the rail at y = 51.03 um between x = 30 and 59 um, just above the descriptor SRAM's 2 um
keep-out. The core grid's M5 straps stopped at the keep-out's edge plus their own spacing, at
y = 51.012 um, 18 nm short of enclosing a via on that rail, so the rail had no via to M5 over 37 um
and was fed from its two ends. The SRAMs' grid now keeps the core straps 1 um from an SRAM instead
of 2. On the new power grid every core M5 strap over that rail has its via (at x = 28.5, 33.9, 39.3,
44.7, 50.1, 55.5 and 60.9 um). The next worst nodes in run 20 were the reorder buffer's own
supply pin (1.79% on VDD, 1.81% on VSS) and the rows west of it (1.2%), under the top's share.
The drop itself is measured again by the next sign-off run.

Not done
--------

None of the changes has been through detailed route. The collector changes, the second repair and
the power grid reach the make chain with the next run of the top.
