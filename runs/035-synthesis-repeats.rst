Run 35: synthesis that repeats, and the slice rebuilt by make
=============================================================

Run 34's slice passed its sign-off, but synthesis did not repeat, so a clean ``make`` built a
different slice. This run found the cause, mended it, and rebuilt the slice from synthesis by
``make`` at 12 threads with the RTL of b2d9283.

Synthesis
---------

We wrote the design out after each synthesis step and compared two runs. Everything up to
``flatten`` was the same, and the first difference came after ``splitnets`` and ``opt_clean``.
``splitnets`` keeps the wires it splits in a map ordered by memory address, so the new bit wires
are created in an order that changes with the heap layout. ``opt_clean`` and ``insbuf`` then follow
that order, and the same 10,562 assignment buffers came out on other instance names. The heap
layout changed between runs because ``abc`` had run earlier in the same process. Run alone in a
fresh process, the clean-up still gave two netlists for two build folders whose paths differed in
length.

``flow/synth.tcl`` now runs ``splitnets`` and ``sort`` after ``flatten`` and writes the design to
a file. The clean-up (``opt_clean``, tie cells, ``insbuf``, the reports and the netlist) runs in a
process of its own, ``flow/synth_netlist.tcl``, reading that file.

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - three runs of both levels, same path length
     - 3 different slice netlists
     - the same netlist at each level
   * - clean-up alone, on one flat design, folders of 2 and 14 characters
     - 2 netlists
     - 1 netlist
   * - both levels, folders of 2 and 17 characters
     - not run
     - the same netlist at each level

The slice still has 55,849 cells and 12,964.1 um2 at synthesis, and the top 26,164 cells.

The top's placement is timing-driven and reads the slice's views, but before this run its
floorplan and placement stamps did not include them, so new slice views reran only the tree
stage and later. The floorplan now counts the slice's LEF, and the placement stages count its
timing views.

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
     - -2.3 ps
     -
     - 59,374
     -
   * - Tree stage
     - -39.6 ps
     - +13.7 / +9.8 ps
     - 67,346
     - 39 slew misses
   * - First global route
     - -80.1 ps (730)
     - -2.3 / -11.2 ps
     - 67,346
     -
   * - Global-route stage
     - -72.9 ps (18)
     - +12.8 / +10.0 ps
     - 67,847
     - 0 overflow
   * - Detailed route, extracted
     - -66.3 ps (19)
     - +13.6 / +0.9 ps
     - 67,847
     - 0 violations after 5 iterations (17,284 / 2,094 / 1,282 / 37 / 0), 26 min
   * - ECO, every wire routed again
     - +20.1 ps on its estimates
     - +13.6 / +6.0 ps
     - 67,862
     - 95 cells new or resized, 0 violations, 25 min
   * - Final, extracted
     - +10.1 ps
     - +11.6 / +6.1 ps
     - 67,862
     - 19 swaps, 0 slew or capacitance misses

The global-route stage's second repair reached its 10 ps margin, but the legalization after it
moved a cell by 23.9 um, and the stage ended at -72.9 ps. On the extracted route the worst
endpoints were input ports. For example, ``fill_data[111]`` runs through three hold buffers, and
the third, a 2x buffer, drives 25.2 fF to the port's input buffer, with 210 ps of slew there::

     1   25.2  210.4   83.2  962.8 ^ hold17506/Y (BUFx2_ASAP7_75t_R)
     1    8.6   63.2  118.4 1081.1 ^ input10902/Y (BUFx2_ASAP7_75t_L)
                                     -66.3   slack (VIOLATED)

The ECO's setup repair stopped there::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6280/Y' and net
   'net6280' at grid (46455, 32205): found route to 1 pins, expected 7

``flow/eco.tcl`` now repeats the setup repair without buffering when it stops with RSZ-0074. The
repeated repair resized 42 cells and added one buffer, reaching +20.1 ps on its own estimates. The
reroute of every wire then took 10 ps of that, and the final stage ends at +10.1 ps.

