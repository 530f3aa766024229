Run 21: the top's ECO with every wire routed again
==================================================

Run 19's detailed route (RTL of 18fb92f) through the ECO stage of 247ca25 at 11 threads: the
repair of run 19's ECO, then every signal wire removed and the whole top routed again from the
incremental global route's guides.

Why every wire
--------------

Run 19's ECO removed only the wires of the nets that its repair had changed (3,029 new or resized
cells). The router still assigned tracks to every guide (217,318 vertical wires against 213,482
in the first route) and met 11,265 violations at a tenth of its first iteration, where the first
route had 4,316. It was stopped there. Kept wires cost more than they saved, so the top now
routes every wire again, as the slice does, and the stage saves its repaired database
(``eco_repaired.odb``) before the router starts.

What the run did
----------------

The repair repeated run 19's exactly (setup -363.2 to -81.3 ps on its own estimate, 2 hold
buffers before the staging clock gates stopped it). The detailed route then converged much worse
than the first route on the same placement:

.. list-table::
   :header-rows: 1

   * - Iteration
     - First route (run 19), violations, minutes at 14 threads
     - ECO route (run 21), violations, minutes at 11 threads
   * - 0
     - 25,437, 31
     - 40,051, 48
   * - 1
     - 9,563, 36
     - 19,636, 55
   * - 2
     - 8,708, 14
     - 18,813, 22
   * - 3
     - 2,218, 12
     - 12,126 at 80%, then stopped

In its fourth iteration, at 14:24, the kernel killed the router for memory (22.1 GB resident),
while side runs (runs 20 and 22) were sharing the machine. No ECO database was written. The
repair's cells (364 buffers from the electrical repair alone, 2,032 cells resized) fill the
band's congested middle further, and the router needs more passes there than it had on the
first route.

What follows
------------

The ECO of this placement is not worth finishing: its route would take longer than the first
one, and the placement itself is what run 22 changes. The next top run should leave the ECO
less to do, so that its route starts close to a clean one, and the ECO should run with the
machine to itself.
