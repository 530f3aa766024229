-- Miss, staging and fill messages between the slices, the top and L2

const
  SLICES: 2;
  ENTRIES: 2;
  LINES: 2;
  PENDING_DEPTH: 2;
  MISS_CREDITS: 2;
  FOOTPRINT_MISSES: 2;

  -- Set false to free entries at a flush that wait for L2 or for their fill broadcast, to show
  -- that a late fill then meets a reused entry.
  FLUSH_KEEPS_WAITING: true;
  FLUSH_KEEPS_REQUESTED: true;

type
  SliceIndex: 0..SLICES-1;
  EntryIndex: 0..ENTRIES-1;
  LineAddress: 0..LINES-1;
  StagingId: 0..SLICES*ENTRIES-1;
  QueueIndex: 0..PENDING_DEPTH-1;
  QueueCount: 0..PENDING_DEPTH;
  MissIndex: 0..FOOTPRINT_MISSES-1;
  MissCount: 0..FOOTPRINT_MISSES;
  CreditIndex: 0..MISS_CREDITS-1;
  CreditCount: 0..MISS_CREDITS;

  EntryState: enum { FREE, WAITING, LANDED, REQUESTED, WAITING_DROP, REQUESTED_DROP };

  -- a missed line of a pending pixel
  PixelMiss: record
    line: LineAddress;
    entry: EntryIndex;
  end;

  Pixel: record
    count: MissCount;
    written: MissCount;
    miss: array [MissIndex] of PixelMiss;
  end;

  MissRequest: record
    entry: EntryIndex;
    line: LineAddress;
  end;

  SliceState: record
    entry: array [EntryIndex] of EntryState;
    queue: array [QueueIndex] of Pixel;
    queued: QueueCount;
  end;

  -- the top's side of one slice's miss and fill channels
  SliceChannels: record
    miss: array [CreditIndex] of MissRequest;
    misses: CreditCount;
    fill_request_valid: boolean;
    fill_request_entry: EntryIndex;
  end;

  L2Entry: record
    outstanding: boolean;
    line: LineAddress;
  end;

var
  slice: array [SliceIndex] of SliceState;
  channel: array [SliceIndex] of SliceChannels;
  arbiter_next: SliceIndex;
  l2: array [StagingId] of L2Entry;
  staging: array [StagingId] of LineAddress;
  resets_enabled: boolean;

-- staging ID fields

function id_of(s: SliceIndex; e: EntryIndex): StagingId;
begin
  return s * ENTRIES + e;
end;

function slice_of(id: StagingId): SliceIndex;
begin
  return id / ENTRIES;
end;

function entry_of(id: StagingId): EntryIndex;
begin
  return id % ENTRIES;
end;

-- sampler reset, also the power-up state

procedure reset_sampler();
begin
  for s: SliceIndex do
    for e: EntryIndex do
      slice[s].entry[e] := FREE;
    end;
    undefine slice[s].queue;
    slice[s].queued := 0;
    undefine channel[s].miss;
    channel[s].misses := 0;
    channel[s].fill_request_valid := false;
    undefine channel[s].fill_request_entry;
  end;
  arbiter_next := 0;
  for id: StagingId do
    l2[id].outstanding := false;
    undefine l2[id].line;
    undefine staging[id];
  end;
end;

-- shader reset as seen by one slice

procedure flush_slice(s: SliceIndex);
begin
  undefine slice[s].queue;
  slice[s].queued := 0;
  for e: EntryIndex do
    if slice[s].entry[e] = WAITING then
      if FLUSH_KEEPS_WAITING then
        slice[s].entry[e] := WAITING_DROP;
      else
        slice[s].entry[e] := FREE;
      end;
    elsif slice[s].entry[e] = LANDED then
      slice[s].entry[e] := FREE;
      undefine staging[id_of(s, e)];
    elsif slice[s].entry[e] = REQUESTED then
      if FLUSH_KEEPS_REQUESTED then
        slice[s].entry[e] := REQUESTED_DROP;
      else
        slice[s].entry[e] := FREE;
      end;
    end;
  end;
