-- ==============================================================================
-- messages.m : posts, context link, headers, retires and releases of one set
-- ==============================================================================

-- ------------------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------------------

-- Three queue pairs share the set, because with two ways and two queue pairs
-- no line is ever evicted.
const
  QPNS        : 3;
  WAYS        : 2;
  SLOTS       : 2;
  READS       : 3;
  PACKETS     : 2;
  HEADERS     : 2;
  OUT_DEPTH   : 3;
  IN_DEPTH    : 2;
  AHEAD       : 2;
  RESETS      : 3;
  LOSSES      : 1;

-- The interface requires a post that is offered and not yet taken to stay
-- offered through a core reset. Set true to let the send engine withdraw it,
-- which gives the stale-refill counterexample of the protocol models record.
  WITHDRAW    : false;

-- Software releases a queue pair once one of its reads has lost a response.
-- Set false to leave such a read live for ever, which blocks its line.
  RELEASE     : true;

type
  Qpn         : scalarset(QPNS);
  ReadId      : scalarset(READS);
  Header      : scalarset(HEADERS);
  Way         : 0..WAYS-1;
  WayOrNone   : 0..WAYS;
  Slot        : 0..SLOTS-1;
  SlotOrNone  : 0..SLOTS;
  Packets     : 0..PACKETS;
  OutIndex    : 0..OUT_DEPTH-1;
  InIndex     : 0..IN_DEPTH-1;

  -- Expected PSN as an offset from the store's copy of the same QP. Every
  -- allocation advances it by one, because only the order of values matters.
  Offset      : -AHEAD..AHEAD;

  BeatKind    : enum { Fetch, Writeback };

  Line : record
    valid     : boolean;
    qpn       : Qpn;
    psn       : Offset;
  end;

  SlotState : record
    live      : boolean;
    held      : boolean;
    read      : ReadId;
    wait      : array [Header] of boolean;
  end;

  ReadState : record
    phase     : enum { Free, Posting, Open };
    qpn       : Qpn;
    unsent    : Packets;
    left      : Packets;
    lost      : boolean;
    way       : Way;
    slot      : Slot;
  end;

  LookupEntry : record
    busy      : boolean;
    read      : ReadId;
    way       : Way;
    slot      : Slot;
  end;

  OutBeat : record
    kind      : BeatKind;
    qpn       : Qpn;
    psn       : Offset;
  end;

  InBeat : record
    qpn       : Qpn;
    psn       : Offset;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  line        : array [Way] of Line;
  slots       : array [Way] of array [Slot] of SlotState;
  lru         : Way;
  fetch       : record busy: boolean; qpn: Qpn; way: Way; end;
  allocator   : record phase: enum { Idle, Evicting, Fetching, Writing }; read: ReadId; way: Way; slot: Slot; end;
  lookup      : array [Header] of LookupEntry;
  reads       : array [ReadId] of ReadState;
  outbound    : record count: 0..OUT_DEPTH; beat: array [OutIndex] of OutBeat; end;
  inbound     : record count: 0..IN_DEPTH; beat: array [InIndex] of InBeat; end;
  resets_left : 0..RESETS;
  losses_left : 0..LOSSES;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

function advance(value: Offset): Offset;
begin
  if value < AHEAD then
    return value + 1;
  end;
  return AHEAD;
end;

function lower(value: Offset; amount: Offset): Offset;
begin
  if value - amount < -AHEAD then
    return -AHEAD;
  end;
  return value - amount;
end;

function way_of(q: Qpn): WayOrNone;
begin
  for w: Way do
    if line[w].valid & line[w].qpn = q then
      return w;
    end;
  end;
  return WAYS;
end;

function has_live(w: Way): boolean;
begin
  return exists s: Slot do slots[w][s].live end;
end;

function free_slot(w: Way): SlotOrNone;
begin
  for s: Slot do
    if !slots[w][s].live & !slots[w][s].held then
      return s;
    end;
  end;
  return SLOTS;
end;