Sign-off of that database failed on the clock slew of two register pins at TT::

   FAIL  clocks       8 of 10 items passed, 1642 s
           fail slew/func/TT: 87.171 ps (at most 60), u_tag.compare_tag[27]$_DFFE_PP_/CLK; 2 of 9444 pins over
   SIGNOFF FAIL tmu_slice (not signed off): 26 passed; failed: clocks

Registers on a branch net
-------------------------

The tree builder left ``u_tag.compare_tag[27]`` on the branch net of ``clkbuf_5_7__f_clk_smp_regs``,
whose driver stands 64 um east of it, beside seven leaf buffers. The far end of that net has 85
to 112 ps of slew. The ECO now takes each register that hangs on a net that also feeds buffers,
and connects it to the nearest leaf buffer on that net (``eco_retap_branch_registers``, set for
the slice). The move happens inside the incremental route, so both nets are routed again, and
before the repair, which sees the later clock. On this route it moved three registers::

   ECO: u_back.g_lane\[0\].u_lane.texel_q\[20\]$_DFF_P_ moved from clknet_5_3__leaf_clk_smp_regs to clknet_leaf_256_clk_smp_regs, 6.6 um away
   ECO: u_back.u_weight.high_addend\[61\]$_DFF_P_ moved from clknet_5_1__leaf_clk_smp_regs to clknet_leaf_24_clk_smp_regs, 4.3 um away
   ECO: u_tag.compare_tag\[27\]$_DFFE_PP_ moved from clknet_5_7__leaf_clk_smp_regs to clknet_leaf_57_clk_smp_regs, 11.7 um away

The ECO was run again from the same detailed route, in a second checkout with the flow files of
82e34b4 and a copy of this build folder, and ``make`` ran the final stage and views after it.

.. list-table::
   :header-rows: 1

   * - Final database, extracted
     - Without the move
     - With the move
   * - Setup WNS at SS
     - +10.1 ps
     - +7.7 ps
   * - Hold SS / FF
     - +11.6 / +6.1 ps
     - +11.9 / +3.2 ps
   * - Registers' clock arrival at SS, min to max
     - 218.7 to 306.3 ps (spread 87.5)
     - 234.5 to 307.8 ps (spread 73.3)
   * - View's insertion delay at SS, min
     - 163.7 ps
     - 178.3 ps

Sign-off
--------

``signoff run signoff/tmu_slice.toml --record -j 4`` in the second checkout took 33 minutes::

   PASS  clocks       10 of 10 items passed, 964 s
   PASS  drc          3 of 3 items passed, 1880 s
   PASS  mutants      2 of 2 items passed, 1974 s
   SIGNOFF PASS tmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup at SS
     - +5.9 ps
     - 0
   * - Hold at SS / FF
     - +11.9 / +3.2 ps
     - 0
   * - Port skew, ``func`` at SS
     - 21.2 ps
     - 44.4 ps
   * - Register clock slew at TT
     - 43.0 ps
     - 60 ps
   * - Static drop, VSS
     - 0.81% (5.66 mV)
     - 1%
   * - Power at TT on the workload
     - 55.5 mW
     -
   * - DRC
     - nothing beyond the stock classes, on 62 of the die's 306 windows
     -

Left as they are
----------------

One tag SRAM is clocked late. The twin buffer that clocks ``u_tag.g_way[0]`` is fed from a
branch net whose driver stands about 120 um east of it, so the SRAM's clock arrives at 324.1 ps
against a register mean of 259.1 ps (final database, extracted, SS). The paths from that SRAM's
data outputs to the miss queue's clock-gate enables had +19.7 ps on the detailed route. The
final clock report::

   clk_smp    registers          9444    234.5    307.8    259.1     73.3
   clk_smp    sram_clock_pins       8    263.5    324.1    288.1     60.6

