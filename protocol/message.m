-- ============================================================================
-- message.m
-- Gatun-SAR message protocol, one peer pair, two paths
-- ============================================================================

const
  SLOT_COUNT      : 2;
  CONTEXT_COUNT   : 2;
  PATH_COUNT      : 2;
  WINDOW          : 2;
  MASK_BITS       : 1;
  BLOCK_LIMIT     : 1;
  LAST_MAX        : 1;
  MESSAGE_COUNT   : 2;
  NETWORK_DEPTH   : 2;
  CONTROL_DEPTH   : 2;

  -- Rule changes that the counterexamples led to. SLOT_CONTEXT binds
  -- context c to send slot c, GENERATION_RULE adds the slot generation.
  -- Both false gives the rules as first written.
  GENERATIONS     : 4;
  GENERATION_RULE : true;
  SLOT_CONTEXT    : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  slot_t          : 0..SLOT_COUNT-1;
  context_t       : 0..CONTEXT_COUNT-1;
  path_t          : 0..PATH_COUNT-1;
  packet_t        : 0..LAST_MAX;
  base_t          : 0..LAST_MAX+1;
  message_t       : 1..MESSAGE_COUNT;
  message_count_t : 0..MESSAGE_COUNT;
  network_count_t : 0..NETWORK_DEPTH;
  network_index_t : 0..NETWORK_DEPTH-1;
  control_count_t : 0..CONTROL_DEPTH;
  control_index_t : 0..CONTROL_DEPTH-1;
  bit_t           : 0..MASK_BITS-1;
  mark_t          : 0..1;
  generation_t    : 0..GENERATIONS-1;
  mask_t          : array [bit_t] of boolean;

  kind_t          : enum { CUMULATIVE, FINAL, NACK, NACK_LOSSY };
  context_state_t : enum { IDLE, ACTIVE, DONE };

  -- rank orders the packets of one path that are newer than the last
  -- in-order arrival; hole flags a lost sequence number just before it
  packet_record_t : record
    slot       : slot_t;
    generation : generation_t;
    message    : message_t;
    context    : context_t;
    packet     : packet_t;
    last       : packet_t;
    path       : path_t;
    probe      : boolean;
    late       : boolean;
    rank       : network_index_t;
    hole       : boolean;
  end;

  control_record_t : record
    kind       : kind_t;
    slot       : slot_t;
    generation : 0..1;
    offset     : base_t;
    mask       : mask_t;
    path       : path_t;
  end;

  send_record_t : record
    busy       : boolean;
    generation : generation_t;
    message    : message_t;
    context    : context_t;
    last       : packet_t;
    active     : boolean;
    next       : base_t;
    acked_base : base_t;
    retransmit : array [packet_t] of boolean;
  end;

  context_record_t : record
    state      : context_state_t;
    base       : base_t;
    count      : base_t;
    last       : packet_t;
    slot       : slot_t;
    generation : generation_t;
    path       : path_t;
    mark       : mark_t;
    bitmap     : array [packet_t] of boolean;
    message    : message_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  accepted      : message_count_t;
  sends         : array [slot_t] of send_record_t;
  stripped      : array [path_t] of boolean;

  network       : array [network_index_t] of packet_record_t;
  network_count : network_count_t;
  ranked        : array [path_t] of network_count_t;
  tail_hole     : array [path_t] of boolean;

  control       : array [control_index_t] of control_record_t;
  control_count : control_count_t;

  contexts      : array [context_t] of context_record_t;

  delivered     : array [message_t] of boolean;
  prefix        : array [message_t] of base_t;

-- ============================================================================
-- Network bag
-- ============================================================================

function PacketKey(p : packet_record_t) : 0..1000000000;
var key : 0..1000000000;
begin
  key := p.slot;
  key := key * GENERATIONS + p.generation;
  key := key * (MESSAGE_COUNT + 1) + p.message;
  key := key * CONTEXT_COUNT + p.context;
  key := key * (LAST_MAX + 1) + p.packet;
  key := key * (LAST_MAX + 1) + p.last;
  key := key * PATH_COUNT + p.path;
  key := key * 2 + (p.probe ? 1 : 0);
  if p.late then
    key := key * (NETWORK_DEPTH + 1) * 2;
  else
    key := (key * (NETWORK_DEPTH + 1) + p.rank + 1) * 2 + (p.hole ? 1 : 0);
  endif;
  return key;
