-- One slice's tag lookup, pending queue and issue stage, one rule firing per sampler cycle

const
  WAYS: 2;
  SETS: 1;
  LINES: 3;
  ENTRIES: 2;
  PENDING_DEPTH: 2;
  FOOTPRINT_LINES: 2;
  DRAIN_LIMIT: 18;
  NO_INPUT: 0;
  INVALIDATE_INPUT: 1;

  -- Set false to drop the tag forwarding to the lookup in flight (the design-review DR-3 hazard).
  FORWARDING: true;

type
  WayIndex: 0..WAYS-1;
  SetIndex: 0..SETS-1;
  LineAddress: 0..LINES-1;
  EntryIndex: 0..ENTRIES-1;
  EntryChoice: 0..ENTRIES;
  QueueIndex: 0..PENDING_DEPTH-1;
  QueueCount: 0..PENDING_DEPTH;
  LineIndex: 0..FOOTPRINT_LINES-1;
  LineCount: 0..FOOTPRINT_LINES;
  PixelKind: 0..LINES*LINES-1;
  InputChoice: 0..LINES*LINES+1;

  EntryState: enum { FREE, WAITING, LANDED, REQUESTED, WAITING_DROP, REQUESTED_DROP };
  FrontKind: enum { EMPTY, PIXEL, INVALIDATE };
  Arrival: enum { NOTHING, NEW_PIXEL, NEW_INVALIDATE };

  -- old: fetched, or accepted, before the latest invalidate reached the slice
  StagingEntry: record
    state: EntryState;
    line: LineAddress;
    old: boolean;
  end;

  TagWay: record
    valid: boolean;
    tag: LineAddress;
  end;

  WayView: array [WayIndex] of TagWay;
  WayFlags: array [WayIndex] of boolean;

  BankLine: record
    line: LineAddress;
    old: boolean;
  end;

  Pixel: record
    count: LineCount;
    line: array [LineIndex] of LineAddress;
    way: array [LineIndex] of WayIndex;
    entry: array [LineIndex] of EntryIndex;
    pending: array [LineIndex] of boolean;
    old: boolean;
  end;

  Front: record
    kind: FrontKind;
    count: LineCount;
    line: array [LineIndex] of LineAddress;
    next: LineIndex;
  end;

  Lookup: record
    valid: boolean;
    index: LineIndex;
    line: LineAddress;
  end;

  TagWrite: record
    valid: boolean;
    set: SetIndex;
    way: WayIndex;
    tag: LineAddress;
  end;

var
  tags: array [SetIndex] of array [WayIndex] of TagWay;
  replace: array [SetIndex] of WayIndex;
  bank: array [SetIndex] of array [WayIndex] of BankLine;
  entry: array [EntryIndex] of StagingEntry;
  front: Front;
  lookup: Lookup;
  building_valid: boolean;
  building: Pixel;
  tag_write: TagWrite;
  queue: array [QueueIndex] of Pixel;
  queued: QueueCount;
  fill_valid: boolean;
  fill_entry: EntryIndex;
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

function set_of(line: LineAddress): SetIndex;
begin
  return line % SETS;
end;

-- idle field clearing

procedure free_entry(e: EntryIndex);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].old;
end;

procedure clear_front();
begin
  undefine front;
  front.kind := EMPTY;
end;

procedure clear_lookup();
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure clear_tag_write();
begin
  undefine tag_write;
  tag_write.valid := false;
end;

procedure clear_valid_bits();
begin
  for s: SetIndex do
    for w: WayIndex do
      tags[s][w].valid := false;
      undefine tags[s][w].tag;
    end;
  end;
end;

-- pipeline flush, also part of the sampler reset

procedure clear_pipeline();
begin
  clear_front();
  clear_lookup();
  building_valid := false;
  undefine building;
  clear_tag_write();
  undefine queue;
  queued := 0;
  fill_valid := false;
  undefine fill_entry;
  clear_valid_bits();
end;

procedure reset_sampler();
begin
  clear_pipeline();
  for s: SetIndex do
    replace[s] := 0;
    for w: WayIndex do
      undefine bank[s][w];
    end;
  end;
  for e: EntryIndex do
    free_entry(e);
  end;
end;

-- queries on the cycle's starting state

function free_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryIndex do
    if entry[e].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function first_free_entry(): EntryIndex;
begin
  for e: EntryIndex do
    if entry[e].state = FREE then
      return e;
    end;
  end;
  error "no free staging entry";
