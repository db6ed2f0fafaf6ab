const
  ENTRIES: 3;
  DRAIN_THRESHOLD: 3;
  INFLIGHT: 3;
  WINDOW: 3;
  STARVE_LIMIT: 16;

type
  Line: 0..1;
  Half: 0..1;
  Way: scalarset(2);
  ParkSlot: 0..INFLIGHT - 1;
  Kind: enum { Load, Store, StoreOther };
  EntryState: enum { Free, Pending, Drained };
  Holder: enum { None, Shared, Owned };
  InvalidateState: enum { Idle, Lookup, Remove, Writeback };
  Owner: enum { Empty, Replay, Held, Skid, Request, FillWrite, EvictRead,
                InvalidateLookup, InvalidateRemove, ForcedDrain, Reissue };

  -- data is the tracked byte (line 0, half 0, byte 0); StoreOther writes
  -- another byte of that half-line
  Access: record
    kind: Kind;
    line: Line;
    half: Half;
    data: boolean;
    right: boolean;
    delayed: boolean;
    reissue: boolean;
  end;

  Stage: record
    valid: boolean;
    access: Access;
  end;

  -- what the access read from the tag and data macros in s1
  TagStage: record
    valid: boolean;
    access: Access;
    hit: boolean;
    way: Way;
    writable: boolean;
    bit: boolean;
  end;

  MergeStage: record
    valid: boolean;
    expected: boolean;
    matched: boolean;
    bit: boolean;
  end;

  -- a store can only merge, so the buffer holds at most one entry per
  -- half-line and is kept here by half-line; ENTRIES bounds its occupancy
  StoreEntry: record
    state: EntryState;
    way: Way;
    data: boolean;
  end;

  StoreBuffer: array [Line] of array [Half] of StoreEntry;

  Pick: record
    valid: boolean;
    line: Line;
    half: Half;
  end;

var
  tag: array [Way] of record
    valid: boolean;
    line: Line;
    writable: boolean;
  end;
  dirty: array [Way] of boolean;
  data: array [Way] of boolean;

  entry: StoreBuffer;

  fill: record
    busy: boolean;
    line: Line;
    store: boolean;
    victim_chosen: boolean;
    victim: Way;
    victim_done: boolean;
    served: boolean;
    beats: 0..2;
    data: boolean;
  end;

  evict: record
    busy: boolean;
    line: Line;
    data: boolean;
    beat0_sent: boolean;
  end;

  inv: record
    state: InvalidateState;
    line: Line;
    way: Way;
  end;

  s1: Stage;
  held: Stage;
  skid: Stage;
  s2: TagStage;
  s3: MergeStage;

  parked: array [ParkSlot] of record
    access: Access;
    issued: boolean;
  end;
  parked_count: 0..INFLIGHT;

  -- drain choice for an access to either half, made in the cycle before
  pick: array [Half] of Pick;
  force: boolean;

  ready: boolean;
  reissue_room: boolean;
  fill_slot: boolean;
  quiet: boolean;

  memory: boolean;
  directory: array [Line] of Holder;

  performed: boolean;
  starve: 0..STARVE_LIMIT;

-- store buffer

function Tracked(x: Line; h: Half): boolean;
begin
  return x = 0 & h = 0;
end;

function PendingOnWay(w: Way): boolean;
begin
  return exists x: Line do exists h: Half do
    entry[x][h].state = Pending & entry[x][h].way = w
  endexists endexists;
end;

function PendingOnLine(x: Line): boolean;
begin
  return exists h: Half do entry[x][h].state = Pending endexists;
end;

function Count(s: EntryState): 0..4;
var n: 0..4;
begin
  n := 0;
  for x: Line do
    for h: Half do
      if entry[x][h].state = s then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function Quiescent(): boolean;
begin
  return !s1.valid & !held.valid & !skid.valid & !s2.valid & !s3.valid & parked_count = 0
    & !fill.busy & !evict.busy & inv.state = Idle & Count(Free) = 4;
end;

function IsStore(valid: boolean; a: Access): boolean;
begin
  return valid & a.kind != Load;
end;

-- accesses that are accepted and have not yet passed s2
function WindowCount(): 0..4;
var n: 0..4;
begin
  n := 0;
  if s1.valid then n := n + 1; endif;
  if held.valid then n := n + 1; endif;
  if skid.valid then n := n + 1; endif;
  if s2.valid & !s2.access.reissue then n := n + 1; endif;
  return n;
