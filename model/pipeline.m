-- ==============================================================================
-- pipeline.m : header lookup and count update, one clock per rule
-- ==============================================================================

-- ------------------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------------------

-- One set of two ways with one queue pair in each, MTU of one byte, so a read
-- of length L spans max(1, L) packets and packet p lands at byte offset p.
const
  SLOTS       : 2;
  MAX_LENGTH  : 2;
  MAX_BYTES   : 2;
  HOLD        : 8;
  LAST_STAGE  : 6;
  EXTRAS      : 1;
  ACTIVE      : 2;

type
  Line        : scalarset(2);
  Slot        : 0..SLOTS-1;
  SlotOrNone  : 0..SLOTS;
  Length      : 0..MAX_LENGTH;
  Span        : 1..MAX_LENGTH;
  Packet      : 0..MAX_LENGTH-1;
  Bytes       : 0..MAX_BYTES;
  Stage       : 1..LAST_STAGE;

  -- A header is kept from R1 (t+1) to R6 (t+6). R7 and R8 read no table.
  Header : record
    valid     : boolean;
    line      : Line;
    slot      : Slot;
    read      : boolean;
    packet    : Packet;
    bytes     : Bytes;
    hit       : boolean;
    duplicate : boolean;
    length    : Length;
    count     : Length;
    beyond    : boolean;
  end;

  -- The read field is a ghost: it names the read whose range the slot holds,
  -- toggling at each allocation, and stands for that read's PSNs.
  SlotTables : record
    live      : boolean;
    hold      : 0..HOLD;
    read      : boolean;
    span      : Span;
    landing   : record read: boolean; length: Length; end;
    count     : Length;
  end;

  -- send-engine view of the read in a slot
  ReadGhost : record
    open      : boolean;
    length    : Length;
    sent      : array [Packet] of boolean;
    landed    : Length;
    completed : boolean;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  slots       : array [Line] of array [Slot] of SlotTables;
  reads       : array [Line] of array [Slot] of ReadGhost;
  pipe        : array [Stage] of Header;
  forward     : record valid: boolean; line: Line; slot: Slot; read: boolean; count: Length; end;
  allocator   : record
                  phase  : enum { Idle, LineRead, LineWrite, LandingWrite, CountWrite, Handshake };
                  line   : Line;
                  length : Length;
                  slot   : Slot;
                  waited : boolean;
                end;
  extras_left : 0..EXTRAS;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

function span_of(length: Length): Span;
begin
  if length = 0 then
    return 1;
  end;
  return length;
end;

-- payload of every packet of a correct response
function proper_bytes(length: Length): Bytes;
begin
  if length = 0 then
    return 0;
  end;
  return 1;
end;

procedure clear_header(k: Stage);
begin
  pipe[k].valid := false;
  undefine pipe[k].line;
  undefine pipe[k].slot;
  undefine pipe[k].read;
  undefine pipe[k].packet;
  undefine pipe[k].bytes;
  undefine pipe[k].hit;
  undefine pipe[k].duplicate;
  undefine pipe[k].length;
  undefine pipe[k].count;
  undefine pipe[k].beyond;
end;

procedure clear_forward();
begin
  forward.valid := false;
  undefine forward.line;
  undefine forward.slot;
  undefine forward.read;
  undefine forward.count;
end;

-- the slot's range, landing entry and count are stale once the hold ends
procedure forget_slot(l: Line; s: Slot);
begin
  undefine slots[l][s].read;
  undefine slots[l][s].span;
  undefine slots[l][s].landing;
  undefine slots[l][s].count;
  reads[l][s].open := false;
  undefine reads[l][s].length;
  undefine reads[l][s].sent;
  undefine reads[l][s].landed;
  undefine reads[l][s].completed;
end;

function free_slot(l: Line): SlotOrNone;
begin
  for s: Slot do
    if !slots[l][s].live & slots[l][s].hold = 0 then
      return s;
    end;
  end;
  return SLOTS;
end;

