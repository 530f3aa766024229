Run 22: the top spread out, and its tree balanced against the platform's clock RC
=================================================================================

Run 18's floorplan and power grid (RTL of 18fb92f, run 12's slice views), placed again and
given a new tree at 3 threads, with the causes that runs 19 and 20 showed.

Settings
--------

- Placement density 0.35 instead of 0.55. At 0.55 the front filled up to 78% of a 10 um bin in
  the band's middle, while the band's east half stayed empty (run 19).
- The north slices' band buffers are 12x instead of 4x. In run 20 a 4x buffer drove the fill bus
  over the south slice to ``u_slice2``'s pin through 279.5 ps of wire at 839.6 ps slew, which
  made the fill bus the worst path across the slice boundary (-247.5 ps).
- The tree builder clusters the clock-gate copies, which it takes for macros, eight at a time
  within 50 um. Left to itself it grouped them four at a time within 339 um (run 19's log:
  ``Macro sinks will be clustered in groups of up to 4 and with maximum cluster diameter of
  339.1 um``).

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage (placement parasitics)
     - Run 18 (density 0.55)
     - Run 22
   * - Placed, setup WNS
     - -142.2 ps
     - -2.1 ps (TNS -3.9 ps)
   * - After the tree and its repair, setup WNS
     - -137.4 ps
     - -105.8 ps (198 endpoints)
   * - After the tree, hold SS / FF
     - -75.9 / -108.8 ps
     - +11.9 / -11.9 ps
   * - Cells
     - 35,584
     - 38,088

The hold repair got through this time and put in 6,230 buffers, where run 18's stopped after
81 and run 19's side run at density 0.35 after 6. The first global route of the stage converged with no overflow after 29 extra iterations, but
on its parasitics the top reads -577.8 ps (1,478 endpoints) with 1,084 slew violations; the
stage's repair was still running when this record was written.

Why the back column is late
---------------------------

Run 20's sign-off measured the L2 port registers 182 ps after the mean, against 44.4 ps. In the
tree stage every late register sits in the back column (``u_l2_side``), on leaves that the
builder strings on long wires from branch points in the band's middle, through repeaters that its
net repair added (``clkbuf_3_7_1`` to ``wire23695`` 173.5 ps, then 58.3 ps, then the leaf
141.2 ps, in the falling edge at SS). The flow estimated clock wires as M5
(``set_wire_rc -clock -layer M5``), whose resistance is 0.38 of the platform's clock RC, and on
that estimate these leaves looked nearly balanced. On run 19's extracted wires the back column's
registers reach 800 to 850 ps against a bulk at 550 to 750 ps, as the platform's RC predicts at
the tree stage.

Three tree trials on run 22's placement, counted with the platform's clock RC (``clk_smp``
registers by arrival at SS, in 50 ps bins, at the tree stage):

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers
     - Setup WNS
     - Hold SS / FF, hold TNS
   * - M5 estimate, no retap (run 22 itself)
     - 550 to 900 ps, about 1,000 after 750 ps
     - -168.2 ps (M5 estimate)
     - -190.7 / -145.2 ps, -88.2 ns (M5 estimate)
   * - M5 estimate, late leaves moved (60 ps)
     - 450 to 800 ps: 11 leaves moved, balanced on the M5 estimate and early by 84 to 135 ps on
       the platform's
     - -191.9 ps (M5 estimate)
     - -134.0 / -103.6 ps, -51.7 ns (M5 estimate)
   * - Platform RC, no retap
     - 550 to 900 ps
     - -208.7 ps
     - -294.3 / -242.9 ps, -143.7 ns
   * - Platform RC, late leaves moved (40 ps)
     - 550 to 700 ps: 5,091 of 5,363 between 600 and 700 ps; 44 leaves moved
     - -188.3 ps
     - -136.7 / -103.0 ps, -68.4 ns

A leaf whose sinks are more than 40 ps after the median of their kind is taken off its net and
fed by a chain of its own from the nearest tree point that is early enough, and its sinks are
measured after each try (``retap_late_leaves`` in ``flow/block_taps.tcl``). The committed flow
now estimates the top's clock wires with the platform's RC and moves late leaves at 40 ps.

The last trial was taken through the whole tree stage. Its repair put in 4,864 hold buffers and
met hold at both corners, where run 22's 6,230 had left -11.9 ps at FF:

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - Run 22 (M5 estimate)
     - Platform RC, late leaves moved
   * - Setup WNS, SS
     - -105.8 ps (198 endpoints)
     - -141.1 ps (101 endpoints), worst ``u_l2_side.u_staging.request_entry``
   * - Hold SS / FF
     - +11.9 / -11.9 ps
     - +10.5 / +7.3 ps, none failing
   * - Slew violations
     - 120
     - 110
   * - Cells
     - 38,088
     - 35,882

The two setup figures rest on different clock estimates, so they are not compared.

The trial's global-route stage was started at 15:27 at 8 threads. Its first route converged
with no overflow after 20 extra iterations (1,337,310 um). On its parasitics setup stands at
-281.9 ps (1,821 endpoints) with 1,118 slew violations, against -577.8 ps on run 22's own tree
and -295.8 ps on run 19's first route, and hold at -3.9 ps SS and -12.5 ps FF (47 endpoints)
against -38.2 and -83.0 ps in run 19. The stage then ran to its end in 57 minutes. Its setup
repair took -253.6 to -44.5 ps, and its hold repair met its margin with 255 buffers in a few
minutes, where run 19's took 47 minutes for 3. The second whole route converged too (no
overflow after 18 extra iterations, 1,336,559 um):

.. list-table::
   :header-rows: 1

   * - End of the global-route stage
     - Run 19
     - Tree trial on run 22's placement
   * - Setup WNS, SS
     - -243.9 ps (869 endpoints)
     - -225.2 ps (327 endpoints, TNS -11.6 ns)
   * - Hold SS / FF
     - -76.0 / -117.5 ps (443 endpoints)
     - +6.5 / -17.8 ps (6 endpoints, TNS -36.9 ps)
   * - Slew violations
     - 304
     - 229
   * - Cells
     - 38,695
     - 36,908

Its database was written by the trial's flow files, which differ from the committed
ones only in comments; a later run may take it on from here or place again from the committed
settings.

Not done
--------

None of the trials was routed. The tree with moved leaves still has to be judged after global
route and on extracted wires, and whether the platform's RC holds for its short chains is not
known. The 6,230 hold buffers of run 22's repair were put in on the M5 estimate.