end;

function free_entries(s: SliceIndex): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryIndex do
    if slice[s].entry[e] = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function first_free_entry(s: SliceIndex): EntryIndex;
begin
  for e: EntryIndex do
    if slice[s].entry[e] = FREE then
      return e;
    end;
  end;
  error "no free staging entry";
end;

function fill_outstanding(s: SliceIndex): boolean;
begin
  return exists e: EntryIndex do
    slice[s].entry[e] = REQUESTED | slice[s].entry[e] = REQUESTED_DROP
  endexists;
end;

-- places that hold a staging ID

function id_places(s: SliceIndex; e: EntryIndex): 0..MISS_CREDITS+2;
var count: 0..MISS_CREDITS+2;
begin
  count := 0;
  for k: CreditIndex do
    if k < channel[s].misses then
      if channel[s].miss[k].entry = e then
        count := count + 1;
      end;
    end;
  end;
  if l2[id_of(s, e)].outstanding then
    count := count + 1;
  end;
  return count;
end;

function owners(s: SliceIndex; e: EntryIndex): 0..PENDING_DEPTH*FOOTPRINT_MISSES;
var count: 0..PENDING_DEPTH*FOOTPRINT_MISSES;
begin
  count := 0;
  for q: QueueIndex do
    if q < slice[s].queued then
      for m: MissIndex do
        if m >= slice[s].queue[q].written & m < slice[s].queue[q].count then
          if slice[s].queue[q].miss[m].entry = e then
            count := count + 1;
          end;
        end;
      end;
    end;
  end;
  return count;
end;

-- slice: a pixel leaves the tag stage with its misses

ruleset s: SliceIndex; count: MissCount; first: LineAddress; second: LineAddress do
  rule "pixel"
    (count = 2 -> first != second) &
    (count < 2 -> second = 0) &
    (count = 0 -> first = 0) &
    slice[s].queued < PENDING_DEPTH &
    free_entries(s) >= count &
    channel[s].misses + count <= MISS_CREDITS
  ==>
  var pixel: Pixel;
      e: EntryIndex;
      line: LineAddress;
  begin
    undefine pixel;
    pixel.count := count;
    pixel.written := 0;
    for m: MissIndex do
      if m < count then
        if m = 0 then
          line := first;
        else
          line := second;
        end;
        e := first_free_entry(s);
        assert owners(s, e) = 0 & id_places(s, e) = 0 "staging entry allocated twice";
        assert !(channel[s].fill_request_valid & channel[s].fill_request_entry = e)
          "staging entry allocated while its fill is pending";
        slice[s].entry[e] := WAITING;
        pixel.miss[m].line := line;
        pixel.miss[m].entry := e;
        channel[s].miss[channel[s].misses].entry := e;
        channel[s].miss[channel[s].misses].line := line;
        channel[s].misses := channel[s].misses + 1;
      end;
    end;
    slice[s].queue[slice[s].queued] := pixel;
    slice[s].queued := slice[s].queued + 1;
  end;
end;

-- top: round-robin miss arbiter onto the L2 request port

rule "miss to l2"
  exists s: SliceIndex do channel[s].misses > 0 endexists
==>
var winner: SliceIndex;
    found: boolean;
    candidate: SliceIndex;
    id: StagingId;
begin
  found := false;
  winner := 0;
  for k: SliceIndex do
    candidate := (arbiter_next + k) % SLICES;
    if !found & channel[candidate].misses > 0 then
      found := true;
      winner := candidate;
    end;
  end;

  id := id_of(winner, channel[winner].miss[0].entry);
  assert !l2[id].outstanding "staging ID sent to L2 twice";
  l2[id].outstanding := true;
  l2[id].line := channel[winner].miss[0].line;

  for k: CreditIndex do
    if k + 1 < channel[winner].misses then
      channel[winner].miss[k] := channel[winner].miss[k + 1];
    end;
  end;
  channel[winner].misses := channel[winner].misses - 1;
  undefine channel[winner].miss[channel[winner].misses];
  arbiter_next := (winner + 1) % SLICES;
