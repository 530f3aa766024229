Run 24: run 22's tree trial detailed-routed and extracted
=========================================================

Run 22's tree trial (platform clock RC, late leaves moved) from its global-route stage, through
detailed route at 8 threads and extraction, with the flow of 54e3735 (the route and extraction
scripts are those of 5aa43ea). This database has neither the second repair of run 23 nor its
collector, and it is not taken further: it answers whether the tree holds on extracted wires and
what the top's routed misses are.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 20,386
     - 49
   * - 1
     - 5,192
     - 60
   * - 2
     - 4,710
     - 17
   * - 3
     - 272
     - 10
   * - 4 to 10
     - 54, 15, 15, 5, 5, 1, 1
     - 9
   * - end
     - 1
     -

The route took 2 h 42 min with the tree and global-route stages of other runs beside it, and
15.4 GB. It left one violation, at the same place as run 19's two:

.. code-block:: text

   violation type: Short
   	srcs: obstruction:  net:net22218
   	bbox = (365.8130, 71.7440) - (365.9390, 71.7760) on Layer M6

``net22218`` is a fill bus bit (``u_slice1/fill_data[486]``), driven from a repeater in the back
column at (376.1, 81.3) um. The router dropped to M6 on an M7 track 0.7 um inside ``u_slice1``'s
east edge (366.55 um), where M6 is the slice's obstruction. The back column's side of that
edge carries the whole fill bus down to the band, so the few M7 tracks between the slice and the
back column's fence are taken. No antenna net.

Extracted timing
----------------

.. list-table::
   :header-rows: 1

   * - SS unless marked
     - Global-route estimate
     - Extracted
   * - Setup WNS
     - -225.2 ps (326 endpoints)
     - -222.6 ps (626 endpoints)
   * - Setup TNS
     - -11,580 ps
     - -31,463 ps
   * - Hold SS / FF
     - +6.5 / -17.8 ps
     - -1.7 / -6.2 ps (8 endpoints, scan inputs of collector, staging and descriptor registers)
   * - Slew violations
     - 229
     - 816
   * - Capacitance violations
     - 0
     - 1

The tree holds on extracted wires. Of the 5,363 sampler registers, 5,181 are clocked between 550
and 650 ps, 131 between 650 and 700 ps and 51 earlier, against 600 to 700 ps estimated with the
platform's clock RC in run 22 (run 20's tree: 550 to 850 ps). Hold at FF went from -151.3 ps in
run 20 to -6.2 ps, before any ECO.

The setup misses by group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst
     - Where
   * - 40
     - -222.6 ps
     - fill bus into ``u_slice2``
   * - 140
     - -148.1 ps
     - enables of the descriptor cache entries' clock gates
   * - 101
     - -135.8 ps
     - collector (the previous collector: FIFO clock-gate enables, counts, pointers)
   * - 181
     - -108.3 ps
     - ``px_descriptor`` dispatch registers
   * - 44
     - -106.8 ps
     - enables of the request FIFO read side's clock gates
   * - 7
     - -102.3 ps
     - fill bus into ``u_slice3``
   * - 113
     - -131.4 ps
     - others, among them the reorder buffer's Gray write pointer and ``u_slice2/miss_credit``

The worst path shows why the north slices' fill bus is the hardest. Its last repeater sits in the
band's top row under ``u_slice2``'s pin, and from there the wire runs 180 um straight up over
``u_slice0`` on M7, where no cell can stand:

.. code-block:: text

     1   75.0   18.2   67.6 1165.8 v northbuf_u_slice2_fill_data_70_/Y (BUFx12f_ASAP7_75t_L)
                957.8  318.2 1484.0 v u_slice2/fill_data[70] (tmu_slice)

Along the band, from the bus register in the back column, three 16x repeaters take 346 ps, one
hop alone 206 ps. The launch and capture clocks are balanced (the bus register at 625.8 ps, the
slice's clock pin at 374.8 ps plus the slice's own insertion delay). Repair at global route
brought this path to -45.6 ps on its estimate (run 23), so a routed ECO may close it, but the
318 ps of wire above the south slice cannot be buffered. The fill path has one cycle to spare
against the five-cycle bound (three cycles from the staging read to the bank write). A
register for each north slice under its pins in the band would take the vertical wire alone into
a cycle, and is the change to make if the routed database of the make chain still misses there.
It changes the plan's fill path and needs the plan's review first.

The slew misses are nearly all data nets of the front, up to 598.9 ps at 320 ps (``u_front``'s
head and descriptor write data), which repair on the global route did not see. They are the
ECO's to fix, and so are the next two groups, whose worst paths are small cells on routed wires:

.. code-block:: text

     1   19.8  253.0  216.8  931.6 ^ u_front.cell27778/Y (OAI22x1_ASAP7_75t_SL)
         (descriptor write index to a descriptor cache entry's clock-gate enable, -148.1 ps)
     6   26.6  261.5  160.8  751.2 v u_front.u_descriptor_cache.g_lookup[0].head_select[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   20.4  319.8  150.0 1444.6 ^ u_front.cell23492/Y (OR3x1_ASAP7_75t_R)
         (descriptor cache lookup to px_descriptor[90], -108.3 ps)

The clock-gate enable path also pays for its gate's early clock: the entry's gate is clocked at
459.8 ps, the launching register at 619.4 ps.

Not done
--------

No ECO, final stage or sign-off run on this database. The M6 short at ``u_slice1``'s east edge
has now come back in two routes; its fix (keeping the router's M6 and M7 use off the slice's edge)
is not written yet.