end;

function fill_outstanding(): boolean;
begin
  return exists e: EntryIndex do
    entry[e].state = REQUESTED | entry[e].state = REQUESTED_DROP
  endexists;
end;

function pending_lines(pixel: Pixel): boolean;
begin
  return exists m: LineIndex do m < pixel.count & pixel.pending[m] endexists;
end;

function first_pending(pixel: Pixel): LineIndex;
begin
  for m: LineIndex do
    if m < pixel.count then
      if pixel.pending[m] then
        return m;
      end;
    end;
  end;
  error "no pending line";
end;

-- The tag port reads for a new lookup only when no tag write takes the slot, a staging entry is
-- left for every lookup that may still miss, and a queue slot is left for a new pixel.
function lookup_starts(): boolean;
var in_flight: 0..1;
    queue_users: 0..PENDING_DEPTH+1;
begin
  if tag_write.valid | front.kind != PIXEL then
    return false;
  end;
  in_flight := 0;
  if lookup.valid then
    in_flight := 1;
  end;
  if free_entries() <= in_flight then
    return false;
  end;
  if front.next = 0 then
    queue_users := queued;
    if building_valid then
      queue_users := queue_users + 1;
    end;
    if queue_users >= PENDING_DEPTH then
      return false;
    end;
  end;
  return true;
end;

function front_free_next(): boolean;
begin
  if front.kind = EMPTY then
    return true;
  elsif front.kind = INVALIDATE then
    return !tag_write.valid;
  else
    return lookup_starts() & front.next + 1 = front.count;
  end;
end;

-- a miss's victim: first invalid way, else the replacement pointer, never a way claimed by an
-- earlier line of the same footprint
function choose_victim(view: WayView; s: SetIndex; claimed: WayFlags): WayIndex;
var w: WayIndex;
begin
  for k: WayIndex do
    if !claimed[k] & !view[k].valid then
      return k;
    end;
  end;
  for k: WayIndex do
    w := (replace[s] + k) % WAYS;
    if !claimed[w] then
      return w;
    end;
  end;
  error "every way claimed by the footprint";
end;

-- mark everything in the slice as older than an arriving invalidate

procedure age_everything();
begin
  for q: QueueIndex do
    if q < queued then
      queue[q].old := true;
    end;
  end;
  if building_valid then
    building.old := true;
  end;
  for e: EntryIndex do
    if entry[e].state = WAITING | entry[e].state = LANDED | entry[e].state = REQUESTED then
      entry[e].old := true;
    end;
  end;
  for s: SetIndex do
    for w: WayIndex do
      if !isundefined(bank[s][w].line) then
        bank[s][w].old := true;
      end;
    end;
  end;
end;

-- one sampler cycle, with the inputs that arrive at its closing edge

procedure cycle(arrival: Arrival; count: LineCount; first: LineAddress; second: LineAddress;
                landed: EntryChoice; fill_arrives: boolean);
var
  write_now: TagWrite;
  start_lookup: boolean;
  start_invalidate: boolean;
  start_free: EntryIndex;
  have_free: boolean;
  arrived: EntryChoice;
  request: boolean;
  request_entry: EntryIndex;
  m: LineIndex;
  e: EntryIndex;
  s: SetIndex;
  w: WayIndex;
  hit: boolean;
  view: WayView;
  claimed: WayFlags;
