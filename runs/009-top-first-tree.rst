Run 9: the top's first clock tree
=================================

Run on the frozen RTL (4c6970d) from run 6's placed top, with the flow of 1f5f6e1 plus the fixes
below, 8 threads. The slices' timing views were written from run 8's slice after its tree, on
placement parasitics, because the routed slice did not exist yet. They give the slice's clock
pin an insertion delay of 191 to 276 ps at SS.

The flow's tree stage had been brought up on the slice only, and three steps failed at the top
before the tree was built. The reorder buffer's register file has two clock pins (``wclk``,
``rclk``), so the SRAM clock pins are now a list per level and each twin buffer is named by
its pin. Detailed placement inside the stage ignored the top's fences (DPL-0036), so every
legalization after placement now runs the top's step that clears macros and fills fences
first. Splitting the clock gates as in the slice added 627 gate copies and overfilled the band's
fence (DPL-0017), so the top does not split them.

The tree that the stock builder then made is not usable. A register of ``u_l2_side`` in the east
column is clocked 1,805 ps after the clock port, the skew within ``clk_smp`` is 1,461 ps and within
``clk_shd`` 311 ps, and the stage stopped in hold repair at its buffer limit (RSZ-0060, 7,944
hold buffers inserted).

::

   cts_tree: setup WNS -1,225.5 ps (u_slice3/fill_data[4]); hold SS -241.7 ps, FF -157.1 ps
             before repair; 4,721 setup, 9,333 hold and 3,921 slew violations
   report_clock_skew: clk_smp 1460.73 setup skew, 1804.77 source latency
             u_l2_side.fill_data[23]$_DFF_P_/CLK
   worst hold: u_l2_side.fill_data[143]$_DFF_P_/SI, -1,357 ps, launched at 486 ps,
               captured at 1,802 ps
   repair:   [ERROR RSZ-0060] Max buffer count reached.

The cause is the option ``-clk_nets {clk_smp clk_shd}`` that the stage passed to the tree
builder: with it, a net behind a clock gate gets no tree of its own, and with the gates unsplit
the registers behind a gate hang on one unbuffered net across their partition. A second attempt
in the same build without the option gave a usable tree: setup repair went from -213.6 to
-48.5 ps (six endpoints, a fill gate enable in ``u_l2_side`` and the slices' ``fill_data``
inputs), and hold repair stopped at -78.5 ps (RSZ-0064) before detailed placement failed in the
band's fence (DPL-0017) again. The flow now releases the fences after placement, since they
serve placement only and keep the tree's and repair's buffers out of a full fence's rows. That
version had not finished a tree stage at the end of this pass, so the top has no tree, route,
GDS or sign-off run yet. Whether the stock builder can meet the top's skew across the slices,
or the plan's own trunk from the east edge along the band is needed, is still open.
