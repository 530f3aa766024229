Run 15: the top's tree on the clock ports' nets, early SRAM clocks, one feed chain
==================================================================================

Run on the RTL of 18fb92f with run 12's slice views, 8 threads, from synthesis, with the flow of
a7a5c91. Run 14 had left three faults in the top's clock tree, each read from its tree-stage
database:

- The builder grew a tree of two buffer levels under every one of the 743 clock gate copies
  (2,193 buffers), so each gate was clocked about 168 ps ahead of its registers, and gate
  enables such as the descriptor cache's write index compare missed by 245 ps.
- The SRAMs were clocked with the registers, and their data inputs need 50 ps of hold. Every
  data bit of the descriptor and staging SRAMs took two or three hold buffers (765 endpoints at
  up to -180 ps at FF before repair, 2,088 buffers).
- The clock feed from the east pin reached the root through two nets that were each detoured
  below the slices, down and up twice (about 420 ps to the root at FF).

The tree is now built on ``clk_smp`` and ``clk_shd`` alone (``-clk_nets``), so each gate copy
drives its 16 or fewer registers directly, as in the slice. Each SRAM clock pin gets a chain of
its own, tapped like a slice's, for an arrival 40 ps ahead of the median register. The feed is
rebuilt as one chain from the pin to the root, and ``clk_smp`` is the lowest of the east pins.

::

   placed:        WNS -153.8 ps, 27,458 cells
   clock detour:  one chain of 4 buffers, 256 um, in place of 3 feed buffers
   SRAM taps:     354.0 to 379.5 ps for a target of 368.9 ps (the ROB's read clock 148.4 for 145.4)
   slice taps:    209.9 to 214.2 ps for a target of 202.7 ps
   tree:          setup WNS -221.4 ps, hold -193.1 ps SS, -149.2 ps FF, 1,473 hold endpoints
   hold repair:   2,786 endpoints, 5,243 buffers
   end of stage:  setup WNS -78.7 ps, hold +18.6 ps SS, -13.3 ps FF; 35,666 cells, 6,168 um2

.. list-table::
   :header-rows: 1

   * - End of the tree stage
     - Run 14
     - Run 15
   * - Setup WNS, SS
     - -160.1 ps
     - -78.7 ps
   * - Hold WNS, SS and FF
     - -34.8 and -57.1 ps
     - +18.6 and -13.3 ps
   * - Hold buffers
     - about 9,900
     - 5,243
   * - Cells
     - 42,166
     - 35,666
   * - Slice tap target (median register arrival less the slice's insertion)
     - 448.6 ps
     - 202.7 ps

What is left in the tree: the sampler registers still arrive over about 350 ps at SS (550 to
900 ps), because the sinks form an L around the slices and the builder balances levels, not
arrival. The L2 fill input registers arrive about 118 ps after the mean at FF, so each of the
512 ``l2_fill_data`` inputs needs hold buffers (-240 ps before repair), and sign-off will hold
port registers to within 30 ps of the mean. The descriptor cache's gate enables still miss by
about 200 ps before repair at SS.

Global route
------------

A side route of two overflow iterations on the tree database left 37,826 overflow, all but 400
of it on the horizontal layers (M6 22,952, M4 12,167, M2 2,488). By the project's own region
split of the congestion report (17,347 in its gcells):

::

   band, west of x = 190 um        5,593   request data and the descriptor SRAM's pins
   over u_slice1 and u_slice3      6,801   in gcells with no horizontal capacity
   over u_slice0                   3,537   the same, next to the band's west end
   channel between slice rows      1,276   u_slice3's dispatch, miss requests
   west column, band east, back    0 to 24

Two causes. The descriptor SRAM spans the band's height with M4 as its top obstruction, so that
M6 is the only layer across it, and at R0 its 521 pins faced west: their nets came back east over
it, together with the shader side's request data. And ``u_slice3``'s dispatch registers were
placed at the foot of the channel between the south slices (x 188 to 216 um), so their nets went
up that channel and east along the channel between the slice rows, which is 11.88 um tall, and
spilt over the slices. The flow stage's own global route was stopped after 22 iterations.

The next run mirrors both SRAMs at the band's west end and keeps 80% of the horizontal layers in
the channel between the slice rows from global route.