end;

-- The bag is kept sorted so that equal bags give one state.
procedure SortNetwork();
var held : packet_record_t;
var j : 0..NETWORK_DEPTH;
begin
  for i : 1..NETWORK_DEPTH-1 do
    if i < network_count then
      j := i;
      while j > 0 & PacketKey(network[j-1]) > PacketKey(network[j]) do
        held := network[j-1];
        network[j-1] := network[j];
        network[j] := held;
        j := j - 1;
      endwhile;
    endif;
  endfor;
end;

procedure RemovePacket(index : network_index_t);
begin
  for i : network_index_t do
    if i >= index & i + 1 < network_count then
      network[i] := network[i+1];
    endif;
  endfor;
  network_count := network_count - 1;
  undefine network[network_count];
end;

procedure SendPacket(slot : slot_t; packet : packet_t; path : path_t; probe : boolean);
var p : packet_record_t;
begin
  p.slot       := slot;
  p.generation := sends[slot].generation;
  p.message    := sends[slot].message;
  p.context    := sends[slot].context;
  p.packet     := packet;
  p.last       := sends[slot].last;
  p.path       := path;
  p.probe      := probe;
  p.late       := false;
  p.rank       := ranked[path];
  p.hole       := tail_hole[path];
  ranked[path]    := ranked[path] + 1;
  tail_hole[path] := false;
  network[network_count] := p;
  network_count := network_count + 1;
  SortNetwork();
end;

-- ============================================================================
-- Control channel (lossless, in order)
-- ============================================================================

procedure PushControl(kind : kind_t; slot : slot_t; generation : generation_t;
                      offset : base_t; mask : mask_t; path : path_t);
begin
  assert control_count < CONTROL_DEPTH "control channel overflow";
  control[control_count].kind       := kind;
  control[control_count].slot       := slot;
  control[control_count].generation := generation % 2;
  control[control_count].offset     := offset;
  control[control_count].mask       := mask;
  control[control_count].path       := path;

  -- The sender reads the path of a lossy NACK only.
  if kind != NACK_LOSSY then
    undefine control[control_count].path;
  endif;
  control_count := control_count + 1;
end;

procedure PushEmpty(kind : kind_t; slot : slot_t; generation : generation_t;
                    offset : base_t; path : path_t);
var mask : mask_t;
begin
  for b : bit_t do
    mask[b] := false;
  endfor;
  PushControl(kind, slot, generation, offset, mask, path);
end;

procedure PopControl();
begin
  for i : control_index_t do
    if i + 1 < control_count then
      control[i] := control[i+1];
    endif;
  endfor;
  control_count := control_count - 1;
  undefine control[control_count];
end;

-- ============================================================================
-- Receiver
-- ============================================================================

-- NACK entries for the holes in [first, limit), one per block of MASK_BITS
-- from first, only blocks with holes, nearest first.
procedure PushHoles(c : context_t; kind : kind_t; first : base_t; limit : base_t;
                    path : path_t; var sent : 0..BLOCK_LIMIT);
var mask  : mask_t;
var any   : boolean;
var index : 0..LAST_MAX+MASK_BITS*BLOCK_LIMIT;
begin
  sent := 0;
  for block : 0..BLOCK_LIMIT-1 do
    any := false;
    for b : bit_t do
      index := first + block * MASK_BITS + b;
      mask[b] := index < limit & !contexts[c].bitmap[index];
      any := any | mask[b];
    endfor;
    if any then
      PushControl(kind, contexts[c].slot, contexts[c].generation,
                  first + block * MASK_BITS, mask, path);
      sent := sent + 1;
    endif;
  endfor;
end;

procedure OpenContext(c : context_t; p : packet_record_t);
begin
  undefine contexts[c];
  contexts[c].state      := ACTIVE;
  contexts[c].base       := 0;
  contexts[c].count      := 0;
  contexts[c].last       := p.last;
  contexts[c].slot       := p.slot;
  contexts[c].generation := p.generation;
  contexts[c].path       := p.path;
  contexts[c].mark       := 0;
  contexts[c].message    := p.message;
  for i : packet_t do
    contexts[c].bitmap[i] := false;
  endfor;
end;

