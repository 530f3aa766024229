Integration notes
=================

These notes are for whoever places ``tmu_top`` in the shader core's floorplan. They give what
the block expects from its surroundings; the ports themselves are specified in
the interface specification and the floorplan in the plan.

Outline and pins
----------------

The block is a notched rectangle of 440.856 x 416.880 um with a 61.992 x 174.150 um notch at its
north-east corner, left for the shader core's L1 data macros. The notch holds no cells, wires,
pins or supply of the block. The shader channel and ``clk_shd`` are on the west edge, the L2
ports and ``clk_smp`` on the east edge below the notch, and scan, ``scan_en``, ``scan_mode`` and
both resets on the south edge. No east or west pin is below 12% of the height, so a floorplan
that cedes a strip along the south edge (floorplan B) keeps every east and west pin where it is.
Signals route up to M7; the supply straps run on M7 to M9 and the block is fed on M9.

Clocks and resets
-----------------

``clk_smp`` is the sampler clock at 1.125 GHz, shared with the L2 fabric, so the L2 ports are
synchronous to it and must be timed with it; the block's budget is 490 ps of input and output
delay on those ports. ``clk_shd`` is the shader core's clock at 1.0 GHz, asynchronous to
``clk_smp``, with 450 ps on the shader channel. The crossings are bounded by one sampler period
(888 ps), so a shader clock faster than that needs tighter bounds than the block was built with.
Both budgets count from the mean clock arrival at
the block's registers, so the clock's insertion delay inside the block does not come out of them.
The chip's clock tree must therefore deliver ``clk_smp`` to the block's pin early by the block's
insertion delay, so that the L2 fabric's registers and the block's port registers are clocked
together. The same holds for ``clk_shd`` and the shader core. That delay is the mean arrival at
the top's registers, which the clock report of the top's final database gives for each clock at
SS and FF on extracted parasitics (``make build/tmu_top/clock_report.txt``).

Both resets may be asserted at any time, but both clocks must run, because each reset is caught
and then synchronized on both edges inside the block. At power-up ``rst_smp_n`` must be held for
at least 12 sampler cycles. The L2 fabric must be reset with ``rst_smp_n`` and must drop every
request it holds on any pulse of it, however short. After a sampler
reset the shader core must rewrite every descriptor it uses, because a descriptor write accepted
before the reset may have been lost. A reset of the shader domain alone leaves the L2 fabric
running: the block still takes the fills of requests it had sent.

Test
----

In scan shift, both clock ports take the 100 MHz shift clock and ``scan_en`` and ``scan_mode``
are held high. ``scan_mode`` also holds the reset synchronizers released, so the resets can stay
at any level. There are 56 chains (``scan_in[55:0]``, ``scan_out[55:0]``): 0 to 39 through the
four slices, 40 to 49 in the top's sampler domain and 50 to 55 in its shader domain, each of at
most 1,000 flops and one clock domain. In functional mode ``scan_en`` and ``scan_mode`` must be
held low.

Views
-----

The block is not signed off yet. The Makefile builds both levels to GDS, with their netlists and
SPEF, and the slice's LEF and Liberty. Only the top's LEF and Liberty are not built. The SRAM
figures rest on typical-only Liberty and are estimates.
