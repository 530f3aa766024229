Oropesa-TMU plan
================

Oropesa-TMU is the shadow depth-compare sampler of one shader core. It takes quads of texel
coordinates from the shader core, looks their texels up in four private texel caches, compares
each texel with the pixel's reference depth and returns one 16-bit filtered result per pixel. It
is built in ASAP7 as two levels: ``tmu_slice``, a hardened partition placed four times
(``u_slice0`` to ``u_slice3``), and ``tmu_top``, which holds the slices, the shared front and back
logic and four SRAMs. What is seen at the ports is specified in the interface specification; this document
is the design behind it.

Data flow
---------

A packet enters on the shader channel and crosses into the sampler domain through an asynchronous
FIFO of eight packets. The FIFO's last entry is a register on the sampler side, the slot, which
holds a copy of the packet at the read pointer, and packets leave it in channel order. A
descriptor write is executed from the slot and leaves at once. It goes into the descriptor SRAM
and into an 8-entry cache of decoded descriptors in flops.

A quad is looked up in that cache while it waits in the slot, through four read ports, one per
pixel. For each index that it names and the cache lacks, one SRAM read fills a cache entry, one
index per cycle, and the data of a read count as a hit in the cycle in which they are written.
The entries that the quad in the slot names are never chosen as victims until it leaves, and
since a quad names at most four of the eight, a victim always exists. Otherwise the victim is
the next entry in round-robin order, for fills and writes alike. A fill's victim is chosen in the
cycle of its read and registered, so that the entries' clock-gate enables start from registers
(run 11 found about 1,000 ps of logic from the lookup index to them).

A quad leaves the slot only when all its descriptors are in the cache, every slice has an input
credit and a reorder-buffer row is free. An invalidate needs only the credits. At that edge the
read pointer moves past the packet and the head register takes it, together with the cache
entries that each pixel found. In the next cycle those entries select the descriptor fields,
the coordinates are moved by the mode's offset (half a texel, or a whole texel for 3x3), and the
dispatch register sends pixel *i* to slice *i* in lockstep. Nothing stops a quad between the
slot and the dispatch register. The row number, the quad's sequence number modulo 64, travels
with each pixel. An invalidate is broadcast to the four slices in the same way.

Channel order holds in the cache as well. A write ahead of a quad updates the cache at the edge
at which it leaves the slot, no later than the edge at which the quad enters the slot, so the
quad's lookup sees the new descriptor. A write behind a quad leaves the slot one edge after the
quad at the earliest. It updates the cache at the edge at which the dispatch register takes the
quad's fields, and those are taken from the entries as they were before that edge.

A slice works on one pixel at a time and in order. It clamps the footprint, forms the address of
every line that the footprint touches, and looks each line up in a 4-way tag held in four 64x28
SRAMs, one line per cycle. A miss picks a victim way, writes the new tag in the next lookup slot
and allocates one of the slice's 16 staging entries, and the miss goes to the top. The pixel then
waits in the pending queue while later pixels keep going through the tag check. At the head of
the queue a pixel issues only when every line it needs is in the banks. A line that missed is
written into the banks just before the pixel that missed it issues, so fills reach the banks in
pixel order, which makes the early tag update safe: every older pixel that still needs the
evicted line has read it already.

The issue stage grants the four banks each cycle to one 2x2 pass or to one fill write. The banks
are split by texel parity, so a 2x2 pass reads one texel from each bank, also across line edges.
Each bank has its own lane (texel select, unorm to FP32 conversion, FP32 bias add and compare),
and only four pass bits leave the lanes. The weight stage sums the bilinear weights of the
passing positions, packs the pass bits for gather and adds up four passes for 3x3 and 4x4, with the per-axis
weights that the interface specification gives for each.