end;

function StoresAhead(): 0..4;
var n: 0..4;
begin
  n := 0;
  if IsStore(s1.valid, s1.access) then n := n + 1; endif;
  if IsStore(held.valid, held.access) then n := n + 1; endif;
  if IsStore(skid.valid, skid.access) then n := n + 1; endif;
  if IsStore(s2.valid, s2.access) then n := n + 1; endif;
  return n;
end;

-- tags and buffers

function Present(x: Line): boolean;
begin
  return exists w: Way do tag[w].valid & tag[w].line = x endexists;
end;

function Filling(x: Line): boolean;
begin
  return fill.busy & fill.line = x;
end;

function Invalidating(x: Line): boolean;
begin
  return inv.state != Idle & inv.line = x;
end;

function Evicting(x: Line): boolean;
begin
  return fill.busy & fill.victim_chosen & !fill.victim_done
    & tag[fill.victim].valid & tag[fill.victim].line = x;
end;

function WritebackPending(x: Line): boolean;
begin
  return evict.busy & evict.line = x;
end;

-- an invalidate waits while a fill of its line holds received beats
function InvalidateBlocked(x: Line): boolean;
begin
  return Filling(x) & fill.beats > 0;
end;

-- victim choice skips a way with pending entries
function VictimFree(w: Way): boolean;
begin
  return !PendingOnWay(w);
end;

function VictimWaiting(): boolean;
begin
  return fill.busy & !fill.victim_chosen & !exists w: Way do VictimFree(w) endexists;
end;

function Needed(x: Line; h: Half): boolean;
begin
  return entry[x][h].state = Pending
    & ((inv.state = Lookup | inv.state = Remove) & inv.line = x
       | fill.busy & fill.victim_chosen & !fill.victim_done & fill.victim = entry[x][h].way
       | VictimWaiting());
end;

function AnyNeeded(): boolean;
begin
  return exists x: Line do exists h: Half do Needed(x, h) endexists endexists;
end;

-- parked accesses

function Eligible(i: ParkSlot): boolean;
var x: Line;
begin
  if i >= parked_count then return false; endif;
  x := parked[i].access.line;
  return !parked[i].issued
    & !exists j: ParkSlot do j < i & parked[j].access.line = x endexists
    & !Filling(x)
    & (Present(x) | !fill.busy)
    & (parked[i].access.kind != Load
       -> !Invalidating(x) & !Evicting(x) & reissue_room);
end;

function Issued(): boolean;
begin
  return exists i: ParkSlot do i < parked_count & parked[i].issued endexists;
end;

function FirstEligible(): ParkSlot;
begin
  for i: ParkSlot do
    if Eligible(i) then return i; endif;
  endfor;
  error "no eligible parked access";
end;

-- macro slot owners, in priority order

function FillReady(): boolean;
begin
  return fill.busy & fill.beats = 2 & fill.victim_done;
end;

function EvictReady(): boolean;
begin
  return fill.busy & fill.victim_chosen & !fill.victim_done
    & tag[fill.victim].valid & !PendingOnWay(fill.victim)
    & (dirty[fill.victim] -> !evict.busy);
end;

function LookupReady(): boolean;
begin
  return inv.state = Lookup & !InvalidateBlocked(inv.line);
end;

function RemoveReady(): boolean;
begin
  return inv.state = Remove & !PendingOnLine(inv.line)
    & (dirty[inv.way] -> !evict.busy);
end;

function ReissueReady(): boolean;
begin
  return !Issued() & exists i: ParkSlot do Eligible(i) endexists;
end;

-- a ready fill takes only the slot chosen for it in the cycle before, and
-- keeps the lower owners out until then; a forced drain leaves the slot empty
function InternalOwner(): Owner;
begin
  if fill_slot then return FillWrite; endif;
  if FillReady() then return Empty; endif;
  if EvictReady() then return EvictRead; endif;
  if LookupReady() then return InvalidateLookup; endif;
  if RemoveReady() then return InvalidateRemove; endif;
  if force then return ForcedDrain; endif;
  if ReissueReady() then return Reissue; endif;
  return Empty;
end;

function SlotOwner(): Owner;
begin
  if s2.valid & !s2.access.right then return Replay; endif;
  if held.valid then return Held; endif;
  if skid.valid then return Skid; endif;
  if s1.valid then return Request; endif;
  return InternalOwner();
end;

