Run 34: the slice 4.32 um taller, rebuilt by make at 12 threads
==============================================================

The build folder was lost with the machine once more, so the slice was built again by ``make``
from synthesis, with the RTL of b2d9283. Three things changed before it started.

Changes
-------

Slice outline. The slice started at 50.6% against the specification's 50% (cells and macros
over the core, without taps), 51.07% with its taps. It is now 165.240 x 173.880 um, 4.32 um
taller, two of the top's 2.16 um steps, so its width and everything below the north slices at
the top stay where they were. The top's die grows by 8.64 um to 440.856 x 416.880 um, and the
north slices, the notch and the fences' north ends move up with it. The floorplan now reports::

   Start: cells and taps 7973.0 um2, macros 5969.0 um2
   starting utilization 49.79% (core, core 28004 um2, floorplan A, range 49 to 50)

Floorplan check. ``scripts/check_floorplan.py`` held the slice to the flow's own setting of 40
to 60% at global placement, where the placer's buffers already count (50.73% on this slice). It
now holds the slice's starting figure, from a report of its floorplan (``flow/report_start.tcl``),
to the specification's 50% (56% on floorplan B), and fails a slice more than a point under it.
Run on the global placement's layout report with the die cut back to the old 169.56 um, it
fails::

   starting utilization 51.07% (core, core 27300 um2, floorplan A, range 49 to 50)
   violation: utilization 51.07% outside 49 to 50
   FAIL tmu_slice: 1 violations

``make signoff`` now runs ``make check-floorplan``, on both levels' placed layouts, with the other
own checks. On the top placed in this run it passes, and with one shader pin moved to 40 um it
fails::

   violation: pin shd_req_data[0] at y 40.00 below 50.03
   FAIL tmu_top: 1 violations

Thread count. The Makefile pins ``THREADS`` at 12. Run 31's slice was built at 12 threads from
a command line while the Makefile's default was 8, so ``make`` from a clean checkout would not
have repeated it.

The slice
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold SS / FF
     - Cells
     - Other
   * - Floorplan
     -
     -
     - 55,841
     - starting utilization 49.79%
   * - Placed
     - -3.4 ps
     -
     - 59,144
     -
   * - Tree stage
     - -14.5 ps
     - +17.9 / +8.1 ps
     - 65,861
     -
   * - Global-route stage
     - -0.1 ps
     - +18.2 / +9.7 ps
     - 66,061
     - 0 overflow
   * - Detailed route, extracted
     - -7.0 ps (9)
     - +13.4 / +1.3 ps
     - 66,061
     - 0 violations after 7 iterations (17,154 / 2,093 / 1,257 / 35 / 7 / 7 / 0), 26 min
   * - ECO, every wire routed again, then swaps, extracted
     - -23.9 ps (20)
     - +14.1 / +6.0 ps
     - 66,069
     - 87 cells new or resized, +20.0 ps on the ECO's own estimates, 19 swaps
   * - Swaps alone, extracted
     - -4.1 ps (8)
     - +13.4 / +1.3 ps
     - 66,061
     - 67 swaps

The ECO repaired 87 cells to +20.0 ps on its own estimates and then routed every signal wire
again, as the slice's ECO always has. Extracted, the slice came out at -23.9 ps after the swaps,
worst from ``fill_valid`` to the fill gates' enables::

   10   26.7   51.0  156.0 1018.9 v clone16984/Y (BUFx8_ASAP7_75t_SL)
                71.8   17.7 1036.6 v u_issue.u_fill_gate.u_icg_group30/ENA (ICGx4_ASAP7_75t_L)
                             -23.9   slack (VIOLATED)

With only the changed nets' wires removed, the router stopped before its first iteration on a
flop that no change had touched and that had no changed cell within 2 um::

   [ERROR DRT-1231] Pin u_pending_queue.g_entry\[0\].entry\[130\]$_DFF_P_/SE does not have access point

and the ECO fell back to routing every wire. ``detailed_route -no_pin_access`` on the same
database crashed in guide processing. The ECO now leaves small setup misses, with nothing else to
repair, to the swap stage, whose flavour swaps move no wire (``eco_swap_only_below_ps``, 10 ps on
the slice). On this route that gave -4.1 ps: the last misses are still the fill gates' enables,
behind a 16x repeater whose 20 enables are spread along the bank row (226 ps slew at the far
end), which no swap can mend.