The top collects each slice's results in a small in-order FIFO and writes a reorder-buffer row
once all four results of the oldest quad are in. The shader side reads the rows in order. Misses
go round-robin to the L2 request port. Fills come back in any order and are written into the two
staging SRAMs at the row of their staging ID. When a slice's queue head needs a landed line, the
slice asks for it, the top reads the staging SRAMs and sends the line on the fill bus, and the
slice writes it into its four banks.

Texel cache
-----------

Each slice has a 16 KB cache of 256 lines of 64 bytes, as 64 sets of 4 ways. A line is split by
texel parity into four 16-byte quarters, one per 256x128 bank, and the bank row is
``{way, set}``. The set index is ``line[5:0] ^ line[11:6]``, so that power-of-two pitches do not
put vertical neighbours in one set, and the 28-bit tag is ``line[33:6]``. The valid bits and the
replacement pointers are flops, so an invalidate clears a slice in one cycle.

A victim is an invalid way if there is one, else the set's round-robin way, and never a way that
another line of the same footprint has already claimed. Since a footprint touches at most four
lines and a set has four ways, a victim always exists.

The tag SRAMs have one port. A miss decided in the compare stage is registered at the next edge
and written at the one after, taking the slot of the next lookup, which waits a cycle. The one
lookup that was already in flight to the same set takes the new tag from the write register by
forwarding (design review DR-3).

Only the set index needs a carry-propagate add before the tag lookup. The rest of the line
address leaves the address stage in carry-save form, and the tag compare works on that form, so
no long carry chain follows the tag SRAM's output. The victim is chosen from registered state
only, and the valid bits and replacement pointers are updated from the write register one edge
later, with the lookup in flight seeing the update through the same forwarding.

Latency budget
--------------