end;

-- L2 fill in any order, staging write and landed notice

ruleset id: StagingId do
  rule "l2 fill"
    l2[id].outstanding
  ==>
  var s: SliceIndex;
      e: EntryIndex;
  begin
    s := slice_of(id);
    e := entry_of(id);
    assert !(channel[s].fill_request_valid & channel[s].fill_request_entry = e)
      "staging row written while a read of it is pending";
    staging[id] := l2[id].line;
    l2[id].outstanding := false;
    undefine l2[id].line;

    if slice[s].entry[e] = WAITING then
      slice[s].entry[e] := LANDED;
    elsif slice[s].entry[e] = WAITING_DROP then
      slice[s].entry[e] := FREE;
      undefine staging[id];
    else
      error "landed notice for an entry that is not waiting";
    end;
  end;
end;

-- slice: fill request for the queue head's next missed line

ruleset s: SliceIndex do
  rule "fill request"
    slice[s].queued > 0 &
    slice[s].queue[0].written < slice[s].queue[0].count &
    !fill_outstanding(s) &
    slice[s].entry[slice[s].queue[0].miss[slice[s].queue[0].written].entry] = LANDED
  ==>
  var e: EntryIndex;
  begin
    e := slice[s].queue[0].miss[slice[s].queue[0].written].entry;
    assert !channel[s].fill_request_valid "second fill request outstanding";
    slice[s].entry[e] := REQUESTED;
    channel[s].fill_request_valid := true;
    channel[s].fill_request_entry := e;
  end;
end;

-- top: staging read and fill broadcast, slice: bank write

ruleset s: SliceIndex do
  rule "fill"
    channel[s].fill_request_valid
  ==>
  var e: EntryIndex;
      data: LineAddress;
  begin
    e := channel[s].fill_request_entry;
    data := staging[id_of(s, e)];
    undefine staging[id_of(s, e)];
    channel[s].fill_request_valid := false;
    undefine channel[s].fill_request_entry;

    if slice[s].entry[e] = REQUESTED then
      assert slice[s].queued > 0 "fill with no pixel waiting";
      alias head: slice[s].queue[0] do
        assert head.written < head.count & head.miss[head.written].entry = e
          "fill out of pixel order";
        assert data = head.miss[head.written].line
          "bank written with another line than the one requested";
        head.written := head.written + 1;
      end;
      slice[s].entry[e] := FREE;
    elsif slice[s].entry[e] = REQUESTED_DROP then
      slice[s].entry[e] := FREE;
    else
      error "fill for an entry that did not ask for one";
    end;
  end;
end;

-- slice: the head issues once every missed line is written

ruleset s: SliceIndex do
  rule "issue"
    slice[s].queued > 0 & slice[s].queue[0].written = slice[s].queue[0].count
  ==>
  begin
    for q: QueueIndex do
      if q + 1 < slice[s].queued then
        slice[s].queue[q] := slice[s].queue[q + 1];
      end;
    end;
    slice[s].queued := slice[s].queued - 1;
    undefine slice[s].queue[slice[s].queued];
  end;
end;

-- resets at any point

rule "shader reset"
  resets_enabled
==>
begin
  for s: SliceIndex do
    flush_slice(s);
  end;
end;

rule "sampler reset"
  resets_enabled
==>
begin
  reset_sampler();
end;

-- Resets stop for good here, so that a state which hangs without a reset fails the liveness check.
rule "resets end"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

startstate "power up"
begin
  reset_sampler();
  resets_enabled := true;
end;

-- deadlock and leaks

liveness "drains to idle"
  forall s: SliceIndex do
    slice[s].queued = 0 &
    channel[s].misses = 0 &
    !channel[s].fill_request_valid &
    (forall e: EntryIndex do slice[s].entry[e] = FREE endforall)
  endforall &
  (forall id: StagingId do !l2[id].outstanding endforall);
