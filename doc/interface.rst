Oropesa-TMU interface
=====================

Oropesa-TMU takes request packets from the shader core, samples a depth texture with a
depth compare for each pixel of a quad, and returns one 16-bit result per pixel. This document
gives everything that can be seen at the ports of ``tmu_top`` and of the slice partition
``tmu_slice``, fully enough to build a reference model and a testbench from it. The block has no
software-visible registers besides the descriptor table.

Top-level ports
---------------

Every port is registered inside the block. Each ready and valid output is the AND of its
register with registers that close the port around a reset (see `Resets`_), which is the only
logic between the registers and the pins. On every valid/ready channel an offered transfer holds
valid and its data until it is taken, and only a reset withdraws it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_smp``
     - in
     -
     - Sampler clock, 1.125 GHz (888 ps). The L2 fabric runs on it.
   * - ``clk_shd``
     - in
     -
     - Shader clock, 1.0 GHz, asynchronous to ``clk_smp``. The reset timing holds for periods
       from 0.74 to 2.0 ns.
   * - ``rst_smp_n``
     - in
     - async
     - Sampler-domain reset, active low, shared with the L2 fabric. Any length (see
       `Resets`_).
   * - ``rst_shd_n``
     - in
     - async
     - Shader-domain reset, active low. Any length (see `Resets`_).
   * - ``shd_req_valid``
     - in
     - ``clk_shd``
     - Request packet valid.
   * - ``shd_req_ready``
     - out
     - ``clk_shd``
     - Request packet accepted when both are high at a rising edge.
   * - ``shd_req_data[379:0]``
     - in
     - ``clk_shd``
     - Request packet (see `Request packets`_).
   * - ``shd_rsp_valid``
     - out
     - ``clk_shd``
     - Response valid.
   * - ``shd_rsp_ready``
     - in
     - ``clk_shd``
     - Response taken when both are high at a rising edge.
   * - ``shd_rsp_data[63:0]``
     - out
     - ``clk_shd``
     - Four 16-bit results, pixel *i* in bits ``[16i+15:16i]``.
   * - ``l2_req_valid``
     - out
     - ``clk_smp``
     - Line request valid.
   * - ``l2_req_ready``
     - in
     - ``clk_smp``
     - Line request taken when both are high at a rising edge.
   * - ``l2_req_addr[33:0]``
     - out
     - ``clk_smp``
     - Line address of the 64-byte line.
   * - ``l2_req_id[5:0]``
     - out
     - ``clk_smp``
     - Staging ID, ``{slice[1:0], entry[3:0]}``.
   * - ``l2_fill_valid``
     - in
     - ``clk_smp``
     - Fill valid.
   * - ``l2_fill_ready``
     - out
     - ``clk_smp``
     - Fill taken when both are high at a rising edge. Low only around a sampler reset (see
       `Resets`_).
   * - ``l2_fill_id[5:0]``
     - in
     - ``clk_smp``
     - Staging ID of the request that this fill answers.
   * - ``l2_fill_data[511:0]``
     - in
     - ``clk_smp``
     - The line, byte *i* in bits ``[8i+7:8i]``.
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - both
     - Test mode. Holds the clears of the reset pulse catchers inactive, so that neither reset
       acts.
   * - ``scan_in[55:0]``
     - in
     - both
     - Scan chain inputs (see `Scan`_).
   * - ``scan_out[55:0]``
     - out
     - both
     - Scan chain outputs. Tied low in the RTL until scan is inserted.

Request packets
---------------

One packet is taken per accepted transfer on the request channel. Bits ``[379:378]`` give its kind.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Kind
     - Name
     - Payload
   * - ``2'b00``
     - quad
     - Footprint mode in ``[377:376]`` and pixel *i* (0 to 3) in ``[94i+93:94i]``.
   * - ``2'b01``
     - descriptor write
     - Descriptor index in ``[261:256]`` and the 256-bit descriptor in ``[255:0]``.
   * - ``2'b10``
     - invalidate
     - None. Clears every texel cache line in the four slices.
   * - ``2'b11``
     - reserved
     - Accepted and discarded, with no other effect.