The budget is counted in sampler edges from the one at which a quad leaves the request FIFO,
when the read pointer moves past it and the head register takes it from the slot. An SRAM
captures its address at the edge that ends the cycle in which the address is formed, so each bank
has its own copy of the address register, loaded from the queue head's fields, as the same
reference document does for its request memory (section "Ch439d fit feedback and Ch439e quadrant
cut").

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edges
     - Step
   * - 0 to 1
     - descriptor fields selected by the registered cache entries, offset subtract, dispatch
       register
   * - 1 to 2
     - flight to the slice's input register
   * - 2 to 3
     - clamp, the weights' corner product, the line-address products in carry-save form
   * - 3 to 4
     - three carry-save levels of the line address, the 12-bit set-index add and the weights;
       the tag SRAMs capture the set index at 4
   * - 4 to 5
     - tag compare, victim choice, queue write or bypass
   * - 5 to 6
     - issue check; the banks capture at 6
   * - 6 to 7
     - texel select and unorm to FP32 conversion
   * - 7 to 9
     - FP32 bias add
   * - 9 to 10
     - compare, weight and accumulate into the result register
   * - 10 to 11
     - flight to the collector's input register
   * - 11 to 12
     - collector; the reorder buffer captures the row at 12

A 2x2 hit on one line reaches the reorder buffer in 12 cycles. Each extra line costs one tag
cycle and each extra pass one issue cycle, so the worst hit, a 4x4 footprint on four lines, takes
12 + 3 + 3 = 18 cycles, which is the specification's limit. Nothing in this budget is spare, so a
stage that must be split to close timing has to be paid for by shortening another.

The descriptor lookup is made before edge 0, while the quad waits in the slot, so a descriptor that
the cache lacks delays the quad's departure and not its latency (design review DR-9). A quad whose
descriptors are all cached enters the slot at edge -1, finds all four in the cycle after, and leaves
at edge 0. A quad that names four descriptors that the cache lacks, for example descriptors 8 to 11
after eight others have been written, enters the slot at edge -5. It reads the first missing
descriptor from the SRAM in the cycle after, and one more in each of the three cycles that follow,
while each read's data is written into a victim entry one cycle after its read. In the cycle before
edge 0 the first three are found in the cache and the fourth in the data being written, and the quad
leaves at edge 0. From there on both quads take the same 12 to 18 cycles.

The slot is a register because the FIFO's entries sit in the west column behind an 8-to-1 read mux.
A lookup straight from that mux would put the wire from the west column, the mux, the index compare,
the take decision and the read pointer's update in one cycle. With the slot, the path from the west
column ends at a register and the lookup starts from a flop in the south band. Its longest paths are
the index compare through the take decision to the clock-gate enables of the slot and the head
register, and the compare through the victim choice to the registered fill victim. The slot
costs one cycle between the FIFO and edge 0 that the budget does not count, and it is one of the
FIFO's eight entries. A stream of one-line hits still leaves the slot at every sampler edge that has
a quad behind it, since the slot refills at the edge at which its quad leaves.

Fill latency is counted from the edge at which the staging SRAMs take the read address to the
edge at which the slice's banks take the write. The line enters the fill bus register at the next
edge and the slice's fill register at the one after, and the banks are written at the third, so a
south slice takes 3 cycles. A line for a north slice passes one more register, a relay in the band
under that slice's pins (see `Floorplan A`_), and takes 4 cycles against the limit of 5.

Clocks
------

``clk_smp`` is the 18 Gb/s GDDR6 pin rate divided by 16 outside the block, 1.125 GHz, and is
constrained at 888 ps. The L2 fabric runs on it, so the L2 ports need no crossing. ``clk_shd``
is 1.0 GHz and asynchronous to it. The two crossings are the request FIFO (Gray pointers through
two-stage synchronizers, data read under the synchronized write pointer) and the reorder buffer,
a two-clock register file written on ``clk_smp`` and read on ``clk_shd``, with its write pointer
synchronized to the shader side and its read pointer back. In ``scan_shift`` both clock ports
carry the 100 MHz shift clock.

At the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 27 ps of setup uncertainty and scan flops, a
sampler stage has about 720 ps for logic and wire. The SRAMs' 218 ps clock-to-output becomes
240 ps with the 10% derate on a typical-only view, so a bank output gets only a texel select and
a conversion before its register. The expected worst paths are the bank output through select
and conversion, the FP32 add, the line-address multiply, the tag compare to victim and tag write
loop, the issue check loop, compare with weight and accumulate, and the descriptor lookup from
the request FIFO's slot register through the decision to let the quad leave and the cache's
victim choice.

The slice's tree starts at its clock pin in the middle of its south edge. Each clock gate is
copied beside every group of at most 16 of its registers within 20 um, and each SRAM's clock pin
hangs on a buffer of its own, a twin of the nearest leaf buffer, so that the SRAMs are clocked
with the registers and not on a macro tree ahead of them. In run 10 the slice's registers arrive
222 to 288 ps after its pin at SS.

At the top, the tree is built over the top's own registers and gates only. Each slice's clock pin
is then fed by a chain of buffers of its own, tapped from the ungated tree where the tap's
arrival, the chain and the slice's insertion delay from its view add up to the median arrival of
the top's registers, so that the slices' registers and the top's are clocked together. With the
slices on the clock net, the builder had delayed every top register by a chain of 35 buffers to
meet them. The builder puts the tree's root in the middle of the sinks, in the channel between
the south slices, and strings its feed from the east pin on a straight line, which crosses
``u_slice1``. The whole feed is therefore built again as one chain from the pin to the root,
below the slices and along the band, with a buffer every 80 um (runs 13 to 15). ``clk_smp`` is
the lowest of the east pins, so that the chain starts near the band.

Unlike the slice, the top first let the builder grow a tree of two buffer levels under every
clock gate copy. That clocked each gate about 168 ps ahead of its registers, so that a gate's
enable lost a third of the cycle, and it cost 2,193 buffers (run 14). The top's tree is now
built on the clock ports' nets alone, and each gate copy drives its registers directly, as in
the slice. The top's SRAMs are clocked 40 ps ahead of the registers, each from a chain of its
own tapped like a slice's, because their data inputs need 50 ps of hold. With their clock at the
registers' arrival, every data bit of the descriptor and staging SRAMs took two or three hold
buffers (run 14). Their read paths gain the same 40 ps.

Scan chains are stitched by location after global placement, each a column of flops walked up
one half and down the other. Once the tree is built, every chain is reordered to visit its flops
leaf net by leaf net, with the same flops and the same two ends. A shift path from a flop to the
next then crosses between two leaves of the tree about once per leaf and not at nearly every
flop, and the skew between leaves no longer costs a hold buffer on most scan inputs. On run 11's
top tree this cut the leaf changes along the chains from 6,876 to at most 2,444, and the scan
inputs that missed hold at FF from 1,025 to 288.

Resets
------

``rst_smp_n`` and ``rst_shd_n`` are asynchronous and can be of any length. Each enters a clock
domain through a ``tmu_reset_sync``: a pulse catcher, which is a flop with its input tied high
and the reset on its asynchronous clear, followed by two plain flops. The catcher holds even a
pulse shorter than a clock period until the first stage has sampled it, and the output asserts
and releases only at clock edges, two or three edges after the input falls and three or four
after it rises. The catcher is the only flop with an asynchronous clear and the only one that
is not a scan flop, since ASAP7 has no scan flop with an asynchronous reset. ``scan_mode``
holds its clear inactive so that both domains can shift. Every other flop uses a synchronous
reset. There are three such synchronizers: ``rst_smp_n`` into the sampler domain,
``rst_shd_n`` into the shader side as its own reset, and ``rst_shd_n`` into the sampler domain
as a flush. Nothing else sees a reset port.

A sampler reset cannot act at once, because the shader core keeps running and its ports must
drop cleanly before the logic behind them is reset. The synchronized request therefore goes to
a reset sequence in the south band (``tmu_reset_sequence``), which first drops ``running``. A
register beside the L2 pins copies it and closes ``l2_req_valid`` and ``l2_fill_ready``, and a
two-flop synchronizer carries it to the shader side, which then holds ``shd_req_ready`` and
``shd_rsp_valid`` low and clears its crossing pointers. Eight sampler cycles (``HOLD_OFF``)
after ``running`` falls, the sequence asserts the domain reset, a single register that resets
the front, the L2 side and the slices. The reset lasts at least two cycles and as long as the
request, so a short pulse still gives a whole reset, and ``running`` rises one cycle after it
ends. Counted in ``clk_smp`` edges from the change of ``rst_smp_n``, with the figure for a late
first stage in parentheses:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Step
   * - 2 (3)
     - The synchronizer's output asserts.
   * - 3 (4)
     - ``running`` falls.
   * - 4 (5)
     - The L2 ports are closed.
   * - 11 (12)
     - The domain reset asserts.
   * - 3 (4) after the rise
     - The synchronizer's output releases.
   * - 4 (5) after the rise
     - The domain reset releases, or two cycles after it asserted if that is later.
   * - one later
     - ``running`` rises.
   * - two later
     - The L2 ports are open.

The hold-off must cover the time from ``running`` falling to the shader ports being low. The
flag reaches the shader side's synchronizer within one sampler period (888 ps, bounded in the
crossing constraints). Its first stage takes it at the next ``clk_shd`` edge, or one edge later
if the change falls in its setup window, and the second stage one edge after that. Both ports
are the AND of their registers with that second stage, so they are low from then on: at most
0.9 + 3 x 1.0 = 3.9 ns after ``running`` fell. Eight sampler cycles are 7.1 ns, so the ports are
low at least 3.2 ns before the sampler logic is reset. A fourth shader edge would still leave
2.2 ns, and the hold-off covers a shader clock as slow as (7.1 - 0.9) / 3 = 2.07 ns. A packet
accepted at the edge at which the ports drop is written while the shader side is still running,
and is lost with the reset.