procedure BankUpdate(p : packet_record_t; gap : boolean);
var c        : context_t;
var age      : generation_t;
var old_base : base_t;
var limit    : base_t;
var sent     : 0..BLOCK_LIMIT;
begin
  c := p.context;
  if contexts[c].state != IDLE then
    age := (p.generation + GENERATIONS - contexts[c].generation) % GENERATIONS;
  endif;

  -- open
  if contexts[c].state = IDLE
   | (contexts[c].state = DONE & (contexts[c].slot != p.slot | age = 1)) then
    OpenContext(c, p);
    age := 0;
  endif;

  -- With one context per slot, generations reach it in order.
  if SLOT_CONTEXT & age = 2 then
    error "packet two generations ahead of its context";
  endif;
  if SLOT_CONTEXT & contexts[c].state = ACTIVE & age = 1 then
    error "packet of a newer message while its context is open";
  endif;

  -- completed message: duplicate, final ACK again
  if contexts[c].state = DONE & contexts[c].slot = p.slot & age = 0 then
    contexts[c].path := p.path;
    if gap then
      PushEmpty(NACK_LOSSY, p.slot, p.generation, 0, p.path);
    endif;
    PushEmpty(FINAL, contexts[c].slot, contexts[c].generation,
              contexts[c].last, contexts[c].path);
    return;
  endif;

  -- held by another message, or stale
  if contexts[c].slot != p.slot | age != 0 then
    if gap then
      PushEmpty(NACK_LOSSY, p.slot, p.generation, 0, p.path);
    endif;
    return;
  endif;

  -- own message
  old_base := contexts[c].base;
  if p.packet < old_base | contexts[c].bitmap[p.packet] then
    contexts[c].path := p.path;
  elsif p.packet >= old_base + WINDOW | p.packet > contexts[c].last then
    -- dropped, context keeps what it had
  else
    assert p.message = contexts[c].message "packet of another message set a context bit";
    contexts[c].bitmap[p.packet] := true;
    contexts[c].count := contexts[c].count + 1;
    contexts[c].mark  := 0;
    contexts[c].path  := p.path;
    while contexts[c].base <= contexts[c].last & contexts[c].bitmap[contexts[c].base] do
      contexts[c].bitmap[contexts[c].base] := false;
      contexts[c].base := contexts[c].base + 1;
    endwhile;
    if contexts[c].base > prefix[p.message] then
      prefix[p.message] := contexts[c].base;
    endif;
  endif;

  -- gap NACKs ahead of the ACK
  if gap then
    limit := p.packet;
    if limit > contexts[c].last + 1 then
      limit := contexts[c].last + 1;
    endif;
    sent := 0;
    if limit > contexts[c].base then
      PushHoles(c, NACK_LOSSY, contexts[c].base, limit, p.path, sent);
    endif;
    if sent = 0 then
      PushEmpty(NACK_LOSSY, contexts[c].slot, contexts[c].generation,
                contexts[c].base, p.path);
    endif;
  endif;

  -- completion or window advance
  if contexts[c].count = contexts[c].last + 1 then
    contexts[c].state := DONE;
    delivered[contexts[c].message] := true;
    undefine contexts[c].base;
    undefine contexts[c].count;
    undefine contexts[c].mark;
    undefine contexts[c].bitmap;
    PushEmpty(FINAL, contexts[c].slot, contexts[c].generation,
              contexts[c].last, contexts[c].path);
  elsif contexts[c].base / MASK_BITS != old_base / MASK_BITS then
    PushEmpty(CUMULATIVE, contexts[c].slot, contexts[c].generation,
              contexts[c].base, contexts[c].path);
  endif;
end;

-- ============================================================================
-- Sender
-- ============================================================================

function LowestFreeSlot() : 0..SLOT_COUNT;
begin
  for s : slot_t do
    if !sends[s].busy then
      return s;
    endif;
  endfor;
  return SLOT_COUNT;
end;

-- Packet lifetime bound: nothing of a slot's generation g is still in flight
-- when generation g+2 of that slot starts.
function SlotQuiet(s : slot_t; generation : generation_t) : boolean;
begin
  for i : network_index_t do
    if i < network_count & network[i].slot = s & network[i].generation = generation then
      return false;
    endif;
  endfor;
  for i : control_index_t do
    if i < control_count & control[i].slot = s & control[i].generation = generation % 2 then
      return false;
    endif;
  endfor;
  return true;
end;