function IsWindow(o: Owner): boolean;
begin
  return o = Held | o = Skid | o = Request;
end;

-- the half that selects a pick is known only for a window access
function PickOpen(): boolean;
begin
  return !IsWindow(SlotOwner()) & pick[0].valid
    & !(pick[0].line = pick[1].line & pick[0].half = pick[1].half);
end;

function IsAccess(o: Owner): boolean;
begin
  return o = Replay | o = Held | o = Skid | o = Request | o = Reissue;
end;

function SlotAccess(o: Owner): Access;
var a: Access;
begin
  switch o
  case Replay: a := s2.access;
  case Held: a := held.access;
  case Skid: a := skid.access;
  case Request: a := s1.access;
  case Reissue:
    a := parked[FirstEligible()].access;
    a.reissue := true;
  else
    error "slot owner is not an access";
  endswitch;
  return a;
end;

-- value that a later reader of the tracked byte would see
function Current(): boolean;
begin
  if entry[0][0].state != Free then return entry[0][0].data; endif;
  for w: Way do
    if tag[w].valid & tag[w].line = 0 then return data[w]; endif;
  endfor;
  if evict.busy & evict.line = 0 & !evict.beat0_sent then return evict.data; endif;
  return memory;
end;

-- a store to the tracked byte writes false after every held copy is
-- inverted, so false is always the value of the latest accepted store
procedure Flip();
begin
  if s1.valid & Tracked(s1.access.line, s1.access.half) & s1.access.kind != StoreOther then
    s1.access.data := !s1.access.data;
  endif;
  if held.valid & Tracked(held.access.line, held.access.half) & held.access.kind != StoreOther then
    held.access.data := !held.access.data;
  endif;
  if skid.valid & Tracked(skid.access.line, skid.access.half) & skid.access.kind != StoreOther then
    skid.access.data := !skid.access.data;
  endif;
  if s2.valid & Tracked(s2.access.line, s2.access.half) then
    if s2.access.kind != StoreOther then s2.access.data := !s2.access.data; endif;
    if s2.hit & s2.access.kind != Store then s2.bit := !s2.bit; endif;
  endif;
  if s3.valid then
    s3.expected := !s3.expected;
    s3.bit := !s3.bit;
  endif;
  for i: ParkSlot do
    if i < parked_count & Tracked(parked[i].access.line, parked[i].access.half)
       & parked[i].access.kind != StoreOther then
      parked[i].access.data := !parked[i].access.data;
    endif;
  endfor;
  if entry[0][0].state != Free then entry[0][0].data := !entry[0][0].data; endif;
  for w: Way do
    if tag[w].valid & tag[w].line = 0 then data[w] := !data[w]; endif;
  endfor;
  if fill.busy & fill.line = 0 & fill.served then fill.data := !fill.data; endif;
  if evict.busy & evict.line = 0 then evict.data := !evict.data; endif;
  memory := !memory;
  performed := !performed;
end;

procedure Park(a: Access);
var found: boolean;
begin
  if a.reissue then
    found := false;
    for i: ParkSlot do
      if i < parked_count & parked[i].issued then
        parked[i].issued := false;
        found := true;
      endif;
    endfor;
    assert found "reissued access lost its parked slot";
  else
    assert parked_count < INFLIGHT "parked list overflow";
    parked[parked_count].access := a;
    parked[parked_count].access.right := true;
    parked[parked_count].access.delayed := false;
    parked[parked_count].issued := false;
    parked_count := parked_count + 1;
  endif;
end;

procedure Unpark();
var k: 0..INFLIGHT;
begin
  k := 0;
  for i: ParkSlot do
    if i < parked_count & !parked[i].issued then
      if k != i then parked[k] := parked[i]; endif;
      k := k + 1;
    endif;
  endfor;
  for i: ParkSlot do
    if i >= k then undefine parked[i]; endif;
  endfor;
  parked_count := k;
end;

procedure StartFill(x: Line; store: boolean);
begin
  fill.busy := true;
  fill.line := x;
  fill.store := store;
  fill.victim_chosen := false;
  undefine fill.victim;
  fill.victim_done := false;
  fill.served := false;
  fill.beats := 0;
  undefine fill.data;
end;

procedure RefillWay(w: Way);
begin
  fill.victim_chosen := true;
  fill.victim := w;
end;

procedure ClearWay(w: Way);
begin
  tag[w].valid := false;
  undefine tag[w].line;
  undefine tag[w].writable;
  undefine data[w];