The sampler domain takes the shader reset, seen through its own synchronizer, as a flush, a
level that changes only at sampler edges. It holds the front (request FIFO read side, descriptor
cache, dispatch and collector) in reset, reaches the slices as ``px_flush`` through the dispatch
register, and makes the fill staging drop its fill requests and the fill bus. The miss queues,
the L2 request port, the staging writes and the landed notices keep working, so a miss request
made before the flush still goes to L2, and its staging entry stays allocated until the fill
lands and then frees. Because the flush is a clean level, every SRAM write is made whole or not
at all: the enable, address and data of the descriptor SRAM and of the texel banks come from
registers that the flush clears at one edge, and staging writes and miss requests are not
flushed at all. A sampler reset resets all of these from the one register, staging entries
included, which is why the L2 fabric must drop the requests it holds.

Both ends of each crossing are cleared by a reset of either domain, and each end must find the
other's pointers already clear when it samples them again. A sampler reset holds the shader side
cleared from the hold-off until the sampler runs again, so that is always the case there. A
short shader reset, though, could flush the sampler for a single cycle before the shader side
has cleared its pointers, and the request FIFO would then fetch old entries, rewriting kept
descriptors and requesting lines that no quad needs. The shader side's own reset therefore lasts
at least four shader cycles and the flush at least eight sampler cycles. The shader side's
pointers are clear at the latest at the fourth shader edge after the fall, and across within
4.0 + 0.9 = 4.9 ns, while the flush, which begins after 0.9 ns at the earliest, lets the sampler
sample them again no earlier than (8 + 2) x 0.888 = 8.9 ns. The sampler's pointers are clear and
across within 4 x 0.888 + 0.9 = 4.4 ns, and the shader side samples again no earlier than
1.0 + 4 + 1.0 = 6.0 ns.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 15 40 25 10

   * - Level
     - Use
     - Macro
     - Count
   * - ``tmu_slice``
     - texel banks, 256 lines of 16 bytes
     - ``fakeram_256x128``
     - 4 per slice
   * - ``tmu_slice``
     - tag ways, 64 sets of 28 bits
     - ``fakeram7_64x28``
     - 4 per slice
   * - ``tmu_top``
     - descriptors
     - ``fakeram7_64x256``
     - 1
   * - ``tmu_top``
     - fill staging, low and high 256 bits
     - ``fakeram7_64x256``
     - 2
   * - ``tmu_top``
     - reorder buffer, write ``clk_smp``, read ``clk_shd``
     - ``fakeregfile_64x64``
     - 1

