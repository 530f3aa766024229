Run 25: fill relays for the north slices, and the top's make run with them
==========================================================================

Reason
------

Run 24's extracted route put the fill bus into ``u_slice2`` first among the top's setup misses
(-222.6 ps, 40 endpoints; ``u_slice3`` -102.3 ps). A north slice's pins are on its south edge,
180 um above the band, and the only way up is M7 over the south slice, where no cell can stand.
The last repeater sat in the band's top row 38 um east of ``u_slice2``'s pin, and its net took
186 um of M7 and 224 um of M2 to M6 (``report_wire_length``), 318 ps of wire with a slew of
958 ps at the pin, after 450 ps along the band from the bus register. Repair cannot buffer the
climb. The fill path had one cycle to spare against the five-cycle limit.

Change
------

Each north slice now takes the fill bus and the landed notices through a relay of its own
(``rtl/top/tmu_fill_relay.sv``, ``u_fill_relay2`` and ``u_fill_relay3``): 512 data and 4 entry
flops gated by the slice's fill valid, the valid itself, and the landed notice. The relays are
the level's own logic, so they join the band's fence, and their registers drive only their
slice's pins, so the flow moves them under those pins after global placement. A shader-domain
reset drops a line in a relay, as at the staging, but not a landed notice, whose staging entry the
slice must still free.

The change was reviewed as the plan's changes are, by a reviewer with only the requirements and
the plan. Of its findings, the landed notices are now relayed too (DR-18); the others are settled
in the review table (DR-19 to DR-22): ``u_slice0``'s fill pins met their budget in run 24,
the other north-slice ports keep their registers under the pins and are not relayed
(``u_slice2/miss_credit`` -98.2 ps in run 24 is left to the ECO), and a flushed relay loses
nothing that a slice could read.

Checks on the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (372f7f5 and 6fc5d0d)
     - With the relays (b2d9283)
   * - Top bench, coverage
     - pass
     - pass, all twelve runs
   * - Top mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same two survivors, in the miss queue and the staging read)
   * - Hit latency (``make latency``)
     - 12 to 18 cycles
     - 12 to 18 cycles
   * - Staging read to bank write
     - 3 cycles
     - 3 for the south slices, 4 for the north slices (limit 5)
   * - Miss workload
     - 8,259 cycles
     - 8,583 cycles (+3.9%), each north-slice fill one cycle later
   * - Four-state run
     - pass
     - pass, 2,999 port checks
   * - ``drain`` run
     - 100.01 (whole phases)
     - 100.01 (whole phases), 100.06 (first 8 rows)

Make run of the top
-------------------

The top was then rebuilt by ``make`` from synthesis at 8 threads in the main build folder, with
the slice's views of run 12 kept (``-o`` on the slice's netlist, LEF and Liberty). Its figures
stand in the runs table as they come in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 22's tree trial (18fb92f)
     - Run 25 (b2d9283)
   * - Synthesis, cells
     - 23,664
     - 26,164
   * - Placed, setup WNS
     - -2.1 ps
     - -2.5 ps (30,776 cells)
   * - Tree stage, setup WNS
     - -141.1 ps (101 endpoints)
     - -78.1 ps (55 endpoints)
   * - Tree stage, hold SS / FF
     - +10.5 / +7.3 ps
     - +10.2 / +9.6 ps
   * - Hold buffers of the tree stage
     - 4,864
     - 7,920
   * - Cells after the tree stage
     - 35,882
     - 40,331

The hold repair put in 3,056 more buffers than on run 22's netlist. Before it, 4,530 endpoints
missed hold, the worst an L2 fill input register (-131.3 ps at
``u_l2_side.u_staging.fill_in_data[297]``). Counted by the cell that each chain of hold buffers
ends at, 3,880 of the 7,920 sit in the back column (2,014 before the staging's registers, 1,839
before other cells of ``u_l2_side``, 27 at the miss arbiter), 752 at the shader side's request
FIFO, about 600 in the front and 72 at the relays. The L2 ports' budgets count from the mean clock
arrival at the top's registers, with a minimum input delay of 0, so an L2 input register that is
clocked late needs that lateness as data delay: at -131.3 ps its clock is more than 100 ps after
the mean on the tree stage's estimate, which the clock check's 44.4 ps limit for port registers
will not pass either. The back column's port registers have to be clocked at the mean, not padded.
Why this netlist's tree left them later than run 22's (3,949 endpoints, -136.7 ps, 4,864 buffers)
was not looked into in this run.

The stage's first global route had not converged after 52 extra iterations at 21:48, where run
22's tree trial converged after 20, and the landing stopped it. The hold buffers of the back
column, a 74.3 um column that also holds the L2 pins and the staging SRAMs, are the first place
to look for the added demand; the congestion report was not reached.

Not done
--------

No global or detailed route of a top with the relays. The DR-19 fallback (relays for both slices of a
column) is not written.