end;

procedure FinishInvalidate();
var x: Line;
begin
  x := inv.line;
  assert !Present(x) & !PendingOnLine(x) & !InvalidateBlocked(x)
    "invalidate completes while the cache still holds its line";
  directory[x] := None;
  undefine inv;
  inv.state := Idle;
end;

procedure WriteBack(w: Way);
begin
  assert !evict.busy "eviction buffer overrun";
  evict.busy := true;
  evict.line := tag[w].line;
  if tag[w].line = 0 then evict.data := data[w]; endif;
  evict.beat0_sent := false;
end;

-- one clock cycle

ruleset present: boolean; kind: Kind; line: Line; half: Half; right: boolean;
        second: boolean; select: Half do
rule "cycle"
  (present -> ready & (kind = StoreOther -> Tracked(line, half)))
  & (!present -> kind = Load & line = 0 & half = 0 & right)
  & (second -> Count(Pending) > 1)
  & (select = 1 -> PickOpen())
  & (present -> !quiet)
  -- line B only in half 0, and wrong colors only for loads of line A half 0,
  -- to keep the run short
  & (present & line = 1 -> half = 0)
  & (present & !right -> kind = Load & line = 0 & half = 0)
==>
var
  owner: Owner;
  replay: boolean;
  needed: array [Line] of array [Half] of boolean;
  candidate: boolean;
  rank: 0..3;
  best: 0..3;
  chosen: Pick;
  dl: Line;
  dh: Half;
  drain: boolean;
  owners: 0..5;
  next_free: boolean;
  announce: boolean;
  fill_open: boolean;
  used: 0..4;
  stored: boolean;
  window: 0..4;
  parked_before: 0..INFLIGHT;
  assumed: 0..1;
  claim: 0..12;
  ready_next: boolean;
  fill_free: boolean;
  room: boolean;
  park: boolean;
  hit: boolean;
  hit_way: Way;
  result: boolean;
  slot: Access;
  incoming: Access;
  a: Access;
  before: StoreBuffer;
  next_s2: TagStage;
  next_s3: MergeStage;