-- A new read gets an identity that no header in flight for the slot carries,
-- so that a late header of an old read can never pass for the new one.
function new_identity(l: Line; s: Slot): boolean;
var old_true: boolean; old_false: boolean;
begin
  old_true  := false;
  old_false := false;
  for k: Stage do
    if pipe[k].valid then
      if !isundefined(pipe[k].line) then
        if pipe[k].line = l & pipe[k].slot = s then
          old_true  := old_true | pipe[k].read;
          old_false := old_false | !pipe[k].read;
        end;
      end;
    end;
  end;
  assert !(old_true & old_false) "headers of two old reads in flight";
  return !old_true;
end;

function in_range(l: Line; s: Slot; read: boolean; p: Packet): boolean;
begin
  return slots[l][s].read = read & p < slots[l][s].span;
end;

-- ------------------------------------------------------------------------------
-- One clock edge
-- ------------------------------------------------------------------------------

-- Every table is sampled with its value before the edge, then every write of
-- the edge is applied, then the header registers shift.
procedure clock(arrives: boolean; l: Line; s: Slot; read: boolean; p: Packet; b: Bytes);
var chosen: SlotOrNone; line_claim: boolean; landing_claim: boolean; count_claim: boolean;
    blocked: boolean; total: 0..MAX_LENGTH + MAX_BYTES; dl: Line; ds: Slot;