That is 36 macros. Each sits behind a wrapper (``tmu_bank_ram``, ``tmu_tag_ram``,
``tmu_wide_ram``, ``tmu_rob_ram``), and the project has its own behavioural models in
rtl/macros/ because the platform ships stubs for three of them and a model with other ports for
the register file. Their Liberty is typical only, so every timing and power figure that rests on
it is an estimate.

Floorplan A
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - Slice
     - 165.240 x 173.880 um, 49.8% starting utilization (cells with taps, and macros, over the core)
   * - Die bounding box
     - 440.856 x 416.880 um, 183,784 um2: 24.2 + 165.2 + 11.9 + 165.2 + 74.3 across and
       56.2 + 173.9 + 11.9 + 173.9 + 1.1 up
   * - Die area without the notch
     - 172,988 um2
   * - Notch
     - 61.992 x 174.150 um at the north-east corner, from (378.864, 242.730)
   * - Channels between slices
     - 11.88 um

The plan started from a slice of about 142 x 146 um and a die of about 394 x 354 um, sized for
the 24,000-cell estimate. The slice synthesizes to 54,134 cells with its pending queue of 16
(12,784 um2 with its macros' Liberty area of 5,805 um2), so the outline was derived again for the
specification's 50% starting utilization. The floorplan's cells, with their scan flops and taps,
take 7,973 um2 and the macros 5,969 um2 as their LEF outlines place them (run 34), which needs a
core of 27,884 um2. The core is 163.08 x 171.72 um, its height a whole number of the top's
2.16 um steps. The die grows with the slices; the band, the columns, the channels and the
notch's width keep their sizes.

The four slices stand R0 in a 2x2 grid: ``u_slice0`` south-west, ``u_slice1`` south-east,
``u_slice2`` north-west and ``u_slice3`` north-east. Each slice has its interface pins on its
south edge. A band along the die's south edge, 54.54 um of core height, holds the sampler side of the front logic
(request FIFO read side, descriptor cache and SRAM, dispatch, collector, reorder buffer), with
its SRAMs at the west end, and carries the dispatch, result and fill buses east and west. The
descriptor SRAM (33.25 x 46.8 um) spans the band's height, and its top layer of obstruction is
M4, so that everything crossing it runs on M6. Both SRAMs at the west end are therefore mirrored
(MY), with their pins facing the front logic east of them, and only the shader side's request
and response data cross the descriptor SRAM. At R0 its 521 pins faced west and their nets came
back over it as well, and the band's west end held half of the top's global-route overflow
(run 15). Even so, about 700 nets cross the SRAM's span, against about 630 M6 tracks over it,
so the band was made 6.48 um taller than the SRAM needs, which gives about 300 more tracks on
M2, M4 and M6 above it (runs 17 and 18). The staging SRAMs stay R0, with their pins facing the
back column's logic.

A north slice is reached on M7 over the south slice below it, and M7 runs north and south, so a
net to a north slice should run along the band to the pin's x and then straight up. Placement
by wire length alone does not see this. It had put ``u_slice3``'s dispatch registers at the
foot of the channel between the south slices, and their nets went up that channel and along
the channel between the slice rows, which is 11.88 um tall and holds the north slices' pins.
After global placement, every register on a slice pin's net (with the buffers or inverters
between them) is therefore moved along the band to the pin's x, before the legalizer runs. The
fill bus and the landed notices reach each north slice through a relay of its own
(``u_fill_relay2`` and ``u_fill_relay3``), whose registers drive only that slice's pins and so
are moved under them too. The wire up over the south slice then has a cycle to itself. In run 24,
without the relays, that wire took 318 ps, with a slew of 958 ps at ``u_slice2``'s pin, after
450 ps along the band from the bus register. The bus register's branches to the south slices and
to the relays are left where the placer put them. The path from the bus register to a relay is
the top's own and has the whole 861 ps: about 90 + 450 + 30 = 570 ps on run 24's figures. The
other north-slice ports are not relayed. Their registers stand under the pins, and the climb
leaves them less margin than the budget table assumes (design review DR-21). A north slice's
net that runs far along the band gets a buffer of its own in the band under the pin. The miss
and fill requests to the back column are the exception. Their registers there stand near the
east end of the channel between the slice rows, and they take that channel, about 240 um from
``u_slice2``'s pins, where the way through the band was about 550 um (run 31). The
front's fence spans the band from the west column to the back column, because a fence on the
band's west half alone was packed solid once the top's tree and hold buffers were added (run
11). A 24 um column along the
west edge, from the band up to the north-west slice's top, holds the shader pins and the shader
side of both crossings, because the top cannot route across a slice on M1 to M6 and a pin beside
a slice would have no way in (design review DR-4). The back logic (L2 port registers, miss
arbiter, staging SRAMs, fill bus driver) is a 74.3 um column on the east edge, east of the
south-east slice and below the notch. The north slices are reached over the south slices on M7,
which runs north and south. OpenROAD's global router also closes the layer above a macro's
topmost obstruction, so the top reads the slice's LEF without its M6 obstruction and obstructs
M6 over each slice itself, which leaves M7 open (run 13). The notch holds no cells, wires, pins
or supply.

