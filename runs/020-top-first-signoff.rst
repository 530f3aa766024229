Run 20: the top's first whole sign-off run
==========================================

Run 19's detailed route (RTL of 18fb92f, run 12's slice views) taken straight to the final stage,
GDS and extraction with the flow of 34038ea, in a build folder of its own. The ECO stage was left
out, because its detailed route takes longer than this run, and the threshold swaps with it (an
empty swap list). The make chain does not build this database: ``make`` puts the ECO in front of
the final stage. The run shows every check that the top fails today.

Final stage and GDS
-------------------

The final stage placed 1,292,590 fillers and found no antenna net; the routed top holds 38,695
cells with 6,632.1 um2 of cell area. The GDS merges the cells' layouts and the slice's GDS and
leaves only the SRAMs as black boxes. Extraction wrote the three corners' SPEF.

Sign-off
--------

``signoff run signoff/tmu_top.toml -j 4`` (signoff 1.6d, whole, no ``--only``) took 3 h 48 min,
of which DRC took the last 69 minutes, and ended:

::

   SIGNOFF FAIL tmu_top (not signed off): 21 passed; failed: crossings, macros, routing, ir,
   slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The bench, coverage, mutants, equivalence, gate-level simulation, power (40.1 mW at TT on the
workload), the grid, LVS, DRC, parasitics, corners, exceptions, the SDC checks and placement
pass. LVS found no short and no open among 40,719 nets, and every one of the 1,130 ports is
labelled on its pin. DRC ran its 258 rules on 369 of the die's 1,845 windows and found nothing
beyond the rules that stock blocks break too. The failures:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -363.2 ps at SS (1,513 endpoints, TNS -136.9 ns); hold -111.7 ps SS, -151.3 ps FF
       (506 endpoints); ``shd_rsp_data[63]`` -18.9 ps on its output budget; in scan shift,
       ``scan_out[55]`` -47.6 to -75.8 ps on hold
     - the front packed into the band's middle (collector counters and read addresses); the
       fill bus into ``u_slice2`` driven over the south slice by a 4x buffer; the back column
       clocked late; ``scan_out[55]`` timed against ``clk_smp`` by the scan-shift constraints
       that this run used
   * - electrical
     - 990 pins over the slew limit at SS, worst at leaf buffers of the register tree
       (``clkbuf_leaf_9_clk_smp_regs/A``, 653 ps against 320 ps)
     - long clock-tree wires from branch points in the band's middle to leaves in the back
       column, and long data nets that the missing ECO would have buffered
   * - clocks
     - port skew of ``clk_smp``: 182.3 ps at SS against 44.4 ps, 322 of 597 port registers
       over, worst ``u_l2_side.u_staging.fill_in_data[434]`` at 798 ps against a mean of 616 ps;
       one register clock pin at 89.4 ps slew at TT
     - the back column's registers, which hold the L2 ports, are clocked 150 to 250 ps after
       the median
   * - ir
     - VDD 2.32% (16.3 mV) against the top's 2% share, at ``u_front.descriptor_write_data[104]``
       (42.9, 51.0); VSS 1.81%
     - cells in the strip between the descriptor SRAM's north edge and the band's top, fed only
       from the mesh around the SRAM
   * - crossings
     - 6 of 8: shader chains' ``scan_out`` against ``clk_smp`` in scan shift, and the pointer
       synchronizers' synchronous clears not named under ``gated_by``
     - both mended in 9b3f217; the crossing check alone then passes 8 of 8 on this database
   * - macros
     - the slice's LEF in the layout differs from its view in the M6 obstructions
     - the top reads the slice's LEF without its M6 obstruction and puts the same shapes back as
       its own routing blockage over each slice, because global route closes M7 above a macro's
       topmost obstruction (run 13)
   * - routing
     - 2 M6 shorts with ``u_slice1``'s obstruction, at (365.9, 63.2) and (365.9, 71.8) um
     - run 19's detailed route left them; no ECO has rerouted them
   * - levels
     - no run of the slice's own has judged its GDS
     - this run's build folder held no slice run; run 12's lies under the main build folder
   * - record
     - ``runs/signoff.csv`` has no row for the top
     - no run was recorded, since this database is outside the make chain

Flat timing
-----------

``make flat-timing`` on this database and run 12's slice first failed on 6,853 unannotated
drivers. All of them drive nothing: the tree's dummy loads and the SRAM outputs left open. The
script now counts only drivers with a load, and still fails when ten nets are taken out of the
top's SPEF. Flat, the functional mode at SS gives setup -396.7 ps, worst from
``u_l2_side.fill_data[38]`` to ``u_slice2``'s bank write register, and hold -117.1 ps, from
``u_slice0``'s row output into the collector. Against the slice's Liberty view the same fill
path reads -247.5 ps, so the view is optimistic by about 150 ps on that path.

Scan shift
----------

``scripts/scan_shift.py`` on this final netlist: all 56 chains of the top, with the final
slices, shift 1,041 cycles and pass; the slice's 10 chains pass too.

Figures
-------

``scripts/figures.py`` on this database and run 12's slice: SLVT 3.1% of the top's own 38,695
cells and 2.9% of the design's 321,487; the four channels 11.880 um; latency as before (12 to
18 cycles for hits, 3 for a staged line). It fails, as before, on the slice's starting
utilization of 50.6%.

Not run
-------

The four-state run was not repeated on this database; it runs on the RTL in CI. No
``--record`` was taken, since the database is outside the make chain.