begin
  owner := SlotOwner();
  replay := owner = Replay;
  if IsAccess(owner) then slot := SlotAccess(owner); endif;

  -- owners still waiting after this slot
  owners := 0;
  fill_open := FillReady() & owner != FillWrite;
  if fill_open then owners := owners + 1; endif;
  if (EvictReady() | RemoveReady()) & owner != EvictRead & owner != InvalidateRemove then
    owners := owners + 1;
  endif;
  if LookupReady() & owner != InvalidateLookup then owners := owners + 1; endif;
  if ReissueReady() & owner != Reissue then owners := owners + 1; endif;

  -- state at the start of the cycle for the registered decisions
  for x: Line do
    for h: Half do
      needed[x][h] := Needed(x, h);
    endfor;
  endfor;
  used := 4 - Count(Free);
  stored := IsStore(s2.valid, s2.access);
  window := WindowCount();
  parked_before := parked_count;

  -- the drain chosen in the cycle before runs beside an access to the other
  -- half or in a slot without an owner; a replay or a chosen fill write cancels it
  if IsWindow(owner) then
    chosen := pick[slot.half];
  else
    chosen := pick[select];
  endif;
  drain := false;
  if chosen.valid & !fill_slot & !replay then
    if IsAccess(owner) then
      drain := chosen.half != slot.half;
    else
      drain := owner = Empty | owner = ForcedDrain;
    endif;
  endif;
  if drain then
    dl := chosen.line;
    dh := chosen.half;
    assert entry[dl][dh].state = Pending "drain of an entry that is not pending";
  endif;
  if force & !drain then owners := owners + 1; endif;
  fill_free := !fill.busy;
  room := used < ENTRIES;
  before := entry;
  undefine next_s2;
  next_s2.valid := false;
  undefine next_s3;
  next_s3.valid := false;

  -- s2 decides from the flops as they were at the start of the cycle
  if s2.valid then
    a := s2.access;
    if a.reissue then
      park := Filling(a.line);
    else
      park := Filling(a.line)
        | exists i: ParkSlot do i < parked_count & parked[i].access.line = a.line endexists;
    endif;
    if a.kind != Load & (Invalidating(a.line) | Evicting(a.line)) then park := true; endif;
  endif;

  -- s3 forwarding
  if s3.valid then
    if s3.matched & entry[0][0].state != Free then
      result := entry[0][0].data;
    else
      result := s3.bit;
    endif;
    assert result = s3.expected "load returns a value other than the latest store";
  endif;

  -- macro slot
  if IsAccess(owner) then
    if owner = Replay then
      assert !slot.delayed "access delayed twice";
      slot.delayed := true;
      slot.right := true;
    endif;
    if owner = Reissue then
      parked[FirstEligible()].issued := true;
    endif;
    hit := false;
    for w: Way do
      if tag[w].valid & tag[w].line = slot.line then
        hit := true;
        hit_way := w;
      endif;
    endfor;
    next_s2.valid := true;
    next_s2.access := slot;
    next_s2.hit := hit;
    if hit then
      next_s2.way := hit_way;
      if slot.kind != Load then next_s2.writable := tag[hit_way].writable; endif;
      if Tracked(slot.line, slot.half) & slot.kind != Store then next_s2.bit := data[hit_way]; endif;
    endif;
  endif;

  switch owner
  case Held:
    assert !s1.valid "held access meets a new request";
    undefine held;
    held.valid := false;
  case Skid:
    assert !s1.valid "skid access meets a new request";
    undefine skid;
    skid.valid := false;
  case Request:
    undefine s1;
    s1.valid := false;
  case Replay:
    if s1.valid then
      assert !held.valid "second held access";
      assert !s1.access.delayed "access delayed twice";
      held := s1;
      held.access.delayed := true;
      held.access.right := true;
      undefine s1;
      s1.valid := false;
    endif;
  case FillWrite:
    assert FillReady() "fill write without a ready fill";
    for w: Way do
      assert !(tag[w].valid & tag[w].line = fill.line) "fill writes a second copy of a line";
    endfor;
    tag[fill.victim].valid := true;
    tag[fill.victim].line := fill.line;
    tag[fill.victim].writable := fill.store;
    dirty[fill.victim] := false;
    if fill.line = 0 then
      data[fill.victim] := fill.data;
    else
      undefine data[fill.victim];
    endif;
    undefine fill;
    fill.busy := false;
  case EvictRead:
    if dirty[fill.victim] then WriteBack(fill.victim); endif;
    dirty[fill.victim] := false;
    ClearWay(fill.victim);
    fill.victim_done := true;

    -- the eviction read also does the removal of an invalidate that matched this way
    if inv.state = Remove & inv.way = fill.victim then
      if WritebackPending(inv.line) then
        inv.state := Writeback;
      else
        FinishInvalidate();
      endif;
    endif;
  case InvalidateLookup:
    hit := false;
    for w: Way do
      if tag[w].valid & tag[w].line = inv.line then
        hit := true;
        hit_way := w;
      endif;
    endfor;
    if hit then
      inv.state := Remove;
      inv.way := hit_way;
    elsif WritebackPending(inv.line) then
      inv.state := Writeback;
    else
      FinishInvalidate();
    endif;
  case InvalidateRemove:
    assert tag[inv.way].valid & tag[inv.way].line = inv.line
      "invalidate removes a way that no longer holds its line";
    if dirty[inv.way] then WriteBack(inv.way); endif;
    dirty[inv.way] := false;
    ClearWay(inv.way);
    if WritebackPending(inv.line) then
      inv.state := Writeback;
    else
      FinishInvalidate();
    endif;
  endswitch;

  -- drained entries stay matchable for one more cycle
  for x: Line do
    for h: Half do
      if before[x][h].state = Drained then
        undefine entry[x][h];
        entry[x][h].state := Free;
      endif;
    endfor;
  endfor;

  -- drain
  if drain then
    alias n: before[dl][dh] do
      assert tag[n.way].valid & tag[n.way].line = dl & tag[n.way].writable
        "drain into a way that does not hold its line writable";
      if Tracked(dl, dh) then data[n.way] := n.data; endif;
    endalias;
    entry[dl][dh].state := Drained;
  endif;

  -- s2
  if s2.valid & !replay then
    if park then
      Park(a);
    elsif s2.hit & a.kind = Load then
      if Tracked(a.line, a.half) then
        next_s3.valid := true;
        next_s3.expected := a.data;
        next_s3.matched := before[0][0].state != Free;
        next_s3.bit := s2.bit;
      endif;
      if a.reissue then Unpark(); endif;
    elsif s2.hit & s2.writable then
      assert tag[s2.way].valid & tag[s2.way].line = a.line & tag[s2.way].writable
        "store hits a way that no longer holds its line writable";
      alias n: entry[a.line][a.half] do
        if before[a.line][a.half].state != Free then
          -- a store that meets a drained entry merges and the entry drains again
          assert before[a.line][a.half].way = s2.way "store merges into an entry of another way";
          n := before[a.line][a.half];
        else
          assert room "store buffer overflow";
          n.way := s2.way;
          if Tracked(a.line, a.half) & a.kind = StoreOther then n.data := s2.bit; endif;
        endif;
        if Tracked(a.line, a.half) & a.kind = Store then n.data := a.data; endif;
        n.state := Pending;
      endalias;
      dirty[s2.way] := true;
      if Tracked(a.line, a.half) & a.kind = Store then performed := a.data; endif;
      if a.reissue then Unpark(); endif;
    elsif s2.hit then
      -- a read for store refills the way that holds the read-only copy
      if fill_free then
        StartFill(a.line, true);
        RefillWay(s2.way);
      endif;
      Park(a);
    else
      if fill_free then StartFill(a.line, a.kind != Load); endif;
      Park(a);
    endif;
  endif;

  if fill.busy & fill.victim_chosen & !fill.victim_done then
    if !tag[fill.victim].valid then fill.victim_done := true; endif;
  endif;

  if inv.state = Writeback & !WritebackPending(inv.line) then
    FinishInvalidate();
  endif;

  s2 := next_s2;
  s3 := next_s3;

  -- drain choice for the next cycle, from the entries at the start of this
  -- one, less the entry draining now and the entry that the s2 store may merge into
  force := false;
  for ah: Half do
    undefine pick[ah];
    pick[ah].valid := false;
    best := 0;
    for x: Line do
      for h: Half do
        candidate := before[x][h].state = Pending;
        if drain then
          if x = dl & h = dh then candidate := false; endif;
        endif;
        if stored then
          if x = a.line & h = a.half then candidate := false; endif;
        endif;
        if candidate then
          if needed[x][h] then
            rank := 3;
            force := true;
          elsif h != ah then
            rank := 2;
          else
            rank := 1;
          endif;
          if used >= DRAIN_THRESHOLD then force := true; endif;
          if rank > best | rank = best & second then
            best := rank;
            pick[ah].valid := true;
            pick[ah].line := x;
            pick[ah].half := h;
          endif;
        endif;
      endfor;
    endfor;
  endfor;

  -- ls_req_ready for the next cycle, from state alone; a request is assumed
  -- in every cycle with ready high and counted as a store, and the request
  -- of this cycle is not yet in s1
  assumed := 0;
  if ready then assumed := 1; endif;
  claim := used + StoresAhead() + assumed;
  if stored then claim := claim + 1; endif;
  next_free := !ready & !s1.valid & !held.valid & !skid.valid;
  announce := owners > 0 & !(next_free & owners = 1);
  ready_next := WindowCount() + assumed < WINDOW
    & parked_before + window + assumed < INFLIGHT
    & claim < ENTRIES
    & !announce;
  reissue_room := claim + 1 < ENTRIES;
  fill_slot := fill_open & next_free;

  -- s0
  if present then
    incoming.kind := kind;
    incoming.line := line;
    incoming.half := half;
    incoming.right := right;
    incoming.delayed := false;
    incoming.reissue := false;
    if Tracked(line, half) & kind = Load then
      incoming.data := false;
    elsif Tracked(line, half) & kind = Store then
      Flip();
      incoming.data := false;
    else
      undefine incoming.data;
    endif;
    if replay then
      assert !skid.valid "second skid access";
      skid.valid := true;
      skid.access := incoming;
      skid.access.delayed := true;
      skid.access.right := true;
    else
      s1.valid := true;
      s1.access := incoming;
    endif;
  endif;


  ready := ready_next;

  if AnyNeeded() then
    assert starve < STARVE_LIMIT "needed store-buffer entry never drains";
    starve := starve + 1;
  else
    starve := 0;
  endif;