The shader channel has 449 pins (``shd_*`` and ``clk_shd``). They sit on the west edge beside
the west column, between its foot at 56.2 um, above 12% of the die height (50.0 um), and the
top, 360 um of edge. The L2 ports have 562 pins on the east edge beside the back column,
between 50.0 um and the notch at 242.7 um, and ``clk_smp`` joins them there as the lowest, above
the 12% line (563 pins). Scan pins and the
resets sit on the south edge. Keeping every east and west pin above the
12% line lets floorplan B keep them where they are. The slices' chain ports stand in two groups
on the south edge, each right below its slice column's scan pins, so that their nets run
straight down on M5 and M7 (over the descriptor SRAM in the west column). The resets,
``scan_en``, ``scan_mode`` and the top's own chains lie between the groups. Spread over the
edge in port order, ``u_slice2``'s chain outputs ran 230 um along the band to their ports and
missed their output budget by 99 ps after the tree (run 31).

Inside a slice the four texel banks (16.72 x 84 um each) stand in a row near the south edge, R0
with their pins on their west side facing their lanes, so that fill data enter under the banks
and the pass bits converge between them. The tag SRAMs, address generation, pending queue,
issue and weight logic sit north of them.

Slice port budgets
------------------

Every slice port is registered at both ends, so a port path runs from a register on one side of
the slice boundary to a register on the other within one sampler cycle. That leaves 861 ps, the
888 ps period less 27 ps of setup uncertainty. The slice's SDC gives each port the top's share of
this as its input or output delay, counted from the mean clock arrival at the slice's registers,
and the slice keeps the rest. The minimum delay is 0 on every port, so the slice meets hold
against any top.

