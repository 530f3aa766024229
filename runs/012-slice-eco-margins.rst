Run 12: the slice's ECO again, with margins, and threshold swaps after it
========================================================================

Run 10's slice missed sign-off by 5.7 ps of setup and by 1.3 ps of slew on four pins, because
its ECO repaired on the parasitics from before its own reroute with no margin, and the reroute
moved every signal wire. This run repeats the ECO on run 10's routed database (RTL e21d3f4,
8 threads) with a setup margin of 10 ps and a slew and capacitance margin of 5%, then adds a
step that only swaps threshold flavours on the extracted wires of the rerouted database.

::

   eco, before:    setup WNS -29.8 ps (12 endpoints), hold +8.2 ps SS, -5.1 ps FF,
                   3 slew violations (route_detail parasitics, as in run 10)
   eco, repair:    2 slew buffers, 30 cells resized (26 of them to a faster flavour),
                   21 hold buffers; 52 cells in all against run 10's 29
   eco, reroute:   every signal wire again, 64 minutes, 24.3 GB peak; violations by
                   iteration 16,898 / 1,833 / 1,169 / 14 / 0
   extracted, SS:  setup WNS -3.4 ps (3 endpoints, TNS -9.9 ps), hold +7.8 ps, no slew
                   violation
   extracted, FF:  setup +116.7 ps, hold +4.2 ps

The margins held slew but not setup: the reroute cost 13.6 ps against the 10 ps margin, and
three endpoints behind bank 0 (``issue_slot[2]`` to ``u_back.g_lane[0].u_lane.texel_q[1]``,
a bank select through the texel select) missed by up to 3.4 ps.

Threshold swaps on the routed wires
-----------------------------------

A cell swapped for the same cell in another threshold flavour keeps its outline and pins, so
the wires stay as they are. ``repair_timing -sequence vt_swap`` on the ECO's extracted
parasitics found 35 such swaps (most from L or R to SL) and took the extracted setup WNS to
+10.3 ps, with hold unchanged.

The first version of the step ran the repair in the final stage itself. Without an incremental
global route the swap crashed in the router's callback (``GlobalRouter::addDirtyNet`` under
``dbInst::swapMaster``), and with one the route ripped the wires of every net that it marked:
sign-off's parasitics check found 104 nets with no parasitics and LVS found the same nets open
(``fill_data[58]``: ``hold20080/A`` does not reach the port), while slack and slew passed. The
swaps are now found in a stage of their own (``flow/swap.tcl``), which writes a list and no
database, and the final stage applies the list with ``swapMaster`` in a session without the
router, where every wire stays.

::

   final:          70,698 cells, 9,272.9 um2 of cells, 35 cells swapped, 0 antenna nets
   extracted, SS:  setup WNS +12.0 ps, hold +7.9 ps, no slew or capacitance violation
   extracted, FF:  setup +116.6 ps, hold +1.1 ps

The swaps cost 3.1 ps of hold at FF (+4.2 to +1.1 ps), which the hold margin of the ECO
covered.

Sign-off
--------

The first whole ``signoff run`` on this slice was on the final database with the ripped wires
and failed on parasitics and LVS as above; it was stopped before it could record. The second,
``signoff run signoff/tmu_slice.toml --record`` on the final database of the two-session swap
(28 minutes), passed, with the three rows of ``signoff/pending`` for slack and slew taken out,
since sign-off fails a pending row under which nothing fails:

::

   SIGNOFF PASS tmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

   setup_slack_ns: func SS +0.0100 (px_ref[16] to address_pixel[167]), TT +0.085, FF +0.114;
                   scan_shift SS +4.336
   hold_slack_ns:  func SS +0.0118, FF +0.0048 (bank_write_data[103] QN to u_input.buffer[50] SI)
   power_mw=55.62 (leakage 1.11)  ir_drop_pct=0.81 (5.7 mV)
   clock_latency_ns=0.262  clock_skew_ns=0.067  port_skew_ns=0.040
   cell_area_um2=9272.9  wire_length_um=446,532

The DRC deck ran on 58 of the die's 289 windows, LVS traced the metal to the cells' pins (ASAP7
has no LVS deck), and power and the drop rest on typical-only SRAM views, so they are
estimates. The figures are in ``runs/signoff.csv``.

Our own checks on this final netlist: scan shift through all 10 chains passes
(``SCAN_SHIFT PASS: 10 chains, 0 failed, 1041 shift cycles``); ``scripts/figures.py`` gives
SLVT at 2.9% of the slice's cells and the starting utilization still at 50.6% against 50%,
which stays in ``signoff/pending``, since this run did not change the floorplan. The slice's
clock tree and chains are run 10's: the chain reorder of run 13 came after this slice's tree.