end;
endruleset;

-- l2 side

-- the l2 holds a read to a line that it is invalidating
rule "send request"
  fill.busy & !fill.served & !Invalidating(fill.line)
  & !WritebackPending(fill.line)
==>
begin
  assert !WritebackPending(fill.line) "read overtakes the writeback of its line";
  fill.served := true;
  if fill.line = 0 then fill.data := memory; endif;
  if fill.store then
    directory[fill.line] := Owned;
  else
    directory[fill.line] := Shared;
  endif;
end;

rule "l2 sends fill beat"
  fill.busy & fill.served & fill.beats < 2
==>
begin
  fill.beats := fill.beats + 1;
end;

rule "l2 takes writeback beat"
  evict.busy
==>
begin
  if !evict.beat0_sent then
    assert directory[evict.line] = Owned "writeback of a line the cache was not given writable";
    if evict.line = 0 then memory := evict.data; endif;
    evict.beat0_sent := true;
  else
    directory[evict.line] := None;
    undefine evict;
    evict.busy := false;
  endif;
end;

-- the core may go quiet at any time, and the L2 then sends no more
-- invalidates; a state that cannot move on from there is a deadlock
rule "core goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "core resumes"
  quiet & Quiescent()
==>
begin
  quiet := false;
end;

-- the victim can be chosen in any cycle once a way is free of pending entries
ruleset w: Way do
  rule "choose victim"
    fill.busy & !fill.victim_chosen & VictimFree(w)
  ==>
  begin
    fill.victim_chosen := true;
    fill.victim := w;
    if !tag[w].valid then fill.victim_done := true; endif;
  end;