Both sides are estimated at the slow corner with the 5% derate, from the kit's Liberty and the
platform's wire resistance and capacitance. A register's clock-to-output is about 90 ps and its
setup time about 30 ps. A repeated M7 wire costs about 50 ps per 100 um (BUFx6f to BUFx12f every
150 to 200 um). The top's longest wires run to the north slices, which are reached over the south
ones: about 370 um from the west end of the south band to the north-east slice's pins, and about
400 um from the east column to the far pins of the north-west slice, with the fill bus branching
to all four slices. Inside the slice, a pin is up to about 100 um from its register, since the
pins are on the south edge and the address and weight logic sits north of the banks. The fill
register sits under the banks beside its pins, and the reset fans out to every control flop of
the slice.

Each budget then splits what these estimates leave about equally between the two sides, so that
each keeps about 200 ps for detours, buffering and placement that the estimates do not cover.
The distances above are those of the first outline. The resized floorplan A makes the longest
top wires about 60 um longer, about 30 ps at the rate above, which these margins absorb; the
budgets were not changed for it, and flat timing across both levels has not been run yet to
confirm them.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 60

   * - Interface
     - In (ps)
     - Out (ps)
     - Reason
   * - Pixels (``px_*``), results (``res_*``)
     - 500
     - 450
     - Dispatch and collector at the west end of the south band, up to 370 um from the
       north-east slice. Top side in: 90 + 185 + 20 = 295 ps. Top side out: 185 + 20 + 30 =
       235 ps. Slice side: about 120 ps in, 180 ps out (register 100 um from the pin, 10 fF
       load).
   * - Misses and fill requests (``miss_*``, ``fill_req_*``)
     - 500
     - 450
     - Miss arbiter and staging in the east column, up to about 350 um from the north-west
       slice. Estimates as for the pixels.
   * - Fill bus and landed notices (``fill_valid``, ``fill_entry``, ``fill_data``,
       ``fill_landed_*``)
     - 540
     - --
     - One register in the east column drives the south slices, up to 400 um away. Top side:
       90 + 200 + 20 + 20 for the branches = 330 ps. A north slice's bus and notices come from
       its relay in the band under its pins, 180 um of M7 below them: 90 + 320 (run 24's routed
       wire, with its detours on M2 to M4) + 20 = 430 ps. Slice side: about 80 ps, since the
       fill register sits beside its pins.
   * - Reset (``rst_smp_n``)
     - 420
     - --
     - From the reset sequence in the south band (``u_reset_sequence``), a register on the
       sampler clock, 295 ps as for the pixels. The top's reset port is asynchronous and
       reaches only the synchronizers, so nothing from the port adds to this. The slice keeps
       441 ps for a reset tree to some thousands of flops (about 250 ps and 30 ps of setup).
       The margins, 125 ps at the top and 160 ps in the slice, are the smallest of any slice
       port.
   * - Scan chains (``scan_in``, ``scan_out``)
     - 444
     - 444
     - These run straight to the top's scan ports, which take a quarter of the period (222 ps)
       for the tester's side. The slice's delay adds 222 ps for the top's wire, up to about
       300 um from the south edge to a north slice. The slice keeps 417 ps between a pin and
       the chain's first or last flop.
   * - Scan enable (``scan_en``)
     - --
     - --
     - Held low by case analysis at both levels. It changes only between shift and capture,
       which run at the shift clock, so its tree to every scan flop and clock gate is timed in
       ``scan_shift``. A budget at 888 ps could not be met: the slice's view asked 444 to 470 ps
       of setup at its pin, and the top missed by 290 ps on the rest from its port.

