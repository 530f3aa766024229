Run 29: the top's ECO on run 28's routed database
=================================================

Reason
------

Run 28's detailed route ended with 12 violations, all shorts at ``u_slice1``'s east edge
(x = 365.7 to 365.9 um, y = 71 to 78 um), on three nets:

.. code-block:: text

   violation type: Short
   	srcs: inst:u_slice1 net:net26721
   	bbox = (365.7970, 77.7600) - (365.9390, 77.7840) on Layer M4
   violation type: Short
   	srcs: obstruction:  obstruction:  net:miss_credit\[0\]
   	bbox = (365.6850, 72.3840) - (365.8430, 72.4160) on Layer M6

``net26721`` runs from a hold buffer in the back column at (369.7, 76.0) to a buffer in the
band at (363.1, 49.2), so it passes the slice's south-east corner. The router took it down an
M7 track less than 1 um inside the slice's edge and then had to reach the back column from
that track. M6 is closed over the whole slice (run 28), and M8 is not a signal layer, so the
only way out was a via stack from M7 to M2 through the slice's own M2 to M5 obstructions,
which end 0.61 um inside the edge.

Extracted, the routed database read:

.. code-block:: text

   stage eco_before
   setup_wns_SS_ps -61.7
   hold_wns_SS_ps -3.9
   hold_wns_FF_ps -9.1
   setup_failing 238
   hold_failing 1
   slew_violations 786

against -90.9 ps, 112 endpoints and 39 slew misses on the global-route stage's own parasitics.
Nearly all of the slew misses are the inverters that the scan swap puts behind a flop's QN,
left at INVx2, where they drive a north slice's input across the south slice on M7. On four
of them the extracted wire capacitance is 1.1 to 1.9 times the global-route estimate
(``px_v[91]``: 36.5 fF estimated, 60.2 fF extracted, 512 ps of slew), because the platform's
M7 capacitance (0.147 fF/um) is a correlation from blocks where M7 is sparse, while the top
runs hundreds of parallel north-slice wires on it.

Change
------

``flow/eco.tcl`` reads the detailed route's violation report and removes the wires of every
net that it names, so that the ECO's route takes them again even when the repair leaves them
alone. The top's hook (``flow/tmu_top/eco_before.tcl``) closes M7 in a window 1 um wide along
the slice edge beside each violation that lies inside a slice (10 um above and below it), and
sets the top's reroute to the changed nets only. A trial on run 28's database with three
nets' wires removed (M7 closed along every slice edge) met 6 violations a tenth into the
router's first pass, where run 19's ECO had met 11,265 with 3,029 changed cells.

What the run did
----------------

``make THREADS=12`` from the committed files, in the main build folder, from run 28's routed
database.

The repair on the extracted parasitics found 906 slew violations and resized 405 cells and put
120 buffers in 635 nets. Setup repair took the worst slack from -55.7 to -22.2 ps (19 endpoints,
with wire-load estimates on the changed nets) with 256 cells resized and 46 pin swaps, and hold
repair put in 15 buffers. The 757 new or resized cells were legalized with a largest move of
61.1 um, and the repaired database was saved.

.. list-table::
   :header-rows: 1

   * - Detailed route iteration
     - Violations
   * - 0
     - 13,116
   * - 1
     - 1,527
   * - 2
     - 1,005
   * - 3
     - 235
   * - 4
     - 152
   * - 5
     - 111
   * - 6
     - 97

At the start of the seventh iteration, in the router's guide-tile pass, the kernel killed OpenROAD
for memory (49 GB resident, nothing else running). The nets in the first iteration's
violations include the supplies, five nets of the scan enable's tree and the clock nets, 74 of
them in all. A net that spans the die is then searched in every tile it crosses, which we take
to be the cause, although it was not measured.

A second try at 8 threads reached the same counts in iterations 0 and 1, and a reroute of the
three short nets alone on run 28's database (M7 windows as above, 6 threads) met 126 violations
in its first iteration. Both were still running when the machine was replaced, and their
databases and logs were lost with it.

What it changed
---------------

The first-iteration count shows that the kept wires do not absorb 757 moved cells. Most of the
repair was for slew on the north slices' buses over the south slices, which the global-route
estimates did not see because of the M7 capacitance. Run 30 corrects that capacitance in the
top's estimates so that the repair happens before detailed route, and closes M7 along every
slice edge from the power grid on instead of in windows after the fact.
