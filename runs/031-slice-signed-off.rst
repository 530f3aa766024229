Run 31: the slice signed off again, the top restarted on its views
=================================================================

The build folder was lost once more, so both levels were built again from synthesis at 12
threads, with the RTL of b2d9283. Run 30's slice had failed its whole sign-off run on two items,
setup (-2.7 ps) and port skew (47.5 ps against 44.4 ps), and this run takes both causes out.

Changes
-------

Scan chain ends. A chain's first flop is on a path from ``scan_in`` and its last flop on a path to
``scan_out``, so sign-off holds both to the port registers' skew limit. Run 30's failing register,
``u_pending_queue.write_pointer[0]``, was a chain end clocked at 211.2 ps against a mean of
258.7 ps. ``flow/scan_order.tcl`` now runs once the tree's constraints are read, and puts each
chain's ends on the flops nearest the mean arrival at the clock's registers: the head is the first
flop of the leaf group nearest the mean, the tail the flop nearest the mean that is no
synchronizer's first stage. The scan input's net moves to the new head, and the scan output's
path of buffers moves to the new tail::

   Scan order: chain 0, 944 flops on 133 leaf nets, 705 leaf changes before, ends at 237.4 and 237.5 ps against a mean of 237.6 ps
   Scan order: chain 9, 945 flops on 131 leaf nets, 604 leaf changes before, ends at 237.7 and 237.7 ps against a mean of 237.6 ps

At the top, chain 49's output path started with a repair buffer that also drives a functional
inverter of the old tail, and the first version of the script stopped there::

   Error: cts.tcl, 165 Scan order: scan_out[49] is not reached from u_l2_side.u_staging.fill_in_data\[0\]$_DFF_P_ through buffers alone

The script now moves only the part of the path that leads to the port alone, and checks that the
rest reaches the old tail through buffers. The slice's chains have no such shared buffer, so its
tree stage would come out the same with the corrected script, but its stamp in this build folder
now names the older script and ``make tmu_slice`` would redo its tree stage.

ECO margin. Run 30's reroute of every signal wire cost 17.8 ps against the ECO's 10 ps setup
margin, so the slice's margin is now 20 ps.

Buffer removal in the ECO. With the wider margin, ``repair_timing`` crashed on the routed slice
behind a run of RSZ-0075 warnings::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _58960_/Y
   Signal 11 received
    5# rsz::BaseMove::estimatedSlackOK(rsz::SlackEstimatorParams const&) in /usr/local/bin/openroad.bin
    6# rsz::UnbufferMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

The ECO's setup repair now runs with ``-skip_buffer_removal`` at both levels. Removing a buffer
from a routed net gains little there anyway, since every changed net is routed again.

The slice
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold SS / FF
     - Cells
     - Other
   * - Placed
     - -3.7 ps
     -
     - 59,462
     -
   * - Tree stage
     - -76.6 ps (52)
     - +16.8 / +9.8 ps
     - 66,667
     - 4,733 hold buffers, 17 slew misses
   * - Global-route stage
     - -21.3 ps (8)
     - +15.1 / +10.0 ps
     - 66,806
     - 0 overflow
   * - Detailed route, extracted
     - -15.2 ps (3)
     - -9.1 / -5.6 ps
     - 66,806
     - 0 violations after 7 iterations (17,436 / 2,082 / 1,251 / 39 / 5 / 5 / 0)
   * - ECO, estimates
     - +20.0 ps
     - +12.9 / +5.3 ps
     - 66,826
     - 166 cells new or resized, every signal wire routed again, 0 violations
   * - Final, extracted
     - +8.5 ps
     - +13.3 / +5.7 ps
     - 66,826
     - 36 threshold swaps, 0 slew or capacitance misses

The tree stage read 48 ps worse than run 30's and the routed database's hold went negative, both
before the ECO. The cause was not looked into: the ECO repaired both, and the chains' new ends are
the one change on that path. The whole chain took 2 hours 40 minutes of wall time, against 44
minutes in run 30. Most of it went to the two detailed routes, whose passes took 5 to 10
minutes each at a load average of about 10. Why they were slower than run 30's was not found.

Clock report of the final database (``flow/clock_report.tcl``)::

   clk_smp    registers          9444    235.3    294.7    258.5     59.4
   View tmu_slice_SS.lib: clk_smp insertion delay 179.6 to 258.6 ps

``signoff run signoff/tmu_slice.toml --record -j 3`` took 63 minutes. Its first run passed every
check but failed slack and clocks on the two pending rows that described run 30's misses, since
nothing failed under them any more::

   FAIL  slack        36 of 37 items passed, 700 s
           fail pending/*: nothing fails under the pending row tmu_slice:slack: remove the row
   FAIL  clocks       10 of 11 items passed, 3112 s
           fail pending/*: nothing fails under the pending row tmu_slice:clocks: remove the row

Its figures: setup +1.2 ps at SS, hold +18.9 ps at SS and +7.1 ps at FF, port skew 36.1 ps
against 44.4 ps, static drop 0.81% (5.7 mV) at 55.4 mW. Setup came out 7.3 ps below the final
stage's own extraction, so the margin is thin. The rows were removed and the whole run repeated
on the same database (67 minutes), with the same figures::

   PASS  slack        36 of 36 items passed, 1201 s
   PASS  clocks       10 of 10 items passed, 3688 s
   PASS  drc          3 of 3 items passed, 3856 s
           note: the deck ran on 58 of the die's 289 windows; --seed draws others
   SIGNOFF PASS tmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top
-------

The top was started from synthesis (26,164 cells, as in run 30) on the new slice views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (endpoints)
     - Hold SS / FF
     - Cells
     - Other
   * - Placed
     - -23.1 ps
     -
     - 30,644
     -
   * - Tree stage
     - -99.2 ps (66)
     - +10.3 / +8.8 ps
     - 36,914
     - 157 slew misses
   * - First global route
     - -1,671.7 ps (1,420)
     - -18.6 / -9.7 ps (6)
     - 36,914
     - 0 overflow after 47 extra iterations (38 minutes), 2,511 slew and 45 capacitance misses

The first global route needed 47 extra iterations to clear its overflow, against 17 in run 28,
and its worst setup path is 1.3 ns worse than run 30's (-356.0 ps). Both came with the new slice
views and the top's chains ending at the mean arrival, and neither cause was traced in this run.
The stage's repair then took setup to -369.8 ps (46 endpoints, worst into the front's
``u_front.slot_data[304]``) and hold to +10.1 ps, and the global route after the repair again
ran extra iterations for overflow. The run was stopped there, so the top has no global-route
database, detailed route, ECO, GDS or sign-off run from this build.

Not done in this run: the top's route, ECO, final stage, GDS and whole sign-off run, flat
timing, the scan shift on the final netlists and the figures script, since none of them can run
without a routed top.