-- invalid way first, else the least recently used way without a live slot
function victim(): WayOrNone;
begin
  for w: Way do
    if !line[w].valid then
      return w;
    end;
  end;
  if !has_live(lru) then
    return lru;
  end;
  for w: Way do
    if !has_live(w) then
      return w;
    end;
  end;
  return WAYS;
end;

function posting(r: ReadId): boolean;
begin
  return reads[r].phase = Posting;
end;

function post_pending(): boolean;
begin
  return exists r: ReadId do reads[r].phase = Posting end;
end;

-- value that the store will hold once every writeback already sent has landed
function store_latest(q: Qpn): Offset;
var latest: Offset;
begin
  latest := 0;
  for i: OutIndex do
    if i < outbound.count then
      if outbound.beat[i].kind = Writeback & outbound.beat[i].qpn = q then
        latest := outbound.beat[i].psn;
      end;
    end;
  end;
  return latest;
end;

-- header lookup by tag, then by range (the range names exactly one read)
function finds_slot(r: ReadId): boolean;
var w: WayOrNone;
begin
  w := way_of(reads[r].qpn);
  if w = WAYS then
    return false;
  end;
  return exists s: Slot do slots[w][s].live & slots[w][s].read = r end;
end;

function owns_slot(h: Header): boolean;
begin
  return slots[lookup[h].way][lookup[h].slot].live
       & slots[lookup[h].way][lookup[h].slot].read = lookup[h].read;
end;

procedure push_out(kind: BeatKind; q: Qpn; psn: Offset);
begin
  assert outbound.count < OUT_DEPTH "context link overflow";
  outbound.beat[outbound.count].kind := kind;
  outbound.beat[outbound.count].qpn  := q;
  if kind = Writeback then
    outbound.beat[outbound.count].psn := psn;
  end;
  outbound.count := outbound.count + 1;
end;

procedure pop_out();
begin
  for i: OutIndex do
    if i + 1 < outbound.count then
      outbound.beat[i] := outbound.beat[i + 1];
    end;
  end;
  outbound.count := outbound.count - 1;
  undefine outbound.beat[outbound.count];
end;

procedure pop_in();
begin
  for i: InIndex do
    if i + 1 < inbound.count then
      inbound.beat[i] := inbound.beat[i + 1];
    end;
  end;
  inbound.count := inbound.count - 1;
  undefine inbound.beat[inbound.count];
end;

procedure clear_slot(w: Way; s: Slot);
begin
  slots[w][s].live := false;
  slots[w][s].held := false;
  undefine slots[w][s].read;
  for h: Header do
    slots[w][s].wait[h] := false;
  end;
end;

procedure free_read(r: ReadId);
begin
  reads[r].phase := Free;
  undefine reads[r].qpn;
  undefine reads[r].unsent;
  undefine reads[r].left;
  undefine reads[r].lost;
  undefine reads[r].way;
  undefine reads[r].slot;
end;

procedure free_lookup(h: Header);
begin
  lookup[h].busy := false;
  undefine lookup[h].read;
  undefine lookup[h].way;
  undefine lookup[h].slot;
  for w: Way do
    for s: Slot do
      slots[w][s].wait[h] := false;
      if slots[w][s].held & !(exists g: Header do slots[w][s].wait[g] end) then
        slots[w][s].held := false;
      end;
    end;
  end;
end;

procedure send_fetch();
begin
  assert !fetch.busy "second fetch outstanding";
  push_out(Fetch, reads[allocator.read].qpn, 0);
  fetch.busy      := true;
  fetch.qpn       := reads[allocator.read].qpn;
  fetch.way       := allocator.way;
  allocator.phase := Fetching;
  undefine allocator.way;
end;

procedure idle_allocator();
begin
  allocator.phase := Idle;
  undefine allocator.read;
  undefine allocator.way;
  undefine allocator.slot;
end;

-- ------------------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------------------

