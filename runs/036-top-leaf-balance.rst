Run 36: the top's tree balanced leaf by leaf
============================================

Run 35's top, built on the signed-off slice's views, ended its global-route stage at -361.7 ps,
and its worst path ran from a free register of the front to a gated one, 136 ps apart in clock
arrival. This run measured the tree leaf by leaf, added a balance pass to the top's tree stage
(``flow/tmu_top/cts_balance.tcl``, called from ``flow/tmu_top/cts_after.tcl``) and built the top
again from its placed database through the global-route stage, at 12 threads with the RTL of
b2d9283 and the slice of run 35. The slice's files are unchanged, so the slice was not rebuilt.

The tree before
---------------

On run 35's tree-stage database, the 6,407 sampler registers were clocked from 544.5 to 736.0 ps
(late arrival at SS, placement parasitics). Grouped by the leaf buffer above them, directly or
through a clock gate, the leaves spread over about 160 ps:

- the free registers' leaves in the band's middle (``clkbuf_leaf_3x_clk_smp_regs``) were 42 to
  76 ps before the median,
- the gated leaves at the band's west end (``clkbuf_leaf_0`` to ``7_clk_smp``) 30 to 40 ps after
  it,
- and the free registers' leaves there, which the late-leaf pass had moved onto chains tapped from
  those gated leaves, 42 to 82 ps after it.

The late-leaf pass moves one leaf at a time and judges each against the median of its own kind.
Each chain it hangs on a leaf buffer loads that buffer, so the leaves moved earlier were slowed
again by the later ones. ``clkbuf_leaf_7_clk_smp`` ended up with 14 loads and 86.6 ps of delay.

The tree's passes also measure a pin as the middle of its early and late arrival over both
loaded corners, which mixes the fast corner's early arrival with the slow corner's late one.
Against that measure, a slice's clock pin, tapped with the insertion delay of its slow view, came
out too early at SS.

The balance pass
----------------

After every chain is hung, the pass takes the late rising arrival at SS alone for every register,
and for the SRAM and slice clock pins with their offsets (the SRAMs' 40 ps lead, the slice's
insertion delay of 236.8 ps from its SS view). The target is the 80th percentile of the
registers. In up to six passes, a leaf whose sinks are more than 10 ps early gets delay buffers
(``BUFx2``) in front of it, and a late leaf gives back a delay buffer or the last buffer of its
late-leaf chain. A leaf that also feeds other chains gets a copy of itself behind it, which takes
over its own sinks, so that the delay moves those sinks alone. L2 port registers keep their 20 ps
lead.

.. list-table::
   :header-rows: 1

   * - Sampler registers at SS
     - Before the pass
     - After it
   * - range
     - 512.0 to 683.5 ps
     - 603.5 to 664.6 ps
   * - 5th to 95th percentile
     - not logged
     - 622.3 to 649.5 ps
   * - buffers added
     -
     - 249, in six passes

The shader registers went from 254.4 to 309.7 ps to 249.8 to 308.9 ps, with 43 buffers and the
5th to 95th percentile at 275.5 to 293.3 ps. The pass prints each SRAM and slice clock pin
against its target. All are within 15 ps except ``u_slice2/clk_smp``, 41.7 ps late, which the pass
cannot move earlier.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 35, signed-off slice's views
     - Run 36
   * - Tree stage, before repair
     - not kept
     - -184.7 ps (362), hold -92.3 / -123.3 ps, 32,563 cells
   * - Tree stage
     - -31.2 ps (31), hold +10.1 / +8.9 ps, 37,272 cells
     - -127.7 ps (41), hold +10.2 / +7.2 ps, 37,646 cells
   * - First global route
     - -766.9 ps (592), hold -28.3 / -11.6 ps
     - -271.8 ps (484), hold -24.2 / -14.7 ps
   * - First repair
     - -403.8 ps
     - -33.2 ps (19), at ``u_l2_side.u_miss_arbiter.g_queue``
   * - Second repair
     - -353.1 ps
     - -36.4 ps (21), at ``u_l2_side.u_miss_arbiter.g_queue``
   * - Global-route stage
     - -361.7 ps (85), hold +5.7 / -0.4 ps, 39,137 cells
     - -87.0 ps (141), hold +10.7 / +1.7 ps, 75 slew misses, 39,224 cells

Hold is given at SS and then FF. The tree stage's worst path is no longer a clock skew: it runs
from ``scan_in[47]`` to the scan input of a miss-arbiter entry in the back column (-129.1 ps),
followed by the arbiter's queue counters (-54.7 ps). The second repair still stopped with
RSZ-0062. After it, clearing the keep-outs moved 111 cells and legalization moved one by 18.7 um,
and the incremental route ended the stage 50.6 ps worse than the repair had left it, with 141
failing endpoints. Run 35 lost 8.6 ps there, from a repair that had stopped 316 ps further off.
The whole route before the second repair had no overflow on any layer, and the incremental
route finished without error. The stage's worst paths after it were not reported.

Not done
--------

The detailed route, the ECO, GDS and the top's sign-off run were not started in this session, so
flat timing, the scan shift and the figures script have not run on the current floorplan. The
legalization after the last repair, the second cause named in run 35, is unchanged. The tree
stage's worse slack against run 35 has not been examined beyond its worst path.
