Run 8: the frozen slice through the tree and the routes
=======================================================

Run on the frozen RTL (4c6970d) from run 6's placed slice, 8 threads, with the flow of 1f5f6e1
(the tree stage as run 7 left it, and the global route routed whole after repair).

::

   cts:                WNS -43.6 ps (42 endpoints), hold +5.3 ps SS / +2.5 ps FF, 66,963 cells
   route_global first: WNS -75.9 ps on global-route parasitics, no overflow
   route_global:       WNS -34.2 ps (80 endpoints, TNS -627.6), hold +6.6 ps SS / +2.7 ps FF,
                       43 slew violations, 67,205 cells, 8,978.5 um2 of cells
   route_detail:       69 minutes at 8 threads, 22.5 GB peak; violations by iteration
                       16,430 / 1,735 / 898 / 37 / 2 / 2 / 0; 0 antenna nets
   extracted, SS:      setup WNS -13.7 ps (TNS -81.2, u_input entry gates), hold WNS -16.0 ps
                       (bank_write_data[224] D)
   extracted, FF:      setup WNS +88.9 ps, hold WNS -13.7 ps (pending-queue scan inputs)

The misses are the clock-gate enables of the slice's input buffer, all in the same shape:

::

   px_valid (in)                         822.0   500 ps budget after the mean arrival (322 ps)
   _77384_/Y (AND2x4)                    941.4
   _95565_/Y (AND3x4)                   1019.8
   load_slew11962/Y (BUFx12f)           1102.3   eight gate copies share the enable
   u_input.g_entry[5].u_entry_gate.u_icg_group6/ENA   1106.3
   clock at the gate                    1122.4   234 ps, 88 ps ahead of the registers
   library setup time                    -37.9
   slack                                 -48.8   (after the tree; -22.6 after global-route repair)

The enable of each entry's gate was ``px_valid`` and the write pointer and whether the head was
free, so the port's 500 ps budget ran through two gates and a fanout buffer into a gate that is
clocked early and has a 38 ps setup time. Repair cannot shorten it enough. The cause is in the
RTL, so the RTL was changed after freeze for this report (the reason the freeze rule asks for):
an entry's gate now opens whenever its entry is free (the write pointer names it and the buffer
is not full), and the head's gate whenever the head is free. Both enables start from registers,
and ``px_valid`` reaches only the valid bit and the pointers. A free entry or head that loads a
pixel nobody sent is never read. Both levels pass the bench with the change, coverage stays at
100% of lines and 99.7% of branches, and the slice's mutants stay at 30 of 30 and 18 of 20. The
slice has not been placed and routed with it yet.

The extracted hold misses at both corners, on scan inputs and the bank write data, are what the
ECO stage is for; it was not run, because on run 7's database it failed twice with DRT-1231.
Not done in this run: the ECO stage, the final database, GDS, views from the routed slice and any
whole sign-off run. Parasitics were extracted with the flow's own extraction (OpenROAD with the
platform's rules), not sign-off's.