begin
  line_claim    := pipe[3].valid;
  landing_claim := pipe[4].valid;
  count_claim   := pipe[6].valid;

  -- t+3: live and held masks and range words
  if pipe[3].valid then
    dl := pipe[3].line;
    ds := pipe[3].slot;
    pipe[3].hit       := false;
    pipe[3].duplicate := false;
    if slots[dl][ds].live then
      pipe[3].hit := in_range(dl, ds, pipe[3].read, pipe[3].packet);
      assert pipe[3].hit | slots[dl][ds].read != pipe[3].read "header of a live read misses";
    elsif slots[dl][ds].hold > 0 then
      pipe[3].duplicate := in_range(dl, ds, pipe[3].read, pipe[3].packet);
    end;

    -- a header that matched no live read touches no table again
    if !pipe[3].hit then
      undefine pipe[3].line;
      undefine pipe[3].slot;
      undefine pipe[3].read;
      undefine pipe[3].packet;
      undefine pipe[3].bytes;
    end;
  end;

  -- t+4: landing and count banks, a same-edge write gives the old value
  if pipe[4].valid then
    if pipe[4].hit then
      dl := pipe[4].line;
      ds := pipe[4].slot;
      assert slots[dl][ds].landing.read = pipe[4].read "landing entry of another read";
      pipe[4].length := slots[dl][ds].landing.length;
      pipe[4].count  := slots[dl][ds].count;
      pipe[4].beyond := pipe[4].packet + pipe[4].bytes > pipe[4].length;
      undefine pipe[4].packet;
    end;
  end;

  -- t+5: count forward
  if pipe[5].valid then
    if pipe[5].hit & forward.valid then
      if forward.line = pipe[5].line & forward.slot = pipe[5].slot then
        assert forward.read = pipe[5].read "forward serves a reused slot";
        pipe[5].count := forward.count;
      end;
    end;
  end;

  -- allocator slot choice from the masks before the edge
  chosen := SLOTS;
  if allocator.phase = LineRead & !line_claim then
    chosen := free_slot(allocator.line);
  end;

  -- hold list
  for hl: Line do
    for hs: Slot do
      if slots[hl][hs].hold > 0 then
        slots[hl][hs].hold := slots[hl][hs].hold - 1;
        if slots[hl][hs].hold = 0 & !slots[hl][hs].live then
          forget_slot(hl, hs);
        end;
      end;
    end;
  end;
  clear_forward();

  -- t+6: count update, length compare, end-of-buffer check
  if pipe[6].valid then
    if pipe[6].hit then
      dl := pipe[6].line;
      ds := pipe[6].slot;
      assert slots[dl][ds].read = pipe[6].read "header updates a reused slot";
      assert pipe[6].count = reads[dl][ds].landed "header did not get the count its predecessors wrote";
      total := pipe[6].count + pipe[6].bytes;
      if !pipe[6].beyond & total <= pipe[6].length then
        slots[dl][ds].count := total;
        reads[dl][ds].landed := total;
        forward.valid := true;
        forward.line  := dl;
        forward.slot  := ds;
        forward.read  := pipe[6].read;
        forward.count := total;
        if total = pipe[6].length then
          cover "second completion" reads[dl][ds].completed;
          cover "zero-length read retires" pipe[6].length = 0;
          slots[dl][ds].live := false;
          slots[dl][ds].hold := HOLD;
          reads[dl][ds].completed := true;
        end;
      else
        cover "overrun" true;
      end;
    end;
  end;

  -- Accepted headers are two cycles apart, so no port is claimed in two
  -- cycles running and the allocator never waits twice in a row.
  blocked := (allocator.phase = LineRead & line_claim)
           | (allocator.phase = LineWrite & line_claim)
           | (allocator.phase = LandingWrite & landing_claim)
           | (allocator.phase = CountWrite & count_claim);
  if allocator.phase != Idle then
    assert !(blocked & allocator.waited) "allocator starved by the lookup";
    allocator.waited := blocked;
  end;

  -- allocator writes in cycles the lookup does not claim
  switch allocator.phase
  case LineRead:
    if chosen != SLOTS then
      allocator.slot  := chosen;
      allocator.phase := LineWrite;
    end;
  case LineWrite:
    if !line_claim then
      dl := allocator.line;
      ds := allocator.slot;
      slots[dl][ds].read := new_identity(dl, ds);
      slots[dl][ds].span := span_of(allocator.length);
      allocator.phase := LandingWrite;
    end;
  case LandingWrite:
    if !landing_claim then
      dl := allocator.line;
      ds := allocator.slot;
      slots[dl][ds].landing.read   := slots[dl][ds].read;
      slots[dl][ds].landing.length := allocator.length;
      allocator.phase := CountWrite;
    end;
  case CountWrite:
    if !count_claim then
      slots[allocator.line][allocator.slot].count := 0;
      allocator.phase := Handshake;
    end;
  case Handshake:
    -- post_ready is high in this cycle and the slot is live from its edge on
    dl := allocator.line;
    ds := allocator.slot;
    slots[dl][ds].live := true;
    reads[dl][ds].open      := true;
    reads[dl][ds].length    := allocator.length;
    reads[dl][ds].landed    := 0;
    reads[dl][ds].completed := false;
    for q: Packet do
      reads[dl][ds].sent[q] := false;
    end;
    allocator.phase := Idle;
    undefine allocator.line;
    undefine allocator.length;
    undefine allocator.slot;
    undefine allocator.waited;
  else
  end;

  -- header registers
  for k := LAST_STAGE to 2 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  clear_header(1);
  if arrives then
    pipe[1].valid  := true;
    pipe[1].line   := l;
    pipe[1].slot   := s;
    pipe[1].read   := read;
    pipe[1].packet := p;
    pipe[1].bytes  := b;
  end;
end;

-- ------------------------------------------------------------------------------
-- Start
-- ------------------------------------------------------------------------------

startstate
begin
  for l: Line do
    for s: Slot do
      slots[l][s].live := false;
      slots[l][s].hold := 0;
      forget_slot(l, s);
    end;
  end;
  for k: Stage do
    clear_header(k);
  end;
  clear_forward();
  allocator.phase := Idle;
  undefine allocator.line;
  undefine allocator.length;
  undefine allocator.slot;
  undefine allocator.waited;
  extras_left := EXTRAS;
end;

-- ------------------------------------------------------------------------------
-- Send engine and parser
-- ------------------------------------------------------------------------------

