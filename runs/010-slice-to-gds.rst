Run 10: the slice from synthesis to GDS
=======================================

Run on the frozen RTL with the input-buffer change that followed run 8 (e21d3f4), 8 threads, from
synthesis, with the flow of 3f80165 to detailed route and of e5765e0 for the ECO and after. The
clock-gate copies are now bounded to 20 um as well as 16 registers, and fillers of every threshold
flavour are placed.

::

   synthesis:      55,849 cells, 12,964 um2 with the SRAMs
   placed:         WNS -2.5 ps (TNS -6.6), 59,227 cells
   cts:            47 gates split into 709 copies; WNS -182.5 ps after the tree, -34.0 ps after
                   repair; 8,671 hold buffers (7,276 endpoints, worst -55.7 ps on a scan input)
   route_global:   no overflow (26% of the resources used); WNS -89.1 ps on global-route
                   parasitics before repair, -36.9 ps after (85 endpoints); hold +13.6 ps SS,
                   +2.3 ps FF; 210 hold buffers, 3 slew violations; 70,675 cells
   route_detail:   61 minutes, 23.6 GB peak; violations by iteration
                   16,754 / 2,138 / 1,391 / 34 / 2 / 2 / 0; 0 antenna nets
   extracted, SS:  setup WNS -29.8 ps (12 endpoints, bank_write_data D), hold +8.2 ps
   extracted, FF:  setup +112.9 ps, hold -5.1 ps (2 endpoints)

The input buffer's gate enables, run 8's worst paths, no longer appear. The extracted misses are
the fill register's bank write data, which reaches the four banks' D pins across the bank row,
and two hold paths at FF.

The ECO stage repaired them on the extracted parasitics (8 cells resized, 21 hold buffers and one
slew buffer, 29 cells in all) and then removed every signal wire and routed again from the kept
guides, since on run 7's database an incremental route stopped twice with DRT-1231 on nets that
the repair had not touched.

::

   eco:            29 cells changed; every signal wire routed again, 61 minutes, 24.3 GB peak,
                   violations by iteration 16,982 / 2,081 / 1,256 / 20 / 0
   final:          70,697 cells, 9,272.4 um2 of cells, 352,668 fillers, 0 antenna nets
   extracted, SS:  setup WNS -5.5 ps (15 endpoints, TNS -40.1), hold +6.7 ps, 4 slew violations
   extracted, FF:  setup +113.3 ps, hold +3.9 ps
   clock, SS:      registers 222.2 to 288.4 ps from the port (mean 261.8, skew 66.2 ps),
                   SRAM clock pins 271.5 to 280.9 ps; the SS view gives 165.8 to 248.3 ps
   clock, FF:      registers 128.6 to 170.9 ps (mean 152.0, skew 42.3 ps)

The rerouted wires lost what the ECO had gained on the old ones: the 15 setup misses left are
the texel select and conversion behind bank 2 (``g_bank[2].u_bank.u_ram`` to
``u_back.g_lane[2].u_lane.texel_q[18]``, -5.5 ps), one of the expected worst paths of the plan.
A second ECO round on the final parasitics, with a setup margin, is the next step.

Hold repair in the tree stage is large: 8,671 buffers, 4.3% of the area, nearly all on scan
inputs, whose hold check the functional mode keeps. A chain passes between registers of
different gated branches, whose arrivals differ by up to 55 ps. Stitching each chain in the
order of the tree's leaves would remove most of them; it has not been tried.

Sign-off
--------

``signoff run signoff/tmu_slice.toml``, whole, on the final database and GDS (32 minutes):

::

   PASS  size placement structure design bench coverage equiv grid rtl macros crossings
         mutants parasitics corners lvs gatesim power routing drc ir exceptions
         constrained clocks sdc lock
   FAIL  slack        setup/func/SS: -0.005665 ns, px_ref[16] to address_pixel[167]$_DFF_P_/D;
                      17 of 20340 endpoints miss, by 0.04926 ns in all
   FAIL  electrical   slew/func/FF and slew/scan_shift/FF: 4 pins over; worst _88948_/A
                      0.3213 ns (at most 0.32)
   ERROR record       runs/signoff.csv has no row for tmu_slice
   SIGNOFF FAIL tmu_slice (not signed off): 25 passed; failed: slack, electrical, record

   figures: synth_cells=55841 die_area_um2=28018 core_area_um2=27300 cell_area_um2=9272.4
            power_mw=55.614 setup_slack_ns=-0.005665 hold_slack_ns=0.005357

Its worst setup path is a port path (``px_ref`` into the address stage on its 500 ps budget),
not the bank path that the flow's own report puts first; the two extractions differ by a few
picoseconds. The DRC deck ran on 58 of the die's 289 windows, and LVS traced the metal to the
cells' pins, since ASAP7 has no LVS deck; the SRAMs are black boxes in both. Power and the drop
rest on typical-only SRAM views, so they are estimates.

The misses are listed in ``signoff/pending`` with this run as their figure. A second whole run,
with ``--record``, gave the same figures and wrote ``runs/signoff.csv``:

::

   SIGNOFF OPEN tmu_slice (not signed off): 25 passed; open: slack, electrical

   power_mw=55.61 (macros 34.27, clock 6.94, leakage 1.11)  ir_drop_pct=0.81 (5.7 mV)
   clock_latency_ns=0.262  clock_skew_ns=0.066  port_skew_ns=0.040
   setup_slack_ns: func SS -0.0057, TT +0.078, FF +0.111; scan_shift SS +4.337
   hold_slack_ns:  func SS +0.0104, FF +0.0054

The drop of 0.81% is within the 1% that the plan gives the slice. Our own scan shift passed on the final netlist
(``SCAN_SHIFT PASS: 10 chains, 0 failed, 1041 shift cycles``), and ``scripts/figures.py`` gave
the slice's starting utilization as 50.6%, over the specification's 50%, which is listed too.