Bits that a kind does not use are ignored. A pixel is laid out as follows, counting from bit
``94i``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - ``[23:0]``
     - ``u``
     - Texel-space column coordinate, signed two's complement with 8 fraction bits (s15.8).
   * - ``[47:24]``
     - ``v``
     - Texel-space row coordinate, s15.8.
   * - ``[55:48]``
     - ``layer``
     - Cube face or cascade layer, unsigned.
   * - ``[87:56]``
     - ``ref``
     - Reference depth, IEEE 754 binary32.
   * - ``[93:88]``
     - ``desc``
     - Descriptor index, 0 to 63.

The footprint mode applies to all four pixels.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - Name
     - Result
   * - 0
     - 2x2 compare
     - Bilinearly weighted sum of the four pass bits (percentage-closer filtering).
   * - 1
     - gather
     - The four pass bits, unweighted.
   * - 2
     - 3x3 compare
     - Weighted sum of the pass bits of the 3x3 texels around the sample point, read as four
       2x2 passes (see `Weights and the result`_).
   * - 3
     - 4x4 compare
     - Weighted sum of the pass bits of the 4x4 texels around the sample point, read as four
       2x2 passes.

Descriptors
-----------

The descriptor table holds 64 descriptors of 256 bits in a single-port SRAM at the top. A
descriptor write stores all 256 bits; reserved bits are stored and ignored. The table is not
cleared by either reset, and its contents after power-up are undefined until written. A quad
that names an unwritten descriptor still returns one response, whose value is undefined.

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - Bits
     - Field
     - Meaning
   * - ``[33:0]``
     - ``base``
     - Line address of tile (0, 0) of layer 0.
   * - ``[63:48]``
     - ``pitch``
     - Line-address distance between two tile rows.
   * - ``[78:64]``
     - ``width_m1``
     - Texture width in texels minus one.
   * - ``[94:80]``
     - ``height_m1``
     - Texture height in texels minus one.
   * - ``[123:96]``
     - ``layer_stride``
     - Line-address distance between two layers.
   * - ``[129:128]``
     - ``format``
     - 0: D16 unorm, 1: D24 unorm (in 32 bits, upper byte ignored), 2 and 3: D32F.
   * - ``[134:132]``
     - ``compare``
     - Compare function (see `Compare`_).
   * - ``[191:160]``
     - ``bias``
     - Depth bias added to every texel, binary32.

Bits ``[47:34]``, ``[79]``, ``[95]``, ``[127:124]``, ``[131:130]``, ``[159:135]`` and
``[255:192]`` are reserved.

The top keeps eight decoded descriptors in a cache. Results never depend on what it holds, but
timing does. A quad is looked up while it is the oldest packet in the request FIFO, and for each
index that it names and the cache lacks, it stays there one sampler cycle longer while that
descriptor is read from the table. The packets behind it wait with it. Every descriptor write
and every read puts its descriptor into the cache, and a descriptor leaves the cache only when
another one is put in while the cache is full, never while the oldest quad names it. A write to an
index that the cache holds updates that entry. Once a workload's descriptors, eight at most, are
all in the cache, its quads do not wait for descriptors again until another descriptor is written
or named.

Texel addressing
----------------

Texels are tiled in 64-byte lines. A line holds a tile of 4x4 texels of 4 bytes (D24, D32F) or
8x4 texels of 2 bytes (D16). Let ``TW`` be the tile width (8 for D16, 4 otherwise) and ``B`` the
bytes per texel. Texel ``(x, y)`` of ``layer`` lies in the line

``line = (base + layer * layer_stride + (y / 4) * pitch + x / TW) mod 2**34``

