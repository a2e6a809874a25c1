-- ----------------------------------------------------------------------------
-- rae_pipeline.m
-- Atomic read-modify-write pipeline on one bank
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and design choices
-- ----------------------------------------------------------------------------

const
  ROWS  : 2;
  WORDS : 2;

  -- Each switch below is true in the design. Setting one to false brings
  -- back the behaviour that the matching counterexample in the datasheet
  -- shows.
  FORWARD_WHOLE_LINE  : true;
  FORWARD_FROM_WRITER : true;
  ATOMIC_LOCKS_ROW    : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Row    : 0..ROWS-1;
  Word   : 0..WORDS-1;
  Value  : 0..3;
  Line   : array [Word] of Value;
  Opcode : enum { FAA, SWAP, CAS, PARTIAL };

  -- one read-modify-write in the pipeline
  Stage : record
    valid    : boolean;
    op       : Opcode;
    row      : Row;
    word     : Word;
    operand  : Value;
    compare  : Value;
    expected : Value;
  end;

  Result : record
    valid : boolean;
    row   : Row;
    line  : Line;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  bank      : array [Row] of Line;
  readData  : Line;
  compute   : Stage;
  writeBack : Stage;
  result    : Result;
  reference : array [Row] of Line;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function modify(op: Opcode; old: Value; operand: Value; compare: Value): Value;
begin
  switch op
  case FAA: return (old + operand) % 4;
  case SWAP, PARTIAL: return operand;
  case CAS:
    if old = compare then
      return operand;
    else
      return old;
    endif;
  endswitch;
end;

function operandAllowed(op: Opcode; operand: Value; compare: Value): boolean;
begin
  switch op
  case FAA: return operand >= 1 & operand <= 2 & compare = 0;
  case SWAP, PARTIAL: return compare = 0;
  case CAS: return true;
  endswitch;
end;

-- a plain write must not land between a read-modify-write's read and write
function rowLocked(r: Row): boolean;
begin
  return (compute.valid & compute.row = r & (ATOMIC_LOCKS_ROW | compute.op = PARTIAL)) |
         (writeBack.valid & writeBack.row = r & (ATOMIC_LOCKS_ROW | writeBack.op = PARTIAL));
end;

procedure clearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

-- compute stage: forwarding mux, modify, result register
procedure clockCompute();
  var line: Line;
  var old: Value;
  var forward: boolean;
begin
  if compute.valid then
    line := readData;
    if FORWARD_FROM_WRITER then
      forward := writeBack.valid & result.valid & result.row = compute.row;
    else
      forward := result.valid & result.row = compute.row;
    endif;
    if forward then
      if FORWARD_WHOLE_LINE then
        line := result.line;
      elsif writeBack.word = compute.word then
        line[compute.word] := result.line[compute.word];
      endif;
    endif;

    old := line[compute.word];
    if compute.op != PARTIAL & old != compute.expected then
      error "returned old value differs from sequential execution";
    endif;
    line[compute.word] := modify(compute.op, old, compute.operand, compute.compare);

    result.valid := true;
    result.row := compute.row;
    result.line := line;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "idle bank"
begin
  for r: Row do
    for w: Word do
      bank[r][w] := 0;
      reference[r][w] := 0;
    endfor;
  endfor;
  undefine readData;
  clearStage(compute);
  clearStage(writeBack);
  undefine result;
  result.valid := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle per rule
-- ----------------------------------------------------------------------------

-- the bank writes when the write-back stage is full, else it may take a new request
rule "cycle without a new request"
  true
==>
begin
  if writeBack.valid then
    bank[result.row] := result.line;
  endif;
  clockCompute();
  writeBack := compute;
  clearStage(compute);
  undefine readData;
end;

ruleset op: Opcode; r: Row; w: Word; v: Value; c: Value do
  rule "cycle with a read-modify-write"
    !writeBack.valid & operandAllowed(op, v, c)
  ==>
  var next: Stage;
  begin
    -- reference in acceptance order
    next.valid := true;
    next.op := op;
    next.row := r;
    next.word := w;
    next.operand := v;
    next.compare := c;
    next.expected := reference[r][w];
    reference[r][w] := modify(op, reference[r][w], v, c);

    cover compute.valid & compute.row = r & compute.word != w "back-to-back on the other word";
    cover compute.valid & compute.row = r & compute.word = w "back-to-back on the same word";
    cover compute.valid & compute.row != r "back-to-back on another row";

    clockCompute();
    writeBack := compute;
    compute := next;
    readData := bank[r];
  end;
endruleset;

ruleset r: Row; low: Value; high: Value do
  rule "cycle with a full-line write"
    !writeBack.valid & !rowLocked(r)
  ==>
  begin
    reference[r][0] := low;
    reference[r][1] := high;
    bank[r][0] := low;
    bank[r][1] := high;
    clockCompute();
    writeBack := compute;
    clearStage(compute);
    undefine readData;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "drained bank equals sequential execution"
  compute.valid | writeBack.valid |
  (forall r: Row do forall w: Word do bank[r][w] = reference[r][w] endforall endforall);