procedure FreeSlot(s : slot_t);
var generation : generation_t;
begin
  generation := sends[s].generation;
  undefine sends[s];
  sends[s].busy       := false;
  sends[s].generation := generation;
end;

procedure Dispatch(entry : control_record_t);
var s : slot_t;
var index : 0..LAST_MAX+MASK_BITS;
begin
  s := entry.slot;
  if !sends[s].busy then
    return;
  endif;
  -- ACK/NACK carries only the low generation bit
  if GENERATION_RULE & entry.generation != sends[s].generation % 2 then
    return;
  endif;

  switch entry.kind
  case CUMULATIVE:
    if entry.offset > sends[s].last then
      error "cumulative ACK past the last packet of the send";
    endif;
    if sends[s].active & entry.offset > sends[s].acked_base then
      sends[s].acked_base := entry.offset;
    endif;

  case FINAL:
    if entry.offset != sends[s].last then
      error "final ACK names another last packet";
    endif;
    assert delivered[sends[s].message] "slot freed while its message is incomplete";
    FreeSlot(s);

  case NACK, NACK_LOSSY:
    if entry.kind = NACK & forall b : bit_t do !entry.mask[b] endforall then
      error "sweep NACK without holes";
    endif;
    for b : bit_t do
      index := entry.offset + b;
      if entry.mask[b] & index <= sends[s].last then
        sends[s].retransmit[index] := true;
      endif;
    endfor;
    if entry.kind = NACK_LOSSY then
      stripped[entry.path] := true;
    endif;
  endswitch;
end;

-- ============================================================================
-- Rules: sender
-- ============================================================================

ruleset last : packet_t; c : context_t do
  rule "accept send"
    accepted < MESSAGE_COUNT
    & (last = 0 | last = LAST_MAX)
    & (!SLOT_CONTEXT | c = LowestFreeSlot())
    & LowestFreeSlot() < SLOT_COUNT
    & (!GENERATION_RULE
       | SlotQuiet(LowestFreeSlot(),
                   (sends[LowestFreeSlot()].generation + GENERATIONS - 1) % GENERATIONS))
  ==>
  var s : slot_t;
  begin
    s := LowestFreeSlot();
    accepted := accepted + 1;
    sends[s].busy       := true;
    if GENERATION_RULE then
      sends[s].generation := (sends[s].generation + 1) % GENERATIONS;
    endif;
    sends[s].message    := accepted;
    sends[s].context    := c;
    sends[s].last       := last;
    sends[s].active     := true;
    sends[s].next       := 0;
    sends[s].acked_base := 0;
    for i : packet_t do
      sends[s].retransmit[i] := false;
    endfor;
  endrule;
endruleset;

ruleset s : slot_t; path : path_t do
  rule "issue packet"
    sends[s].busy & sends[s].active
    & sends[s].next < sends[s].acked_base + WINDOW
    & !stripped[path] & network_count < NETWORK_DEPTH
  ==>
  begin
    SendPacket(s, sends[s].next, path, false);
    if sends[s].next = sends[s].last then
      sends[s].active := false;
      undefine sends[s].next;
      undefine sends[s].acked_base;
    else
      sends[s].next := sends[s].next + 1;
    endif;
  endrule;
endruleset;

ruleset s : slot_t; packet : packet_t; path : path_t do
  rule "issue retransmit"
    sends[s].busy & sends[s].retransmit[packet]
    & !stripped[path] & network_count < NETWORK_DEPTH
  ==>
  begin
    sends[s].retransmit[packet] := false;
    SendPacket(s, packet, path, false);
  endrule;
endruleset;

-- Slot ages are not counted, so a probe may leave whenever the send waits
-- on the far end: no new packet allowed, no retransmit owed and no packet
-- of its own in the network.
ruleset s : slot_t; path : path_t do
  rule "issue probe"
    sends[s].busy
    & (!sends[s].active | sends[s].next >= sends[s].acked_base + WINDOW)
    & forall i : packet_t do !sends[s].retransmit[i] endforall
    & forall i : network_index_t do i < network_count -> network[i].slot != s endforall
    & !stripped[path] & network_count < NETWORK_DEPTH
  ==>
  begin
    SendPacket(s, sends[s].last, path, true);
  endrule;
endruleset;

rule "dispatch ACK/NACK"
  control_count > 0
