-- ============================================================================
-- pipeline.m
-- Reassembly bank and loss inference, cycle by cycle
-- ============================================================================

const
  ROWS          : 2;
  WINDOW        : 4;
  LAST          : 4;
  PATHS         : 2;
  SEQUENCES     : 4;

  -- true: a read needs a free port on its own edge and no read on the edge
  -- before it. false: any edge without a write-back, as first written.
  PARITY_RULE   : true;

  -- true: loss inference forwards the previous header's expected sequence
  FORWARD_RULE  : true;

  -- The bank and loss inference share no state and are checked one at a
  -- time to keep the product of their states out of the search.
  BANK_PART     : true;
  LOSS_PART     : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  row_t      : 0..ROWS-1;
  packet_t   : 0..LAST;
  base_t     : 0..LAST+1;
  bit_t      : 0..WINDOW-1;
  path_t     : 0..PATHS-1;
  sequence_t : 0..SEQUENCES-1;
  kind_t     : enum { PACKET, SWEEP };

  -- bitmap row and context word of one context
  entry_t : record
    bitmap : array [bit_t] of boolean;
    base   : base_t;
    count  : base_t;
    mark   : boolean;
  end;

  operation_t : record
    valid  : boolean;
    kind   : kind_t;
    row    : row_t;
    packet : packet_t;
    data   : entry_t;
  end;

  result_t : record
    pending : boolean;
    row     : row_t;
    data    : entry_t;
  end;

  header_t : record
    valid    : boolean;
    path     : path_t;
    sequence : sequence_t;
    read     : sequence_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  memory     : array [row_t] of entry_t;
  reference  : array [row_t] of entry_t;
  read_stage : operation_t;
  registered : operation_t;
  result     : result_t;
  has_result : boolean;
  overdue    : boolean;

  loss_table    : array [path_t] of sequence_t;
  loss_expected : array [path_t] of sequence_t;
  loss_r0       : header_t;
  loss_r1       : header_t;

-- ============================================================================
-- Bank update
-- ============================================================================

-- Reference: the rule of the bank applied to one row at a time, in read order.
function Update(entry : entry_t; kind : kind_t; packet : packet_t) : entry_t;
var next : entry_t;
begin
  next := entry;
  if kind = SWEEP then
    if next.count <= LAST then
      next.mark := true;
    endif;
    return next;
  endif;

  if packet < next.base | packet >= next.base + WINDOW then
    return next;
  endif;
  if next.bitmap[packet % WINDOW] then
    return next;
  endif;

  next.bitmap[packet % WINDOW] := true;
  next.count := next.count + 1;
  next.mark := false;
  while next.base <= LAST & next.bitmap[next.base % WINDOW] do
    next.bitmap[next.base % WINDOW] := false;
    next.base := next.base + 1;
  endwhile;
  return next;
end;

function Ones(entry : entry_t) : 0..WINDOW;
var ones : 0..WINDOW;
begin
  ones := 0;
  for b : bit_t do
    if entry.bitmap[b] then
      ones := ones + 1;
    endif;
  endfor;
  return ones;
end;

-- ============================================================================
-- Bank cycle
-- ============================================================================

procedure BankEdge(read : boolean; kind : kind_t; row : row_t; packet : packet_t);
var next_read       : operation_t;
var next_registered : operation_t;
var next_result     : result_t;
var source          : entry_t;
begin
  -- R1: port read, data held at the macro output
  undefine next_read;
  next_read.valid := false;
  if read then
    next_read.valid  := true;
    next_read.kind   := kind;
    next_read.row    := row;
    next_read.packet := packet;
    next_read.data   := memory[row];
  endif;

  -- R2: read data registered
  next_registered := read_stage;

  -- R3: update with same-row bypass from the last result
  next_result := result;
  next_result.pending := false;
  if registered.valid then
    source := registered.data;
    if has_result & result.row = registered.row then
      source := result.data;
    endif;
    next_result.pending := true;
    next_result.row     := registered.row;
    next_result.data    := Update(source, registered.kind, registered.packet);

    reference[registered.row] := Update(reference[registered.row], registered.kind,
                                        registered.packet);
    assert next_result.data = reference[registered.row] "bank result differs from the row rule";
  endif;

  -- R4: write-back three edges after the read
  if result.pending then
    memory[result.row] := result.data;
  endif;

  if registered.valid then
    has_result := true;
  endif;
  read_stage := next_read;
  registered := next_registered;
  result := next_result;