Neither the SRAM twin's feed nor the legalization move in the global-route stage has been
changed, and the hold margin at FF is 3.2 ps where flat timing at the top has read hold inside a
block 4 to 6 ps worse than alone. All three are listed in the README as weaknesses of this
build. No second clean build of the slice was run to compare its database with this one.

The top
-------

The top was built twice from its synthesis, which the new clean-up also changes. The first build
used the slice's views from the first final database, before the registers were moved off the
branch nets. The second used the views of the signed-off slice, whose earliest register is 14.6 ps
later, in the second checkout.

.. list-table::
   :header-rows: 1

   * - Stage
     - On the first slice views
     - On the signed-off slice's views
   * - Placed
     - -1.0 ps, 30,524 cells
     - -2.2 ps, 30,510 cells
   * - Tree stage
     - -39.3 ps (39), hold +10.2 / +5.9 ps, 36,522 cells
     - -31.2 ps (31), hold +10.1 / +8.9 ps, 37,272 cells
   * - First global route
     - -551.0 ps (583), hold -14.4 / -19.2 ps
     - -766.9 ps (592), hold -28.3 / -11.6 ps
   * - Global-route stage
     - -169.0 ps (624), hold -1.9 / -33.9 ps, 38,559 cells
     - -361.7 ps (85), hold +5.7 / -0.4 ps, 39,137 cells

The floorplan check passes on the first build's placed top (channels 11.88 um, 1,128 pins on
their sides, 16 chains). The first build's second repair left -41.4 ps, and hold met at its 10 ps
margin. Clearing the macros' keep-outs then moved 95 cells, legalization moved one by 21.9 um,
and the incremental route ended the stage at -169.0 ps with 144 hold misses at FF. Its detailed
route was stopped at once, since it would have started that far from timing. The second build's
first repair left -403.8 ps and its second -353.1 ps, both at ``u_front.slot_data``, and its
stage ended at -361.7 ps with 72 slew misses. Its detailed route was stopped too.

Timed on placement parasitics, that stage's worst path runs from ``u_front.request_read_address``
to ``u_front.slot_data``, and two causes add up on it. The front's registers on the register tree
are clocked about 140 ps after the slot registers behind their clock gates, in the tree stage
already. The register tree's root has two delay buffers, one of them 101 ps behind a wire
buffer, which the gated tree does not have::

     2   22.1   21.6  213.4 ^ wire24049/Y (BUFx6f_ASAP7_75t_SL)
     1    2.7  101.3  314.7 ^ delaybuf_0_/Y (BUFx12f_ASAP7_75t_L)
    11    7.5  130.1  672.1 ^ clkbuf_leaf_3_clk_smp_regs/Y (BUFx8_ASAP7_75t_L)
                 0.4  672.4 ^ u_front.request_read_address[2]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_SL)
   ...
    12    5.8   32.3 1418.7 ^ u_front.u_request_read.u_slot_gate.u_icg_group28/GCLK (ICGx4_ASAP7_75t_L)

At the tree stage the path met with +18.4 ps (``slot_data[303]``). The second build's tree
stage clocks ``request_read_address[2]`` at 730.6 ps, through a retap chain of its own
(``clkbuf_retap_clkbuf_leaf_4_clk_smp_regs_0``), against 538.5 ps at ``slot_data[305]``, and
that path met by +4.0 ps. By the end of the first build's global-route stage the data path
through the west column's request entries had grown by about 150 ps, through repeaters that
drive long wires after legalization (186.6 ps at ``wire21372``). The worst hold miss at FF,
-5.9 ps on placement parasitics, runs from ``u_l2_side.fill_data`` to a fill relay register
clocked 98 ps later. None of this has been changed yet.

Not done
--------

Neither top was detailed-routed, so the ECO, GDS, the top's sign-off run, flat timing, the scan
shift and the figures script did not run on the current floorplan.
