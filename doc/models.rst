Protocol models
===============

The miss, staging, fill and replay rules of the sampler are checked with two Murphi models, run
by rumur. ``messages.m`` follows the messages between the slices, the top and L2.
``slice_pipeline.m`` follows one slice's tag lookup, pending queue and issue stage cycle by cycle.
Both are kept at the smallest size at which requests collide, and each has a constant that breaks
one rule of the design, to show that the checks find the failure it causes.

Running them
------------

``formal/run.sh [BUILD_DIR]`` builds and runs every model and variant, with rumur's verifier
compiled with ``-O2 -mcx16`` and 4 threads, and a limit of 300 s per model
(``MODEL_TIME_LIMIT`` changes it). The build directory defaults to ``build/formal``. The script
exits non-zero when a model finds an error, when a broken variant does not find its error, when a
tool is missing, or when a run passes the time limit. rumur is the Debian package ``rumur``.

Results
-------

Measured on the project machine with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 42

   * - Run
     - States
     - Time
     - Result
   * - ``messages``
     - 2,145,028
     - 93 to 102 s
     - No error. Most of the time is the single-threaded liveness proof.
   * - ``slice_pipeline``
     - 4,850,422
     - 53 s
     - No error. Every reachable state drains within 18 cycles.
   * - ``messages``, ``FLUSH_KEEPS_WAITING`` false
     - 153 to 367
     - 0 s
     - Finds "staging entry allocated twice".
   * - ``messages``, ``FLUSH_KEEPS_REQUESTED`` false
     - 2,378 to 4,403
     - 0 s
     - Finds "staging entry allocated while its fill is pending".
   * - ``slice_pipeline``, ``FORWARDING`` false
     - 1.6 to 1.7 million
     - 14 to 17 s
     - Finds "pass reads another line than it looked up" (DR-3).

A broken variant stops at its first error, and with 4 threads the states explored before it vary
from run to run. The drain bound is tight: with a limit of 17 cycles the model fails.

Message model
-------------

The model has two slices, two staging entries per slice (four staging IDs), two line addresses,
a pending queue of two pixels and up to two missed lines per pixel. A pixel leaves the tag stage
with zero, one or two misses, allocating the lowest free entries and queueing one miss request per
entry on its miss channel (two credits). The top's round-robin arbiter sends the oldest miss of the
next slice with one waiting to L2, which answers each outstanding ID once, in any order. A fill is
written into the staging row of its ID, and the owning entry is told it landed. The slice asks for
the line of its queue head's first unwritten miss, one request at a time, and the top reads the
row and broadcasts it to the slice, which writes its banks. The head issues when all its misses
are written. A shader reset flushes both slices at any point, and a sampler reset returns
everything, L2 included, to its power-up state.

A line's data is its address, so a fill that carries another line's data is seen at the bank
write. A message that the receiving entry's state does not expect is an error. The checks are:

* ownership: an ID is never sent to L2 while outstanding, and an entry is allocated only when no
  pixel, miss request, L2 request or fill request still refers to it;
* data: the line written into the banks is the one requested for that entry;
* order: a fill reaches the banks only for the queue head's first unwritten miss;
* a staging row is never written while a read of it is pending;
* deadlock and leaks: from every reachable state, a state is reachable in which every queue,
  channel and entry is empty and free. Resets can be switched off for good at any point, so a
  state that only a reset could leave fails this check.

Left out: the tags (hits and misses are chosen freely), the L2 request register and its ready,
the landed notice's and the fill bus's latency (each is delivered in the step that sends it), the
descriptor, result and reorder-buffer paths, and the full sizes (four slices, 16 entries). The
liveness check asks only that some schedule drains the system, so the fairness of the round-robin
arbiter is not proven.

Slice pipeline model
--------------------

Each rule firing is one sampler cycle, and the inputs that arrive at its closing edge (a pixel or
an invalidate, a landed notice, a fill) are chosen freely. The model has one tag set with two ways
and a replacement pointer, three line addresses in that set, footprints of one or two lines, two
staging entries, a pending queue of two, one fill register, and the banks as the line (with its
age relative to the last invalidate) that each way holds. Its stages:

* the tag port does, at each edge, the tag write decided in the previous cycle, else an
  invalidate's clear of every valid bit, else the read of the next footprint line;
* the compare stage checks the line read at the opening edge against the tags, with the pending
  tag write forwarded to it when it is in the same set, picks a victim on a miss, allocates an
  entry and registers the tag write;
* a pixel whose last line is compared enters the pending queue and is seen by the issue check in
  the next cycle, which is the bypass of an empty queue;
* the issue stage writes a fill into the banks when the fill register holds one, and otherwise
  lets the head issue once all its missed lines are written;
* the slice asks for the head's first unwritten missed line once it has landed.

Checks:

* data: every line a pass reads holds the line that its lookup found or allocated;
* invalidate order: a pixel that arrived after an invalidate never reads a line requested before
  the invalidate arrived;
