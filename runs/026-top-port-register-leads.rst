Runs 26 and 27: the L2 input registers clocked ahead of the mean
================================================================

Reason
------

Run 25's tree stage put in 7,920 hold buffers, 3,880 of them in the back column. The worst hold
path before repair shows why (tree stage, placement parasitics, SS):

.. code-block:: text

   576.8   u_front.request_read_address[2]/CLK   reference pin of the L2 budgets (early)
     0.0   input external delay                  set_input_delay -min 0
   599.8   u_l2_side.u_staging.fill_in_data[297]/D
   684.5   its CLK, through a late-leaf chain and u_fill_in_gate.u_icg_group23 (late)
   702.2   required, with 8 ps uncertainty and 9.7 ps hold
  -102.4   slack

The L2 budgets count from the register nearest the mean, and the minimum input delay is 0. The
launch side takes the reference pin's early arrival and the capture side the register's late
one, with no common path between them beyond the clock's first two detour buffers, so 5% OCV on
about 620 ps costs about 60 ps at SS before any skew. The register itself was clocked 43 ps
after the mean. Every L2 input bit therefore needed about five hold buffers.

Change
------

The late-leaf pass after the tree (``retap_late_leaves`` in ``flow/block_taps.tcl``) now judges
a leaf that clocks L2 port registers, directly or through a clock gate, by those registers alone:
inputs' registers against the median less 20 ps, outputs' against the median, with a quarter of
the ordinary 40 ps tolerance. The port lists and the lead are set in
``flow/tmu_top/cts_before.tcl``. Sign-off holds port registers within 44.4 ps of the mean, so the
lead stays well inside that.

Run 26 was a make run of the top in the main build folder from run 25's placement. Its first
attempt also gave the shader ports a lead and stopped in the pass:

.. code-block:: text

   Error: cts.tcl, 80 Late leaves: no tree point early enough for clkbuf_leaf_14_clk_shd

The shader clock's tree is about 150 ps deep, so 20 ps ahead of its median is earlier than any
chain from it reaches, and its OCV is small anyway. The shader ports were dropped from the lists,
and a port leaf that no tree point can serve is now left as it is, with a line in the log.

Run 26's tree stage then met hold with 4,595 buffers, but 180 L2 input registers (seven of the
fill gate's groups) came out 73 to 84 ps early at SS. The pass keeps the last of its three tries
for a leaf, and for ``clkbuf_leaf_19_clk_smp`` the second try had landed 6.6 ps off and the third
57.0 ps. The pass now builds the closest try again when the last is worse (run 27, on the same
placement in a folder of its own).

Results
-------

Tree stage at SS on placement parasitics; L2 port registers against the mean of the sampler
registers' late arrival, counted by the clock gate or leaf that drives them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
     - Run 27
   * - Setup WNS (endpoints)
     - -78.1 ps (55)
     - -81.6 ps (62)
     - -79.5 ps (50)
   * - Hold WNS SS / FF
     - +10.2 / +9.6 ps
     - +10.1 / +6.9 ps
     - +10.1 / +10.0 ps
   * - Hold buffers
     - 7,920
     - 4,595
     - 4,745
   * - Cells after the stage
     - 40,331
     - 37,019
     - 37,150
   * - L2 port registers against the mean
     - 0 to +47 ps
     - -84 to +23 ps
     - -13 to +27 ps

The registers did not end at the intended 20 ps ahead: the pass measures the middle of the
early and late arrival with both corners loaded, and the table reads the late arrival at SS,
which the long chains of the back column stretch more than the tree's average. They stay within
the 44.4 ps that sign-off allows, and the hold buffers fell by 3,175.

Run 26's global route converged only after 64 extra iterations (72 minutes), and its first
parasitic estimate on those routes was far off every earlier run:

.. code-block:: text

   stage route_global_first
   setup_wns_SS_ps -3490.3
   hold_wns_SS_ps -1136.0
   slew_violations 2136
   capacitance_violations 145

The stage was stopped there, before its repair, and no database of that route was written, so
the nets behind these figures were not identified. A hold miss of 1.1 ns points at clock nets
detoured by the extra iterations, but that was not checked. Run 27's global route was stopped at
its 33rd extra iteration together with it. The congestion behind both is run 28's subject.

Not done
--------

The pass still measures the middle of both corners, so the lead it reaches at SS is smaller than
the one it aims at; it was not changed to read the slow corner alone.