begin
  -- decisions on the starting state
  write_now := tag_write;
  start_lookup := lookup_starts();
  start_invalidate := !tag_write.valid & front.kind = INVALIDATE;
  have_free := free_entries() > 0;
  if have_free then
    start_free := first_free_entry();
  else
    undefine start_free;
  end;

  arrived := ENTRIES;
  if fill_arrives then
    for k: EntryIndex do
      if (entry[k].state = REQUESTED | entry[k].state = REQUESTED_DROP) &
         !(fill_valid & fill_entry = k) then
        arrived := k;
      end;
    end;
    assert arrived != ENTRIES "fill with no request outstanding";
  end;

  request := false;
  undefine request_entry;
  if !fill_valid & !fill_outstanding() & queued > 0 then
    if pending_lines(queue[0]) then
      m := first_pending(queue[0]);
      if entry[queue[0].entry[m]].state = LANDED then
        request := true;
        request_entry := queue[0].entry[m];
      end;
    end;
  end;

  -- issue stage: a fill write takes the four banks, otherwise the head issues when ready
  if fill_valid then
    assert queued > 0 "fill with no pixel waiting";
    e := fill_entry;
    m := first_pending(queue[0]);
    assert queue[0].entry[m] = e "fill out of pixel order";
    assert entry[e].state = REQUESTED "fill for an entry that did not ask for one";
    assert entry[e].line = queue[0].line[m] "fill of another line than the one that missed";
    s := set_of(queue[0].line[m]);
    bank[s][queue[0].way[m]].line := entry[e].line;
    bank[s][queue[0].way[m]].old := entry[e].old;
    queue[0].pending[m] := false;
    undefine queue[0].entry[m];
    free_entry(e);
    fill_valid := false;
    undefine fill_entry;
  elsif queued > 0 then
    if !pending_lines(queue[0]) then
      for k: LineIndex do
        if k < queue[0].count then
          s := set_of(queue[0].line[k]);
          w := queue[0].way[k];
          assert !isundefined(bank[s][w].line) "pass reads a bank line that was never written";
          assert bank[s][w].line = queue[0].line[k] "pass reads another line than it looked up";
          assert queue[0].old | !bank[s][w].old
            "pass after an invalidate reads a line fetched before it";
        end;
      end;
      for q: QueueIndex do
        if q + 1 < queued then
          queue[q] := queue[q + 1];
        end;
      end;
      queued := queued - 1;
      undefine queue[queued];
    end;
  end;

  if request then
    entry[request_entry].state := REQUESTED;
  end;

  -- tag compare of the lookup read at the opening edge
  clear_tag_write();
  if lookup.valid then
    assert building_valid "lookup with no pixel";
    s := set_of(lookup.line);
    for k: WayIndex do
      view[k] := tags[s][k];
    end;
    if FORWARDING & write_now.valid then
      if write_now.set = s then
        view[write_now.way].valid := true;
        view[write_now.way].tag := write_now.tag;
      end;
    end;

    hit := false;
    for k: WayIndex do
      if !hit & view[k].valid then
        if view[k].tag = lookup.line then
          hit := true;
          w := k;
        end;
      end;
    end;

    m := lookup.index;
    building.line[m] := lookup.line;
    if hit then
      building.way[m] := w;
      building.pending[m] := false;
    else
      for k: WayIndex do
        claimed[k] := false;
      end;
      for k: LineIndex do
        if k < m then
          claimed[building.way[k]] := true;
        end;
      end;
      w := choose_victim(view, s, claimed);
      assert have_free "miss with no staging entry left";
      e := start_free;
      assert entry[e].state = FREE "staging entry allocated twice";
      entry[e].state := WAITING;
      entry[e].line := lookup.line;
      entry[e].old := false;
      building.way[m] := w;
      building.entry[m] := e;
      building.pending[m] := true;
      replace[s] := (w + 1) % WAYS;
      tag_write.valid := true;
      tag_write.set := s;
      tag_write.way := w;
      tag_write.tag := lookup.line;
    end;

    if m + 1 = building.count then
      assert queued < PENDING_DEPTH "pending queue overflow";
      queue[queued] := building;
      queued := queued + 1;
      building_valid := false;
      undefine building;
    end;
  end;

  -- tag port at the closing edge: the tag write, else an invalidate, else a lookup read
  clear_lookup();
  if write_now.valid then
    tags[write_now.set][write_now.way].valid := true;
    tags[write_now.set][write_now.way].tag := write_now.tag;
  elsif start_invalidate then
    clear_valid_bits();
    clear_front();
  elsif start_lookup then
    m := front.next;
    lookup.valid := true;
    lookup.index := m;
    lookup.line := front.line[m];
    if m = 0 then
      assert !building_valid "new pixel before the last one finished its lookups";
      building_valid := true;
      undefine building;
      building.count := front.count;
      building.old := false;
    end;
    if m + 1 = front.count then
      clear_front();
    else
      front.next := m + 1;
    end;
  end;

  -- inputs at the closing edge
  if arrival = NEW_PIXEL then
    assert front.kind = EMPTY "pixel input overrun";
    front.kind := PIXEL;
    front.count := count;
    front.line[0] := first;
    if count = 2 then
      front.line[1] := second;
    end;
    front.next := 0;
  elsif arrival = NEW_INVALIDATE then
    assert front.kind = EMPTY "pixel input overrun";
    front.kind := INVALIDATE;
    age_everything();
  end;

  if landed != ENTRIES then
    if entry[landed].state = WAITING then
      entry[landed].state := LANDED;
    elsif entry[landed].state = WAITING_DROP then
      free_entry(landed);
    else
      error "landed notice for an entry that is not waiting";
    end;
  end;

  if arrived != ENTRIES then
    if entry[arrived].state = REQUESTED then
      fill_valid := true;
      fill_entry := arrived;
    elsif entry[arrived].state = REQUESTED_DROP then
      free_entry(arrived);
    else
      error "fill for an entry that did not ask for one";
    end;
  end;