* order: a fill is written only for the queue head's first unwritten miss;
* ownership: an entry is allocated only when free, a victim is never a way claimed by an earlier
  line of the same footprint, and every unwritten miss keeps a live entry;
* deadlock and leaks: from every state, once inputs stop and L2 answers at once, the slice empties
  and frees every entry within 18 cycles.

Left out: a second set (so a forwarding that ignored the set index would pass), more than two ways
and two lines per footprint, passes beyond the first (3x3 and 4x4 only add issue cycles after the
fills), bank conflicts, result credits, pixel credits and the miss channel's credits (a miss is sent
at once), and the top, whose behaviour is checked by the message model. The invalidate check
records only whether an invalidate has arrived since a pixel or a line, so two invalidates in
flight are not told apart.

Counterexamples
---------------

Each of these becomes a directed bench test.

Flush frees a waiting entry (``FLUSH_KEEPS_WAITING`` false). Slice 0 takes a pixel that misses
line 0 into entry 0, and its miss request is still on the miss channel. The shader domain is
reset. The next pixel of slice 0 misses a line and takes entry 0 again, so ID 0 would be sent to
L2 twice and the first fill would land in the reused entry. Bench test: a quad whose pixel 0
misses, ``rst_shd_n`` asserted before its fill returns (an L2 model with a long latency), and in
the first cycle after release a quad that misses another line in slice 0. No ID may appear twice
on ``l2_req_id`` while outstanding, and the new quad must return the new line's result.

Flush frees a requested entry (``FLUSH_KEEPS_REQUESTED`` false). Slice 0 takes a pixel that misses
line 1 into entry 0, then a hit. The miss goes to L2, its fill lands, and slice 0 asks for it. The
shader domain is reset before the broadcast. The next pixel misses line 0 and takes entry 0, so the
broadcast of line 1 would be written for it. Bench test: as above, with the reset asserted in the
cycles between the fill landing and the bank write.

No forwarding (``FORWARDING`` false, DR-3). Lines 0, 1 and 2 map to one set. Line 0 is resident
in way 0 and line 1 in way 1, with the replacement pointer at way 0. A pixel whose footprint
touches line 2 and then line 0 is looked up: line 2 misses and takes way 0, and line 0, read in
the next cycle before the tag write, hits the stale tag in way 0. The fill of line 2 is written
into way 0 and the pass reads line 2's texels as line 0's. The same failure appears when the
second lookup belongs to the next pixel. Bench test: the same-set case of the design review's
DR-3, with lookups of the evicted line one, two and three lookup cycles after the miss, within one
footprint and across pixels.

Decisions
---------

The models needed these rules, which the plan and the interface specification leave open.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Point
     - Rule taken
   * - Entries at a shader reset
     - An entry that waits for L2 stays allocated until its fill lands and is then freed. A landed
       entry is freed at once. An entry whose fill request or broadcast is in flight stays
       allocated until the broadcast reaches the slice, which drops it without a bank write. A
       fill already in the slice's fill register is dropped and its entry freed. The top's fill
       request and broadcast path is not flushed. The RTL differs here: the top flushes its fill
       requests and the fill bus together with the slice, and the slice frees a landed entry at
       the flush. That variant is not modelled; the bench's shader-reset run covers it.
   * - Fill requests
     - One at a time, only for the queue head's first unwritten missed line, in footprint order.
       A new request waits until the previous fill has been written or dropped.
   * - Tag state
     - Tags are in the tag SRAMs and valid bits in flops. A tag write sets both at the same edge,
       one cycle after the miss decision. Forwarding covers the tag and valid bit of that one
       pending write for the lookup in the same set.
   * - Invalidate
     - Takes one tag port slot, after any pending tag write, and clears every valid bit at that
       edge. "After the invalidate reached their slice" is taken as after its arrival at the
       slice's input register. A line requested in the cycle of that arrival counts as requested
       before it.
   * - Victim
     - The first invalid way not claimed by the footprint, else the replacement pointer's way if
       unclaimed, else the next unclaimed way. Only a miss moves the pointer, to the victim plus
       one.
   * - Stalls before the compare stage
     - A lookup read starts only when a staging entry is free for every lookup that may still miss,
       and a pixel's first read only when a queue slot is free for it, so the compare stage never
       stalls. Entries are taken lowest first.
   * - Fill write and issue
     - A fill write takes the cycle, and the head issues at the earliest in the cycle after its last
       fill write.
   * - Round robin
     - The arbiter's pointer moves to the slice after the winner.

Weaknesses
----------

The models are written from the plan, not from the RTL, so the RTL is only covered where it
follows the rules above. The drain check of the slice model uses one environment schedule (L2
answers at once), and the message model's liveness check asks only for some draining schedule.
Sizes are well below the design's (four slices, 16 entries, 64 sets, four ways, four lines per
footprint, a queue of 8), so failures that need more of any of them are not explored.