endruleset;

-- sent only after the last beat of any earlier fill of the line; only line A
-- is invalidated, to keep the run short
rule "l2 sends invalidate"
  !quiet & inv.state = Idle & directory[0] != None
  & !(Filling(0) & fill.served & fill.beats < 2)
==>
begin
  inv.state := Lookup;
  inv.line := 0;
  undefine inv.way;
end;

startstate
begin
  for w: Way do
    tag[w].valid := false;
    undefine tag[w].line;
    undefine tag[w].writable;
    dirty[w] := false;
    undefine data[w];
  endfor;
  for x: Line do
    for h: Half do
      undefine entry[x][h];
      entry[x][h].state := Free;
    endfor;
    directory[x] := None;
  endfor;
  undefine fill;
  fill.busy := false;
  undefine evict;
  evict.busy := false;
  undefine inv;
  inv.state := Idle;
  undefine s1;
  s1.valid := false;
  undefine held;
  held.valid := false;
  undefine skid;
  skid.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine parked;
  parked_count := 0;
  for h: Half do
    undefine pick[h];
    pick[h].valid := false;
  endfor;
  force := false;
  ready := true;
  reissue_room := false;
  fill_slot := false;
  quiet := false;
  memory := false;
  performed := false;
  starve := 0;
end;

invariant "one copy of a line"
  forall w: Way do forall u: Way do
    w != u & tag[w].valid & tag[u].valid -> tag[w].line != tag[u].line
  endforall endforall;

invariant "writable lines are owned"
  forall w: Way do
    tag[w].valid & tag[w].writable -> directory[tag[w].line] = Owned
  endforall;

invariant "pending entries sit in writable lines"
  forall x: Line do forall h: Half do
    entry[x][h].state = Pending
    -> tag[entry[x][h].way].valid & tag[entry[x][h].way].line = x
       & tag[entry[x][h].way].writable
  endforall endforall;

invariant "store buffer within its depth"
  Count(Free) >= 4 - ENTRIES;

invariant "no lost store"
  Current() = performed;

-- races that the run must reach

cover "replay with a held and a skid access"
  held.valid & skid.valid;

cover "needed entry below the drain threshold"
  AnyNeeded() & Count(Free) > 4 - DRAIN_THRESHOLD;

cover "store buffer full"
  Count(Free) = 4 - ENTRIES;

cover "load forwards from a drained entry"
  s3.valid & s3.matched & entry[0][0].state = Drained;

cover "invalidate waits for a received fill"
  inv.state = Lookup & InvalidateBlocked(inv.line);

cover "miss waits for the writeback of its line"
  fill.busy & !fill.served & WritebackPending(fill.line);

cover "read for store refills the way of its read-only copy"
  fill.busy & fill.store & fill.victim_chosen & tag[fill.victim].valid
  & tag[fill.victim].line = fill.line;

cover "store waits for the eviction of its line"
  exists i: ParkSlot do
    i < parked_count & parked[i].access.kind != Load & Evicting(parked[i].access.line)
  endexists;

cover "eviction read takes over the removal of an invalidate"
  inv.state = Remove & fill.busy & fill.victim_chosen & !fill.victim_done
  & fill.victim = inv.way;