end;

-- pixel kinds: every line alone, then every ordered pair of different lines
function kind_count(kind: PixelKind): LineCount;
begin
  if kind < LINES then
    return 1;
  end;
  return 2;
end;

function kind_line(kind: PixelKind; m: LineIndex): LineAddress;
var pair: 0..LINES*(LINES-1)-1;
    first: LineAddress;
    offset: 1..LINES-1;
begin
  if kind < LINES then
    return kind;
  end;
  pair := kind - LINES;
  first := pair / (LINES - 1);
  offset := pair % (LINES - 1) + 1;
  if m = 0 then
    return first;
  end;
  return (first + offset) % LINES;
end;

function idle(): boolean;
begin
  return front.kind = EMPTY & !lookup.valid & !building_valid & !tag_write.valid & queued = 0 &
         !fill_valid & (forall e: EntryIndex do entry[e].state = FREE endforall);
end;

function waiting_entry(): EntryChoice;
begin
  for e: EntryIndex do
    if entry[e].state = WAITING | entry[e].state = WAITING_DROP then
      return e;
    end;
  end;
  return ENTRIES;
end;

function fill_due(): boolean;
begin
  return exists k: EntryIndex do
    (entry[k].state = REQUESTED | entry[k].state = REQUESTED_DROP) & !(fill_valid & fill_entry = k)
  endexists;
end;

ruleset input: InputChoice; landed: EntryChoice; fill_arrives: boolean do
  rule "cycle"
    (landed != ENTRIES -> (entry[landed].state = WAITING | entry[landed].state = WAITING_DROP)) &
    (fill_arrives -> fill_due()) &
    (input != NO_INPUT -> !draining & front_free_next()) &
    (draining -> !idle() & landed = waiting_entry() & fill_arrives = fill_due())
  ==>
  begin
    if input = NO_INPUT then
      cycle(NOTHING, 0, 0, 0, landed, fill_arrives);
    elsif input = INVALIDATE_INPUT then
      cycle(NEW_INVALIDATE, 0, 0, 0, landed, fill_arrives);
    else
      cycle(NEW_PIXEL, kind_count(input - 2), kind_line(input - 2, 0),
            kind_line(input - 2, kind_count(input - 2) - 1), landed, fill_arrives);
    end;
    if draining then
      assert drain_cycles < DRAIN_LIMIT "slice does not drain";
      drain_cycles := drain_cycles + 1;
    end;
  end;
end;

-- Inputs and resets stop here and L2 answers at once, so every state must drain to idle.
rule "drain"
  !draining
==>
begin
  draining := true;
  drain_cycles := 0;
end;

rule "drained"
  draining & idle()
==>
begin
  draining := false;
  undefine drain_cycles;
end;

-- shader reset: the slice's px_flush

rule "flush"
  !draining
==>
begin
  -- a fill already in the fill register is dropped with its entry
  if fill_valid then
    free_entry(fill_entry);
  end;
  clear_pipeline();
  for e: EntryIndex do
    if entry[e].state = WAITING then
      entry[e].state := WAITING_DROP;
      undefine entry[e].line;
      undefine entry[e].old;
    elsif entry[e].state = LANDED then
      free_entry(e);
    elsif entry[e].state = REQUESTED then
      entry[e].state := REQUESTED_DROP;
      undefine entry[e].line;
      undefine entry[e].old;
    end;
  end;
end;

rule "sampler reset"
  !draining
==>
begin
  reset_sampler();
end;

startstate "power up"
begin
  reset_sampler();
  draining := false;
  undefine drain_cycles;
end;

-- ownership of entries
invariant "missed line keeps an owner"
  forall q: QueueIndex do forall m: LineIndex do
    (q < queued & m < queue[q].count) ->
      (queue[q].pending[m] ->
        (entry[queue[q].entry[m]].state = WAITING |
         entry[queue[q].entry[m]].state = LANDED |
         entry[queue[q].entry[m]].state = REQUESTED))
  endforall endforall;