end;

function PortFree() : boolean;
begin
  if result.pending then
    return false;
  endif;
  if PARITY_RULE & read_stage.valid then
    return false;
  endif;
  return true;
end;

ruleset row : row_t; packet : packet_t do
  rule "packet read"
    BANK_PART & PortFree() & !overdue
  ==>
  begin
    BankEdge(true, PACKET, row, packet);
  endrule;
endruleset;

ruleset row : row_t do
  rule "sweep read"
    BANK_PART & PortFree()
  ==>
  begin
    BankEdge(true, SWEEP, row, 0);
    overdue := false;
  endrule;
endruleset;

rule "bank idle edge"
  BANK_PART
==>
begin
  BankEdge(false, PACKET, 0, 0);
endrule;

rule "sweep overdue"
  BANK_PART & !overdue
==>
begin
  overdue := true;
endrule;

-- ============================================================================
-- Loss inference
-- ============================================================================

-- The two-port table returns old data when a read meets a write of the
-- same path on one edge, so R1 forwards to the header behind it.
procedure LossEdge(arrive : boolean; path : path_t; sequence : sequence_t);
var expected : sequence_t;
var next_r0  : header_t;
var next_r1  : header_t;
var distance : sequence_t;
begin
  -- R0: input register
  undefine next_r0;
  next_r0.valid := false;
  if arrive then
    next_r0.valid    := true;
    next_r0.path     := path;
    next_r0.sequence := sequence;
  endif;

  -- R0 to R1: table read captured on this edge
  next_r1 := loss_r0;
  if loss_r0.valid then
    next_r1.read := loss_table[loss_r0.path];
  endif;

  -- R1: compare, write sequence + 1 unless late
  if loss_r1.valid then
    expected := loss_r1.read;
    distance := (loss_r1.sequence + SEQUENCES - expected) % SEQUENCES;
    assert expected = loss_expected[loss_r1.path] "loss inference read a stale expected sequence";
    if distance < SEQUENCES / 2 then
      loss_table[loss_r1.path] := (loss_r1.sequence + 1) % SEQUENCES;
      loss_expected[loss_r1.path] := (loss_r1.sequence + 1) % SEQUENCES;
      if FORWARD_RULE & next_r1.valid & next_r1.path = loss_r1.path then
        next_r1.read := (loss_r1.sequence + 1) % SEQUENCES;
      endif;
    endif;
  endif;

  loss_r0 := next_r0;
  loss_r1 := next_r1;
end;

ruleset path : path_t; sequence : sequence_t do
  rule "header arrives"
    LOSS_PART
  ==>
  begin
    LossEdge(true, path, sequence);
  endrule;
endruleset;

rule "loss idle edge"
  LOSS_PART
==>
begin
  LossEdge(false, 0, 0);
endrule;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for r : row_t do
    for b : bit_t do
      memory[r].bitmap[b] := false;
    endfor;
    memory[r].base  := 0;
    memory[r].count := 0;
    memory[r].mark  := false;
    reference[r] := memory[r];
  endfor;
  undefine read_stage;
  read_stage.valid := false;
  undefine registered;
  registered.valid := false;
  undefine result;
  result.pending := false;
  has_result := false;
  overdue := false;

  for path : path_t do
    loss_table[path]    := 0;
    loss_expected[path] := 0;
  endfor;
  undefine loss_r0;
  loss_r0.valid := false;
  undefine loss_r1;
  loss_r1.valid := false;
endstartstate;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "received count equals bits set and packets below the base"
  forall r : row_t do
    memory[r].count = memory[r].base + Ones(memory[r])
  endforall;

invariant "window base is the first missing packet"
  forall r : row_t do
    memory[r].base > LAST | !memory[r].bitmap[memory[r].base % WINDOW]
  endforall;

invariant "memory matches the row rule once the pipeline drains"
  (!read_stage.valid & !registered.valid & !result.pending)
  -> forall r : row_t do memory[r] = reference[r] endforall;