In ``scan_shift`` every slice port has a quarter of the 10 ns shift period, 2,500 ps, as at the
top, except the scan ports (``scan_en`` among them), which have half of it, 5,000 ps, for the
same reason as in functional mode. ``scan_en`` is free in this mode at both levels, so that the
mode times shift, capture and the enable's tree between them.

Outputs drive 10 fF, a top repeater up to about 50 um from the pin, and inputs are driven by a
``BUFx2_ASAP7_75t_R``. The slice's configuration for sign-off holds the SDC to these figures.
The estimates leave out the real routes and the clock skew between the levels, so the flat timing
across both levels is what confirms them. On the first placed slice, repaired after global
placement and timed with estimated wires and ideal clocks, every port path met its budget. The
closest were the reset into the tag valid bits, with 62 ps to spare, and ``fill_req_entry``,
with 72 ps, whose output buffering had not been sized yet.

Power
-----

Slices route on M1 to M6 and bring their supplies out on M6 straps, with M5 straps over their
SRAMs. The top routes signals up to M7 and runs its supply straps on M7 to M9, fed from M9. The
static drop limit of 3% per rail is shared out as 1.0% inside a slice and 2.0% at the top,
because the drops of the two levels add. SRAM power is taken as the specification assumes:
1.8 mW per 256x128 or 64x256 macro, 0.8 mW for the 64x64 register file and 0.4 mW per 64x28.

Sizes
-----

The estimates were 24,000 cells per slice and 16,000 at the top, 112,000 in all. The slice's
pending queue depth, ``PENDING_DEPTH``, is set from the measured queue occupancy under a miss
workload first, then the depth nearest the 24,000-cell estimate within 4 to 16 that still covers
it with headroom (design review DR-8). Under the 300-quad miss workload with an L2 latency of 40
cycles the queue filled at depths 4 and 8 and peaked at 13 at depth 16 (run 1 in runs/), so the
depth is 16, although no depth brings the slice near the estimate. Measured again on the final
RTL with a larger miss workload, the queue reaches 16 but is full in only about 2% of the cycles,
and a depth of 4 takes 12% longer. With it the slice synthesizes
to 54,134 cells and the top's own logic to 25,467, about 242,000 in all. The collector's
look-ahead and the north slices' fill relays (runs 23 and 25) later took the top's synthesized
netlist from 23,664 to 26,164 cells. The outline of floorplan
A was derived after the depth was set. Sizing a queue from its measured peak with headroom
follows the reference document "Measured FIFO right-sizing and scanout write-port timing
convergence", section "Request FIFO: 16K to 8K from measured occupancy".