procedure core_reset();
begin
  for w: Way do
    line[w].valid := false;
    undefine line[w].qpn;
    undefine line[w].psn;
    for s: Slot do
      clear_slot(w, s);
    end;
  end;
  lru := 0;
  fetch.busy := false;
  undefine fetch.qpn;
  undefine fetch.way;
  idle_allocator();
  for h: Header do
    free_lookup(h);
  end;

  -- Open reads are lost. Their late responses carry PSNs outside every range
  -- allocated afterwards, so they miss and change no state.
  for r: ReadId do
    if reads[r].phase = Open then
      free_read(r);
    end;
  end;
end;

startstate
begin
  for r: ReadId do
    free_read(r);
  end;
  core_reset();
  outbound.count := 0;
  undefine outbound.beat;
  inbound.count := 0;
  undefine inbound.beat;
  resets_left := RESETS;
  losses_left := LOSSES;
end;

-- A reset in the first state changes nothing but the budget, so every state
-- reachable with fewer than RESETS resets is also checked with none left.
rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  for r: ReadId do
    if WITHDRAW & reads[r].phase = Posting then
      free_read(r);
    end;
  end;
  resets_left := resets_left - 1;
end;

-- ------------------------------------------------------------------------------
-- Send engine
-- ------------------------------------------------------------------------------

ruleset r: ReadId; q: Qpn; n: 1..PACKETS do
  rule "post"
    reads[r].phase = Free & !post_pending()
  ==>
  begin
    reads[r].phase  := Posting;
    reads[r].qpn    := q;
    reads[r].unsent := n;
    reads[r].left   := n;
    reads[r].lost   := false;
  end;
end;

-- ------------------------------------------------------------------------------
-- Allocator
-- ------------------------------------------------------------------------------

ruleset r: ReadId do
  rule "post hits"
    allocator.phase = Idle & posting(r) & way_of(reads[r].qpn) != WAYS
    & free_slot(way_of(reads[r].qpn)) != SLOTS
  ==>
  var w: Way; s: Slot;
  begin
    w := way_of(reads[r].qpn);
    s := free_slot(w);

    -- range word, landing entry and zero count
    slots[w][s].read := r;
    allocator.phase  := Writing;
    allocator.read   := r;
    allocator.way    := w;
    allocator.slot   := s;
  end;

  rule "post misses"
    allocator.phase = Idle & posting(r) & way_of(reads[r].qpn) = WAYS
    & victim() != WAYS & outbound.count < OUT_DEPTH
  ==>
  var w: Way;
  begin
    w := victim();
    assert !has_live(w) "victim holds a live slot";
    allocator.read := r;
    allocator.way  := w;

    if line[w].valid then
      push_out(Writeback, line[w].qpn, line[w].psn);
      line[w].valid := false;
      undefine line[w].qpn;
      undefine line[w].psn;
      allocator.phase := Evicting;
    else
      send_fetch();
    end;
  end;
end;

rule "fetch after the writeback"
  allocator.phase = Evicting & outbound.count < OUT_DEPTH
==>
begin
  send_fetch();
end;

-- post_ready rises in the cycle the slot becomes live
rule "slot becomes live, post handshake"
  allocator.phase = Writing
==>
var r: ReadId; w: Way; s: Slot;
begin
  r := allocator.read;
  w := allocator.way;
  s := allocator.slot;
  assert !slots[w][s].live & !slots[w][s].held "allocation over a busy slot";
  assert line[w].valid & line[w].qpn = reads[r].qpn "allocation into a foreign line";

  slots[w][s].live := true;
  line[w].psn      := advance(line[w].psn);
  lru              := 1 - w;   -- two ways
  reads[r].phase   := Open;
  reads[r].way     := w;
  reads[r].slot    := s;
  idle_allocator();
  cover "second slot taken" s = 1;
end;

-- ------------------------------------------------------------------------------
-- Line manager, refill side
-- ------------------------------------------------------------------------------

rule "refill for the outstanding fetch"
  inbound.count > 0 & fetch.busy & inbound.beat[0].qpn = fetch.qpn
  & inbound.beat[0].psn = store_latest(fetch.qpn)