function active_reads(): 0..2 * SLOTS;
var active: 0..2 * SLOTS;
begin
  active := 0;
  for l: Line do
    for s: Slot do
      if slots[l][s].live then
        active := active + 1;
      end;
    end;
  end;
  return active;
end;

-- post_valid rises and stays high with the same post until post_ready. The
-- send engine keeps at most ACTIVE reads live.
ruleset l: Line; n: Length do
  rule "post"
    allocator.phase = Idle & active_reads() < ACTIVE
  ==>
  begin
    allocator.phase  := LineRead;
    allocator.line   := l;
    allocator.length := n;
    allocator.waited := false;
  end;
end;

rule "clock, no header"
  true
==>
var l: Line; s: Slot; p: Packet; b: Bytes;
begin
  undefine l;
  undefine s;
  undefine p;
  undefine b;
  clock(false, l, s, false, p, b);
end;

-- a header one cycle behind an accepted header is dropped in R1
rule "clock, header dropped"
  pipe[1].valid
==>
var l: Line; s: Slot; p: Packet; b: Bytes;
begin
  undefine l;
  undefine s;
  undefine p;
  undefine b;
  clock(false, l, s, false, p, b);
end;

-- Each PSN of a read comes once with its proper payload. One extra header
-- with a wrong payload may repeat a PSN, as a malformed packet would.
ruleset l: Line; s: Slot; p: Packet; b: Bytes do
  rule "clock, header"
    !pipe[1].valid & reads[l][s].open & p < span_of(reads[l][s].length)
    & ((!reads[l][s].sent[p] & b = proper_bytes(reads[l][s].length))
       | (b != proper_bytes(reads[l][s].length) & extras_left > 0))
  ==>
  begin
    if b = proper_bytes(reads[l][s].length) then
      reads[l][s].sent[p] := true;
    else
      extras_left := extras_left - 1;
    end;
    clock(true, l, s, slots[l][s].read, p, b);
  end;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "accepted headers are two cycles apart"
  forall k: Stage do
    (k < LAST_STAGE & pipe[k].valid) -> !pipe[k + 1].valid
  end;

invariant "a live slot holds an open read with its range, landing entry and count"
  forall l: Line do forall s: Slot do
    slots[l][s].live ->
      (reads[l][s].open & !reads[l][s].completed
       & slots[l][s].landing.read = slots[l][s].read
       & slots[l][s].count = reads[l][s].landed)
  end end;

invariant "a live read has a packet due or a header in flight"
  forall l: Line do forall s: Slot do
    slots[l][s].live ->
      ((exists p: Packet do p < slots[l][s].span & !reads[l][s].sent[p] end)
       | (exists k: Stage do
            pipe[k].valid & (k < 4 | pipe[k].hit)
            & pipe[k].line = l & pipe[k].slot = s & pipe[k].read = slots[l][s].read
          end))
  end end;

invariant "a held slot is not live"
  forall l: Line do forall s: Slot do
    !(slots[l][s].live & slots[l][s].hold > 0)
  end end;

cover "forward taken"
  pipe[5].valid & forward.valid
  & pipe[5].hit & forward.line = pipe[5].line & forward.slot = pipe[5].slot;

cover "forward for another line or slot not taken"
  pipe[5].valid & forward.valid
  & pipe[5].hit & !(forward.line = pipe[5].line & forward.slot = pipe[5].slot);

cover "post waits for a free slot"
  allocator.phase = LineRead & free_slot(allocator.line) = SLOTS;

cover "both slots of a line live"
  exists l: Line do forall s: Slot do slots[l][s].live end end;

cover "duplicate"
  exists k: Stage do pipe[k].valid & k >= 4 & pipe[k].duplicate end;

cover "header of an old read in flight over a reused slot"
  exists k: Stage do
    pipe[k].valid & (k < 4 | pipe[k].hit)
    & !isundefined(slots[pipe[k].line][pipe[k].slot].read)
    & slots[pipe[k].line][pipe[k].slot].read != pipe[k].read
  end;
