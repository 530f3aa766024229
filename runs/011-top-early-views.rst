Run 11: the top on early slice views
====================================

Run on the frozen RTL with the input-buffer change (e21d3f4), 6 threads, in a build of its own
(``build/early``), while run 10's slice was routed. The slice's views were written by
``make early-views`` from run 10's slice after its tree, on placement parasitics, so every
figure here that crosses a slice is an estimate. Their clock pin has 16.8 fF and a clock-tree
arc of 201 to 213 ps at SS.

Two attempts at the views failed first. Views written from the slice's power-grid database had
no arcs on the chains' outputs, because the chains are stitched after placement, and the top's
placement stopped on 40 unconstrained ``scan_out`` ports. Views written from the placed slice
with propagated clocks gave ``scan_out[0]`` a clock-to-output of 3,914 ps, since the slice's
clock net had no tree yet. ``flow/abstract.tcl`` now keeps the clocks ideal for a database from
before the tree.

::

   synthesis:   23,729 cells
   placed:      WNS -74.2 ps (scan_out[29] from u_slice2, 222 ps output delay), 27,428 cells

The stock tree builder put the four slices on a macro tree and delayed the register tree by a
chain of 35 buffers (``delaybuf_308`` to ``delaybuf_342``, 580 ps) to meet the slices' own
insertion delay. Arrivals at SS on placement parasitics, from ``flow/clock_latency.tcl``:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ps)
     - Median (ps)
     - Latest (ps)
   * - ``clk_smp`` registers, ``u_front``
     - 3,891
     - 814
     - 876
     - 965
   * - ``clk_smp`` registers, ``u_l2_side``
     - 1,444
     - 847
     - 951
     - 1,048
   * - ``clk_smp`` clock gates
     - 458
     - 794
     - 829
     - 956
   * - slice clock pins (before the slices' 201 to 213 ps)
     - 4
     - 736
     -
     - 884
   * - ``clk_shd`` registers
     - 3,223
     - 219
     - 224
     - 236

::

   cts_tree:  setup WNS -492.2 ps (1,512 endpoints), hold -172.9 ps SS, -126.8 ps FF
   setup:     -244.2 ps after repair (1,357 endpoints), u_front.u_collector entry gate ENA
   hold:      7,218 endpoints, worst -193.1 ps (collector read_address[1] SI)
              [INFO RSZ-0032] Inserted 8727 hold buffers.
              [ERROR RSZ-0060] Max buffer count reached.

The worst setup paths end on clock-gate enables. A gate sits upstream of its registers in the
tree, so its enable loses the gate's lead over the registers that launch it (up to 240 ps here)
on top of its own logic. Examples are the descriptor cache's entry gates (1,119 ps from the
``entry_valid`` register to ``ENA``, -550 ps) and the request FIFO's entry gates on
``shd_req_valid`` (-249 ps), the same shape as run 8's slice input gates. The hold misses come
from 234 ps of skew among the ``clk_smp`` registers, with the east column about 75 ps behind the
band.

With the stock tree's hold buffers the stage then stopped in legalization (DPL-0036): 8,727
buffers found no room in the band.

The stock tree is therefore not the plan's. The plan asks for a trunk from the east edge to the
four slice clock pins and the top's flop groups, balanced against the slices' insertion delay;
the stock builder balances them with a long common chain and leaves the skew between the band
and the east column to its own clustering. Hold repair that reaches its buffer limit now leaves the rest to the stage's
figures (``repair_hold`` in ``flow/backend.tcl``), so that a pass can go on and be judged whole.

Second attempt: the slices on chains of their own
-------------------------------------------------

``flow/block_taps.tcl`` (6a1068f) takes the slices' clock pins off the net before the tree, as
the flow already did for the SRAMs, so that the builder makes one tree for the top's registers
and gates. Each slice pin then gets a chain of ``BUFx12f`` buffers, one every 80 um along an L
that avoids the slices, from the ungated tree buffer whose arrival, with the chain and the
slice's own 206 ps, meets the median arrival of the top's registers (421 ps in the stage, with
clock wires on M5). Each chain is measured and built again up to three times:

::

   Block taps: u_slice0 try 3, from clkbuf_0_clk_smp at 146.0 ps, 2 buffers, pin at 246.7 ps for 215.8
   Block taps: u_slice1 try 3, from delaybuf_85_clk_smp at 143.0 ps, 2 buffers, pin at 236.1 ps for 215.8
   Block taps: u_slice2 try 3, from wire21210 at 87.9 ps, 4 buffers, pin at 257.9 ps for 215.8
   Block taps: u_slice3 try 2, from wire21209 at 117.0 ps, 2 buffers, pin at 209.5 ps for 215.8

The slices' registers thus arrive 0 to 42 ps after the top's median instead of up to 200 ps
apart from them, and the 35-buffer chain is gone.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Stock tree
     - Slices on their own chains
   * - Setup WNS after the tree
     - -492.2 ps, 1,512 endpoints
     - -437.5 ps, 1,040 endpoints
   * - Hold WNS after the tree, SS / FF
     - -172.9 / -126.8 ps
     - -110.5 / -95.2 ps
   * - Hold repair
     - 8,727 buffers, RSZ-0060, then DPL-0036
     - 12,659 buffers, RSZ-0064 at -51.6 ps
   * - End of stage
     - failed
     - setup -187.2 ps (755 endpoints), hold -35.8 ps SS, -51.4 ps FF

The hold repair's own line reads ``Inserted 108 hold buffers``, but the database after the stage
holds 12,659 ``hold*`` buffers (``BUFx2``) that the tree's database did not, and the stage's cell
count rose from 31,745 to 44,457. Nearly all the misses it worked on are scan inputs
(``u_l2_side.fill_landed_valid[3]`` SI first), whose chains pass between registers of different
gated branches, as in the slice. After repair the setup WNS was -118.4 ps. Legalization then failed on 9 cells in the band by the
collector (DPL-0036), and the flow now retries with a reach of 2,000 sites and 400 rows; that
moved cells far enough to lose 69 ps. The band is too full at its west end once the tree, the
655 clock-gate copies and the hold buffers have added their cells.

The remaining setup misses are clock-gate enables (descriptor cache, collector, request read and
the request FIFO's entry gates on ``shd_req_valid``). A gate copy sits above its registers in the
tree, so its enable has the gate's lead less than the registers that launch it. The request FIFO
gates got the same change as the slice's input buffer after run 8, with this run as its reason:
an entry's gate now opens whenever the write pointer names it and the FIFO has room, so its
enable starts from registers only. Both levels' benches, coverage and mutants pass with it in
CI; the top has not been placed with it yet. The descriptor cache's enables have about 1,000 ps
of logic from ``lookup_index``, which the ideal clocks of placement hid; that change is not made
yet.

The top after the tree stage is ``tmu_top_cts.png``, drawn by ``flow/picture.py`` from a DEF of the
stage's database. The band's west end and the west column are packed solid, while the band's east
half and the back column above the staging SRAMs are nearly empty: the front's fence at the band's
west end holds the front logic, and the tree's buffers, gate copies and hold buffers were legalized
around it. Global route on this database was still in its extra overflow iterations (19 of 100,
about 2.5 minutes each) after about 70 minutes, when it was stopped to end this pass, and gave no
figures. Spreading the front along the band, or widening its fence, is the first change for the
next placement of the top.