==>
var w: Way;
begin
  w := fetch.way;
  assert !line[w].valid "refill over a valid way";
  assert way_of(fetch.qpn) = WAYS "QPN in two ways";

  line[w].valid := true;
  line[w].qpn   := fetch.qpn;
  line[w].psn   := inbound.beat[0].psn;
  fetch.busy    := false;
  undefine fetch.qpn;
  undefine fetch.way;
  idle_allocator();
  pop_in();
end;

rule "refill answered before a writeback of its QPN"
  inbound.count > 0 & fetch.busy & inbound.beat[0].qpn = fetch.qpn
  & inbound.beat[0].psn != store_latest(fetch.qpn)
==>
begin
  error "line filled with a stale attribute word";
end;

rule "refill dropped and counted"
  inbound.count > 0 & !(fetch.busy & inbound.beat[0].qpn = fetch.qpn)
==>
begin
  cover "refill dropped while a fetch is outstanding" fetch.busy;
  pop_in();
end;

-- ------------------------------------------------------------------------------
-- Context store
-- ------------------------------------------------------------------------------

rule "store takes a writeback"
  outbound.count > 0 & outbound.beat[0].kind = Writeback & outbound.beat[0].psn >= 0
==>
var q: Qpn; step: Offset;
begin
  q    := outbound.beat[0].qpn;
  step := outbound.beat[0].psn;
  pop_out();

  -- every copy of the QP is kept relative to the store's copy
  for w: Way do
    if line[w].valid & line[w].qpn = q then
      line[w].psn := lower(line[w].psn, step);
    end;
  end;
  for i: OutIndex do
    if i < outbound.count then
      if outbound.beat[i].kind = Writeback & outbound.beat[i].qpn = q then
        outbound.beat[i].psn := lower(outbound.beat[i].psn, step);
      end;
    end;
  end;
  for i: InIndex do
    if i < inbound.count then
      if inbound.beat[i].qpn = q then
        inbound.beat[i].psn := lower(inbound.beat[i].psn, step);
      end;
    end;
  end;
end;

rule "writeback older than the store's copy"
  outbound.count > 0 & outbound.beat[0].kind = Writeback & outbound.beat[0].psn < 0
==>
begin
  error "expected PSN rolled back in the store";
end;

-- fetches are answered in link order, so behind earlier writebacks of the QP
rule "store answers a fetch"
  outbound.count > 0 & outbound.beat[0].kind = Fetch & inbound.count < IN_DEPTH
==>
begin
  inbound.beat[inbound.count].qpn := outbound.beat[0].qpn;
  inbound.beat[inbound.count].psn := 0;
  inbound.count := inbound.count + 1;
  pop_out();
end;

-- ------------------------------------------------------------------------------
-- Headers
-- ------------------------------------------------------------------------------

ruleset r: ReadId; h: Header do
  rule "header"
    reads[r].phase = Open & reads[r].unsent > 0 & !lookup[h].busy & finds_slot(r)
  ==>
  var w: Way;
  begin
    w := way_of(reads[r].qpn);
    lookup[h].busy := true;
    lookup[h].read := r;
    lookup[h].way  := w;
    for s: Slot do
      if slots[w][s].live & slots[w][s].read = r then
        lookup[h].slot := s;
      end;
    end;
    reads[r].unsent := reads[r].unsent - 1;
  end;
end;

-- A lost response leaves its read short of its length for ever.
ruleset r: ReadId do
  rule "response lost"
    reads[r].phase = Open & reads[r].unsent > 0 & losses_left > 0
  ==>
  begin
    reads[r].unsent := reads[r].unsent - 1;
    reads[r].lost   := true;
    losses_left     := losses_left - 1;
  end;
end;

ruleset r: ReadId do
  rule "header of an open read misses"
    reads[r].phase = Open & reads[r].unsent > 0 & !finds_slot(r)
  ==>
  begin
    error "header of a handshaken read finds no live slot";
  end;
end;