==>
var entry : control_record_t;
begin
  entry := control[0];
  PopControl();
  Dispatch(entry);
endrule;

-- Refill is held back until no path is left, which keeps the order of
-- strips and refills out of the search.
ruleset path : path_t do
  rule "refill tokens"
    forall p : path_t do stripped[p] endforall
  ==>
  begin
    stripped[path] := false;
  endrule;
endruleset;

-- ============================================================================
-- Rules: network and receiver
-- ============================================================================

-- Worst case of entries that one arrival writes.
function Entries(p : packet_record_t) : 1..BLOCK_LIMIT+1;
begin
  if !p.late & (p.rank > 0 | p.hole) then
    return BLOCK_LIMIT + 1;
  endif;
  return 1;
end;

ruleset index : network_index_t do
  rule "deliver packet"
    index < network_count & control_count + Entries(network[index]) <= CONTROL_DEPTH
  ==>
  var p   : packet_record_t;
  var gap : boolean;
  begin
    p := network[index];
    RemovePacket(index);

    -- loss inference
    gap := !p.late & (p.rank > 0 | p.hole);
    if !p.late then
      for i : network_index_t do
        if i < network_count & network[i].path = p.path & !network[i].late then
          if network[i].rank < p.rank then
            network[i].late := true;
            undefine network[i].rank;
            undefine network[i].hole;
          else
            network[i].rank := network[i].rank - p.rank - 1;
          endif;
        endif;
      endfor;
      ranked[p.path] := ranked[p.path] - p.rank - 1;
    endif;
    SortNetwork();

    BankUpdate(p, gap);
  endrule;
endruleset;

ruleset index : network_index_t do
  rule "lose packet"
    index < network_count
  ==>
  var p : packet_record_t;
  begin
    p := network[index];
    RemovePacket(index);
    if !p.late then
      if p.rank + 1 = ranked[p.path] then
        tail_hole[p.path] := true;
      endif;
      for i : network_index_t do
        if i < network_count & network[i].path = p.path & !network[i].late
           & network[i].rank > p.rank then
          if network[i].rank = p.rank + 1 then
            network[i].hole := true;
          endif;
          network[i].rank := network[i].rank - 1;
        endif;
      endfor;
      ranked[p.path] := ranked[p.path] - 1;
    endif;
    SortNetwork();
  endrule;
endruleset;

-- Rows are visited in any order and at any time.
ruleset c : context_t do
  rule "sweep context"
    contexts[c].state = ACTIVE & control_count + BLOCK_LIMIT <= CONTROL_DEPTH
  ==>
  var limit : base_t;
  var sent  : 0..BLOCK_LIMIT;
  begin
    sent := 0;
    if contexts[c].mark = 0 then
      contexts[c].mark := 1;
    else
      limit := contexts[c].last + 1;
      if limit > contexts[c].base + WINDOW then
        limit := contexts[c].base + WINDOW;
      endif;
      PushHoles(c, NACK, contexts[c].base, limit, contexts[c].path, sent);
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  accepted := 0;
  for s : slot_t do
    undefine sends[s];
    sends[s].busy       := false;
    sends[s].generation := 0;
  endfor;
  for path : path_t do
    stripped[path]  := false;
    ranked[path]    := 0;
    tail_hole[path] := false;
  endfor;
  undefine network;
  network_count := 0;
  undefine control;
  control_count := 0;
  for c : context_t do
    undefine contexts[c];
    contexts[c].state := IDLE;
  endfor;
  for m : message_t do
    delivered[m] := false;
    prefix[m]    := 0;
  endfor;
endstartstate;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a message owns at most one slot"
  forall a : slot_t do forall b : slot_t do
    (a != b & sends[a].busy & sends[b].busy) -> sends[a].message != sends[b].message
  endforall endforall;

invariant "a context holds at most one open message"
  forall a : context_t do forall b : context_t do
    (a != b & contexts[a].state = ACTIVE & contexts[b].state = ACTIVE)
    -> contexts[a].message != contexts[b].message
  endforall endforall;

invariant "send window stays behind the received prefix"
  forall s : slot_t do
    (sends[s].busy & sends[s].active) -> sends[s].acked_base <= prefix[sends[s].message]
  endforall;

liveness "every message completes"
  accepted = MESSAGE_COUNT & forall s : slot_t do !sends[s].busy endforall;