The line is split into four 16-byte quarters by texel parity, so that a 2x2 footprint reads one
texel from each quarter and the four texel cache banks can be filled straight from the line:

* quarter ``q = (x mod 2) + 2 * (y mod 2)``, at bytes ``16q`` to ``16q + 15``;
* slot ``k = ((y / 2) mod 2) * (TW / 2) + ((x / 2) mod (TW / 2))`` within the quarter;
* the texel's bytes start at ``16q + k * B``, least significant byte first.

As an example, D32F texel (5, 6) is in tile column 1 and tile row 1, quarter 1, slot 2, at bytes
24 to 27 of its line. A D24 texel takes the low 24 bits of its 32-bit word.

Sampling
--------

Footprint
~~~~~~~~~

Each coordinate is first moved by an offset that depends on the mode: half a texel (128 in
s15.8) for 2x2, gather and 4x4, and a whole texel (256) for 3x3. The moved coordinate ``u' = u -
offset`` is computed without overflow and is what reaches the slice. The base texel is ``x0 =
floor(u')`` and the fraction ``fx`` is the low 8 bits of ``u'``. ``y0`` and ``fy`` come from ``v``
in the same way.

A footprint is read as one or four 2x2 passes. A pass with base ``(bx, by)`` reads the four texels
at positions ``(i, j)``, with ``i`` and ``j`` each 0 or 1, at column ``clamp(bx + i, 0,
width_m1)`` and row ``clamp(by + j, 0, height_m1)``. Clamping is done for each coordinate on its
own (clamp to edge), so two positions can name the same texel. Weights are given to the
positions before they are clamped, so a clamped position keeps its own weight.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Pass bases, in pass order
   * - 2x2, gather
     - ``(x0, y0)``
   * - 3x3
     - ``(x0, y0)``, ``(x0+1, y0)``, ``(x0, y0+1)``, ``(x0+1, y0+1)``
   * - 4x4
     - ``(x0-1, y0-1)``, ``(x0+1, y0-1)``, ``(x0-1, y0+1)``, ``(x0+1, y0+1)``

The layer is not clamped. A footprint touches at most two tile columns and two tile rows, so at
most four lines. Every position's line is read, whatever its weight, so a line whose positions all
have zero weight is still requested from L2 on a miss.

Texel to FP32
~~~~~~~~~~~~~

A D16 or D24 texel ``t`` of ``n`` bits stands for ``t / (2**n - 1)``, rounded to the nearest
binary32. The binary expansion of that quotient repeats the ``n`` bits of ``t`` without end, so
no value is ever exactly halfway between two binary32 numbers. Zero gives +0.0 and the largest
code gives 1.0. A D32F texel is taken as it is.

Bias add
~~~~~~~~

The biased texel is ``texel + bias`` in IEEE 754 binary32 arithmetic with round to nearest even,
with these differences. A denormal operand is taken as zero of the same sign, and a result whose
magnitude is below ``2**-126`` is returned as zero of the sign of the exact sum. An exact sum of
zero is +0, except that -0 plus -0 is -0. A NaN operand, or infinities of opposite signs, give a
NaN. An infinity plus a finite operand is that infinity, and a result that rounds to ``2**128``
or more is an infinity of the sign of the sum. Since denormal operands are flushed first, a
nonzero exact sum below ``2**-126`` is always exactly representable, so the flush does not depend
on rounding.

Compare
~~~~~~~

The pass bit is ``ref OP biased``, where a denormal ``ref`` is first taken as zero of its sign.
Comparisons follow IEEE 754: -0 equals +0, and a NaN on either side makes less, equal,
less or equal, greater and greater or equal false and not-equal true. Never and always ignore the
operands.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Code
     - Function
     - Pass when
   * - 0
     - never
     - never
   * - 1
     - less
     - ``ref < biased``
   * - 2
     - equal
     - ``ref == biased``
   * - 3
     - less or equal
     - ``ref <= biased``
   * - 4
     - greater
     - ``ref > biased``
   * - 5
     - not equal
     - ``ref != biased``, and when either is a NaN
   * - 6
     - greater or equal
     - ``ref >= biased``
   * - 7
     - always
     - always

Weights and the result
~~~~~~~~~~~~~~~~~~~~~~

Position ``(i, j)`` of a pass has the weight ``wx(i) * wy(j)``. The column weights depend on
the mode and, for 4x4, on the pass's base column.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pass
     - ``wx(0)``
     - ``wx(1)``
   * - 2x2, gather and 3x3
     - ``256 - fx``
     - ``fx``
   * - 4x4, base column ``x0 - 1``
     - ``256 - fx``
     - ``512 - fx``
   * - 4x4, base column ``x0 + 1``
     - ``256 + fx``
     - ``fx``

The row weights ``wy(j)`` are formed in the same way from ``fy`` and the pass's base row. A weight
is at most ``512 * 512``. The sum ``S`` of a pass is the sum of the weights of the positions whose
pass bit is 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Mode
     - 16-bit result
   * - 2x2
     - ``min(S, 65535)``, so that 1.0 is returned as ``0xFFFF``
   * - gather
     - bit 0 position (0, 0), bit 1 (1, 0), bit 2 (0, 1), bit 3 (1, 1); bits 15 to 4 zero
   * - 3x3
     - ``min(floor((S0 + S1 + S2 + S3) / 4), 65535)`` over the four passes
   * - 4x4
     - ``min(floor((S0 + S1 + S2 + S3) / 16), 65535)`` over the four passes

The weights of a footprint add up to 65536 for 2x2, ``4 * 65536`` for 3x3 and ``16 * 65536`` for
4x4, so a footprint whose positions all pass returns ``0xFFFF``. Taken one axis at a time, with
``fx`` and ``g`` read as fractions of a texel, the 3x3 footprint is the filter
``(1 - g, 1, g) / 2`` over columns ``floor(u) - 1`` to ``floor(u) + 1``, where ``g`` is the
fraction of ``u`` itself, and the 4x4 footprint is the filter ``(1 - fx, 2 - fx, 1 + fx, fx) / 4``
over columns ``x0 - 1`` to ``x0 + 2``. Both are centred on the sample point, so mirroring ``u``
about a texel centre mirrors the weights.

As an example, a 2x2 compare with ``fx = 0x40`` and ``fy = 0`` whose positions (0, 0) and
(0, 1) pass returns ``192 * 256 = 0xC000``. At ``u = v = 10.5`` the 4x4 footprint has ``x0 = 10``
and ``fx = 0`` and weighs columns 9 to 12 as 1/4, 1/2, 1/4 and 0. The 3x3 footprint has ``x0 = 9``
and ``fx = 128`` and weighs columns 9 to 11 as 1/4, 1/2 and 1/4. If only the texels of column 10
fail, both return ``0x8000``, and if those of column 10 and of row 10 fail, both return ``0x4000``.
At ``u = 10.75`` the 4x4 footprint weighs columns 9 to 12 as 192, 448, 320 and 64 of 1024.

Responses
---------

Every quad returns exactly one response, and responses come in the order in which their quads were
accepted. Descriptor writes, invalidates and reserved packets return none.

L2 ports
--------

A miss sends one request with a line address and a staging ID. No ID is sent again before its
fill has been taken. The L2 fabric returns exactly one fill for each request, with the request's
ID, in any order and after any latency. A fill for an ID that is not outstanding is an error of
the fabric and its effect is undefined. Lines that the fabric was never written with read as the
fabric defines; the block assumes nothing about them.

Texel cache
-----------

Results never depend on what the caches hold, but timing does, and the same-set cases of the
testbench need the mapping. Each slice caches 64-byte lines in 64 sets of four ways. The set of a
line is ``line[5:0] ^ line[11:6]`` and its tag is ``line[33:6]``. A miss takes an invalid way if
the set has one, else the set's round-robin way, and never a way that another line of the same
footprint holds.

Ordering and shared resources
-----------------------------

Packets are executed in channel order. Where requests meet on one address or resource, the
outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Descriptor write and a quad
     - A quad accepted after a write to an index uses the new descriptor, also in the next cycle;
       a quad accepted before it uses the old one.
   * - Invalidate and pixels in flight
     - Pixels of quads accepted before the invalidate may read lines fetched before it. Pixels of
       quads accepted after it read only lines requested from L2 after the invalidate reached
       their slice.
   * - Same-set tag lookups
     - Lookups take effect in pixel order, exactly as if each finished before the next began,
       whatever the distance between them (one, two or three cycles after a miss included).
   * - Fill write and bank read
     - A fill write takes all four banks of its slice for one cycle, so the two never meet. The
       line is written just before the first pixel that missed it reads the banks.
   * - Staging SRAM port
     - An L2 fill write takes the port first and a staging read waits. A row is never read and
       written in one cycle, because a row is read only after its fill landed and written only
       after its entry has been freed and requested again.
   * - Reorder-buffer row
     - Written once by the sampler side and read once by the shader side; a row is not reused
       before it has been read.
   * - Several slices' misses
     - Round-robin to the L2 request port. Their order on the port is free.
   * - L2 fills
     - Any order. Results still return in quad order.

Resets
------

Both resets are asynchronous and may be asserted at any time and for any length, even for less
than a clock period, while both clocks run. Each reset enters a clock domain through a pulse
catcher and two synchronizer flops, so that a domain sees it only at its own clock edges, and
every port output changes only at a rising edge of its own clock. No port accepts or offers a
transfer while the logic behind it is in reset. At power-up ``rst_smp_n`` must be held for at
least 12 sampler cycles, which brings the sampler's reset sequence to a known state from any
start. This also resets the shader side, so ``rst_shd_n`` need not be pulsed, and the ports are
undefined until the sampler's stop has closed them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_smp_n`` alone
     - The sampler domain is first stopped and then reset, with the L2 fabric. Stopping closes
       the L2 ports one cycle later and the shader ports through a synchronizer. The sampler logic is
       reset 8 sampler cycles after it stops, and stays in reset for at least two cycles and for
       as long as ``rst_smp_n`` is asserted, so a pulse of any length gives a whole reset. The
       shader side holds ``shd_req_ready`` and ``shd_rsp_valid`` low and clears its crossing
       pointers from the time it sees the sampler stop until it sees it run again.
   * - ``rst_shd_n`` alone
     - The shader side is reset for at least 4 shader cycles. The sampler domain is flushed for
       at least 8 sampler cycles: it drops every quad, pixel, result and staged line, clears the
       tag valid bits and the descriptor cache, and keeps the descriptor table. Staging entries
       that still wait for L2 stay allocated until their fills arrive and are then dropped, so a
       late fill never lands in a reused entry. ``l2_req_valid`` and ``l2_fill_ready`` keep
       working, and requests already made are still sent.
   * - Both
     - Both of the above. Each port opens at the later of the edges that the two sequences give.

The port timing follows in clock edges, counted from the change of the reset input, whose first
rising edge is edge 1. The figure in parentheses applies when the input changes within the setup
time of an edge, so that the first synchronizer flop takes one edge longer to settle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Ports
   * - ``rst_smp_n`` falls
     - The sampler stops at ``clk_smp`` edge 3 (4). ``l2_req_valid`` and ``l2_fill_ready`` are
       low from edge 4 (5). The sampler logic is reset at edge 11 (12).
   * - The sampler stops
     - ``shd_req_ready`` and ``shd_rsp_valid`` are low from the second (third) ``clk_shd`` edge
       after the change reaches the shader side, which takes at most one sampler period.
   * - ``rst_smp_n`` rises
     - The sampler's reset ends at ``clk_smp`` edge 4 (5), or two cycles after it began if that
       is later, and the sampler runs again one edge after that. ``l2_fill_ready`` rises, and
       ``l2_req_valid`` may rise, one edge after the sampler runs again.
   * - The sampler runs again
     - ``shd_req_ready`` rises at the third (fourth) ``clk_shd`` edge after the change reaches
       the shader side.
   * - ``rst_shd_n`` falls
     - ``shd_req_ready`` and ``shd_rsp_valid`` are low from ``clk_shd`` edge 2 (3).
   * - ``rst_shd_n`` rises
     - ``shd_req_ready`` rises at ``clk_shd`` edge 4 (5), and not before edge 7 (8) after the
       fall.

When pulses overlap a sequence, each fall closes the ports as the table gives, the ports may open
between pulses, and after the last pulse they open no later than the table gives for that pulse
alone.

A sampler reset alone leaves the shader core running, and its ports keep transferring until
they drop. A response taken there is a valid response, and a packet accepted there is lost like
any packet accepted before a reset. While ``rst_shd_n`` is asserted the shader core must hold
``shd_req_valid`` and ``shd_rsp_ready`` low, because the ports can still take a transfer at the
first two (three) ``clk_shd`` edges after the fall. A short pulse can end before those edges,
and the core may then drive both signals again. A response taken at those edges is valid, and a
packet accepted there is lost in the same way.

The L2 fabric shares ``rst_smp_n``. It must forget every request it has taken when the reset is
asserted, however short the pulse, and also any request taken at the few edges before the L2
ports drop. It must return no fill for such a request after the L2 ports open again, since the
sampler's staging entries are reset and may be given out again.

Every packet accepted before a reset of either domain and not yet executed is lost, descriptor
writes included, and no response is returned for a lost quad. A response already offered is
withdrawn. After a sampler reset the shader core must rewrite every descriptor that it uses,
because it cannot tell which of its writes landed. While the sampler is stopped it fetches nothing
more from the request FIFO, so an entry that the shader side has already cleared is never read
again.

Latency and throughput
----------------------

Latency is counted in sampler cycles from the edge at which a quad leaves the request FIFO to the
edge at which the reorder buffer captures its row. A 2x2 or gather hit on one line, with its
descriptors cached and no queue ahead of it, takes 12 cycles. Each extra line adds one cycle and
each extra pass one, so a 4x4 hit on four lines takes 18. A descriptor that the cache lacks
adds nothing to this latency, since the quad waits for it before it leaves the request FIFO (see
`Descriptors`_). A staged line is written into the banks of its slice within 5 cycles of the
staging SRAM read.

A stream of one-line 2x2 or gather hits, with any mix of cached descriptor indices, returns one
quad per shader cycle while ``shd_rsp_ready`` is high. On the sampler side such a stream writes
one reorder-buffer row per sampler cycle, also once slices that had drifted apart by up to their
eight result credits are back in step: the collector then writes the waiting rows one per cycle
as the last slice's results arrive. The shader side, at 1.0 GHz, reads fewer rows than that, so
this rate shows at the ports only with a faster ``clk_shd``.

Slice ports
-----------

``tmu_slice`` runs on ``clk_smp`` alone. Every port is registered at both ends, and each channel
is flow-controlled by credits: the sender starts with the receiver's buffer depth and spends one
credit for each transfer, and the receiver returns one with a one-cycle pulse as it frees an
entry.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Use
   * - ``clk_smp``
     - in
     - Sampler clock.
   * - ``rst_smp_n``
     - in
     - Synchronous reset, active low, from the top's sampler-domain synchronizer.
   * - ``px_valid``
     - in
     - A pixel or an invalidate. Spends one ``px`` credit (8 at reset). An invalidate returns its
       ``px`` credit and no result.
   * - ``px_inval``
     - in
     - With ``px_valid``, an invalidate instead of a pixel.
   * - ``px_flush``
     - in
     - Level from a register at the top, high while the sampler domain is flushed (at least 8
       cycles for each shader reset) and while it is in reset. Flushes the slice as `Resets`_
       says. The top ignores ``px_credit``, ``res_*`` and ``fill_req_*`` from the edge at which
       ``px_flush`` rises to the edge before it falls. The slice holds ``px_credit``,
       ``res_valid`` and ``fill_req_valid`` low from the second edge after ``px_flush`` rises
       until the second edge after it falls, and after that these ports concern only pixels sent
       after the flush.
   * - ``px_mode[1:0]``
     - in
     - Footprint mode.
   * - ``px_u[24:0]``, ``px_v[24:0]``
     - in
     - ``u'`` and ``v'`` after the mode's offset is subtracted (a whole texel for 3x3, half a
       texel otherwise), s16.8.
   * - ``px_layer[7:0]``, ``px_ref[31:0]``
     - in
     - Layer and reference depth.
   * - ``px_base[33:0]``, ``px_pitch[15:0]``, ``px_width_m1[14:0]``, ``px_height_m1[14:0]``,
       ``px_layer_stride[27:0]``, ``px_format[1:0]``, ``px_compare[2:0]``, ``px_bias[31:0]``
     - in
     - The decoded descriptor fields.
   * - ``px_row[5:0]``
     - in
     - Reorder-buffer row of the pixel's quad.
   * - ``px_credit``
     - out
     - Returns one ``px`` credit.
   * - ``res_valid``, ``res_data[15:0]``, ``res_row[5:0]``
     - out
     - A result, in pixel order. Spends one ``res`` credit (8 at reset).
   * - ``res_credit``
     - in
     - Returns one ``res`` credit.
   * - ``miss_valid``, ``miss_addr[33:0]``, ``miss_entry[3:0]``
     - out
     - A line request for staging entry ``miss_entry``. Spends one ``miss`` credit (2 at reset).
   * - ``miss_credit``
     - in
     - Returns one ``miss`` credit.
   * - ``fill_landed_valid``, ``fill_landed_entry[3:0]``
     - in
     - The fill for this slice's entry has been written into the staging SRAMs.
   * - ``fill_req_valid``, ``fill_req_entry[3:0]``
     - out
     - Asks for a landed entry's line. At most one is outstanding.
   * - ``fill_valid``, ``fill_entry[3:0]``, ``fill_data[511:0]``
     - in
     - The line asked for, quarter *q* for bank *q*.
   * - ``scan_en``
     - in
     - Scan shift enable and clock-gate test enable.
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - The slice's ten scan chains.

Slice *s* owns staging IDs ``16s`` to ``16s + 15`` and can have all sixteen outstanding at once. Its ``px_flush`` drops every pixel, result,
fill request and fill in the slice, frees the staging entries whose line has landed, and clears
the tag valid bits. An entry that still waits for L2 stays allocated, its request is still sent
on the miss channel, and it is freed without a bank write when its ``fill_landed_valid``
arrives. The top flushes its fill requests, the fill bus and the north slices' fill relays at the
same time, so no line asked for before a flush reaches a slice after it. A north slice receives
its fills and landed notices one cycle later than a south slice, through its relay. A landed notice
or a fill may come any number of cycles, one or more, after the request that it answers.

Scan
----

The functional flops are scan flops in ``scan_shift`` mode, where both clock ports carry the
100 MHz shift clock and ``scan_en`` and ``scan_mode`` are held high. A chain holds at most 1,000
flops, never mixes clock domains and never ends on a synchronizer's first stage. Chains 0 to 39
belong to the slices (slice *s* has chains ``10s`` to ``10s + 9``), chains 40 to 49 to the top's
sampler domain and chains 50 to 55 to its shader domain. The ASAP7 scan flop has only an inverted
output, so a chain's output is its input inverted once for each flop, as its length gives.