ruleset h: Header do
  rule "count write, retire at the length"
    lookup[h].busy & owns_slot(h)
  ==>
  var r: ReadId; w: Way; s: Slot;
  begin
    r := lookup[h].read;
    w := lookup[h].way;
    s := lookup[h].slot;
    reads[r].left := reads[r].left - 1;

    if reads[r].left = 0 then
      assert reads[r].unsent = 0 "retire with packets still due";
      slots[w][s].live := false;
      slots[w][s].held := true;
      undefine slots[w][s].read;
      for g: Header do
        slots[w][s].wait[g] := lookup[g].busy & g != h;
      end;
      free_read(r);
      cover "retire with another header in flight"
        exists g: Header do lookup[g].busy & g != h end;
    end;

    free_lookup(h);
  end;

  -- A header that read the masks before a release lands in the held slot.
  rule "count write to a released slot"
    lookup[h].busy & !owns_slot(h)
    & slots[lookup[h].way][lookup[h].slot].held & slots[lookup[h].way][lookup[h].slot].wait[h]
  ==>
  begin
    free_lookup(h);
  end;

  rule "count write to a slot the header does not own"
    lookup[h].busy & !owns_slot(h)
    & !(slots[lookup[h].way][lookup[h].slot].held & slots[lookup[h].way][lookup[h].slot].wait[h])
  ==>
  begin
    error "header updates a slot it does not own";
  end;
end;

-- ------------------------------------------------------------------------------
-- Release
-- ------------------------------------------------------------------------------

-- Every live slot of the queue pair is cleared and held while a header that
-- may have read it is in flight. Its reads are abandoned.
ruleset q: Qpn do
  rule "release"
    RELEASE & way_of(q) != WAYS
    & exists r: ReadId do reads[r].phase = Open & reads[r].qpn = q & reads[r].lost end
  ==>
  var w: Way;
  begin
    w := way_of(q);
    for s: Slot do
      if slots[w][s].live then
        free_read(slots[w][s].read);
        slots[w][s].live := false;
        slots[w][s].held := exists g: Header do lookup[g].busy end;
        undefine slots[w][s].read;
        for g: Header do
          slots[w][s].wait[g] := lookup[g].busy;
        end;
        cover "release with a header of the read in flight"
          exists g: Header do lookup[g].busy & lookup[g].way = w & lookup[g].slot = s end;
      end;
    end;
    cover "release frees a post stalled on a full set"
      exists r: ReadId do posting(r) & way_of(reads[r].qpn) = WAYS end;
  end;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "a QPN is in at most one way"
  forall w: Way do forall v: Way do
    (w != v & line[w].valid & line[v].valid) -> line[w].qpn != line[v].qpn
  end end;

invariant "the fetched QPN is in no way"
  fetch.busy -> way_of(fetch.qpn) = WAYS;

invariant "a live slot belongs to one open read of its line's QP"
  forall w: Way do forall s: Slot do
    slots[w][s].live ->
      (line[w].valid
       & reads[slots[w][s].read].phase = Open
       & reads[slots[w][s].read].qpn = line[w].qpn
       & reads[slots[w][s].read].way = w
       & reads[slots[w][s].read].slot = s)
  end end;

invariant "an open read owns a live slot"
  forall r: ReadId do
    reads[r].phase = Open ->
      (slots[reads[r].way][reads[r].slot].live & slots[reads[r].way][reads[r].slot].read = r)
  end;

invariant "a held slot is not live"
  forall w: Way do forall s: Slot do
    !(slots[w][s].live & slots[w][s].held)
  end end;

liveness "every read retires and every post is taken"
  forall r: ReadId do reads[r].phase = Free end;

cover "stale refill reaches the block after a reset"
  resets_left < RESETS & inbound.count > 0 & !fetch.busy;

cover "writeback on the link"
  exists i: OutIndex do i < outbound.count & outbound.beat[i].kind = Writeback end;

cover "post stalls on a full set"
  allocator.phase = Idle & post_pending() & victim() = WAYS
  & exists r: ReadId do posting(r) & way_of(reads[r].qpn) = WAYS end;

cover "post waits for a free slot of its line"
  allocator.phase = Idle
  & exists r: ReadId do
      posting(r) & way_of(reads[r].qpn) != WAYS & free_slot(way_of(reads[r].qpn)) = SLOTS
    end;

cover "both ways hold live reads"
  forall w: Way do has_live(w) end;