So the slice's global-route stage now repairs setup to a 10 ps margin (``route_setup_margin_ps``
in ``flow/tmu_slice/route_global_before.tcl``), to cover the loss to extracted wires there. The
stage was run again from the same tree-stage database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold SS / FF
     - Cells
     - Other
   * - Global-route stage, 10 ps margin
     - +3.1 ps
     - +20.3 / +10.0 ps
     - 66,073
     - 0 overflow
   * - Detailed route, extracted
     - -15.5 ps (1)
     - +14.5 / +1.9 ps
     - 66,073
     - 0 violations after 7 iterations (17,404 / 2,099 / 1,159 / 29 / 6 / 6 / 0), 1 slew miss
   * - ECO, every wire routed again
     - +20.1 ps on its estimates
     - +14.5 / +5.1 ps
     - 66,078
     - 19 cells new or resized, 0 violations after 7 iterations
   * - Final, extracted
     - +20.0 ps
     - +14.8 / +5.4 ps
     - 66,078
     - 5 swaps, 0 slew or capacitance misses

The margin did not carry through the detailed route: its one miss, from ``px_ref[19]`` through a
hold buffer and a 2x buffer on a 49 ps wire to ``address_pixel[170]``, came out at -15.5 ps. With
a slew miss beside it the ECO was not left to the swaps (whose threshold had been raised to 20 ps
for this path) and routed every wire again. This time the reroute kept the repair's margin, and
the final stage ends at +20.0 ps. So a reroute of every wire can lose 45 ps on one route and
nothing on another. The swap-only path of the ECO did not take part in the final database.

Sign-off
--------

``signoff run signoff/tmu_slice.toml --record -j 4`` took 33 minutes::

   PASS  slack        36 of 36 items passed, 541 s
   PASS  clocks       10 of 10 items passed, 1640 s
           port_skew/func/SS/clk_smp: 0.026348 ns (at most 0.0444), 0 of 3066 port registers over
   PASS  ir           2 of 2 items passed, 1417 s
           drop/VSS: 0.80843 % (at most 1), 5.66 mV at u_tag.g_way[0].u_way.u_ram
   PASS  drc          3 of 3 items passed, 1888 s
   SIGNOFF PASS tmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +20.0 ps, hold +5.7 ps, power 55.3 mW. DRC ran on 62 of the die's 306 windows, as the
command draws them. The slice's flow files are those of f9c7500, run at 12 threads.

What does not repeat, and what was not run
------------------------------------------

Synthesis does not repeat. Seven runs of the same files (run 34's own, one more in this checkout,
the one that CI built in a clone, two with the front end's parser on one thread and two under
``setarch -R``) gave seven netlists with the same 55,849 cells and area. Every difference lies among
the 10,562 buffers that ``insbuf`` puts on wire-to-wire assignments: each run has the same 10,562
pairs of driving and driven net, on other instance names and in another order. So the netlists are
the same circuit, but the placer sees another instance order and places and routes it differently.
Neither the parser's threads nor address randomization is the cause (the runs under ``setarch -R``
differ the same way), and the cause inside synthesis was not found. A clean ``make`` therefore
builds another slice than run 34's, so this pass rests on run 34's database and is not shown to
repeat. CI's global placement of the slice, on its own netlist, read -65.7 ps against this run's
-99.5 ps.

The scan shift, flat timing and figures scripts were not run, since they need the top's final
database.

The top
-------

The top was built on these slice views from its floorplan, at 12 threads, with the die 8.64 um
taller. Its floorplan check passes (channels 11.88 um, 1,128 pins on their sides, 16 chains).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (endpoints)
     - Hold SS / FF
     - Cells
     - Other
   * - Placed
     - -1.3 ps
     -
     - 30,516
     -
   * - Tree stage
     - -51.8 ps
     - +10.1 / +9.9 ps
     - 36,667
     -
   * - Global-route stage
     - -61.8 ps (69)
     - +12.6 / +10.0 ps
     - 38,363
     - 78 slew misses, 1 capacitance miss, TNS -1,220 ps

Its global-route stage took about 50 minutes, against 3 h 35 min in run 33, and ends 55 ps
better. While it ran, a second ``make`` started by mistake in the same build folder began another
global route of the top. It was stopped, and on stopping it deleted the stage's database, which
the first run had written and from which its detailed route had already started. The stage's log
holds the lines of both runs, and the first route's summary is the second run's. Any later
``make`` of the top repeats the global-route stage. The detailed route was still running when
this record was written.
