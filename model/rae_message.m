-- ----------------------------------------------------------------------------
-- rae_message.m
-- Message protocol of two engines, hub and mesh
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and design choices
-- ----------------------------------------------------------------------------

const
  ENGINES       : 2;
  NET           : 2;
  TAGS          : 2;
  ADDRESSES     : 1;
  COMMANDS      : 2;
  ENGINE1_COMMANDS : 1;
  ENGINE_FIFO   : 2;
  HUB_FIFO      : 1;
  NET_FIFO      : 2;
  MESH_SLOTS    : 2;
  RESETS        : 1;
  HOLD_TICKS    : 6;
  AGE_LIMIT     : 3;

  -- Each switch below is true in the design. Setting one to false brings
  -- back the behaviour that the matching counterexample in the datasheet
  -- shows.
  COUNT_AT_ALLOCATE : true;
  QUARANTINE        : true;
  CREDITS_AT_RELOAD : true;

  -- The mesh and remote tiles return every response within AGE_LIMIT timeout
  -- ticks of the request's head leaving its engine. The model stops the tick
  -- while a message of that age is still in flight.
  LATENCY_BOUND     : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Node      : 0..NET;
  Engine    : 0..ENGINES-1;
  Class     : 0..1;
  Tag       : 0..TAGS-1;
  Generation: 0..3;
  Addr      : 0..ADDRESSES-1;
  Value     : 0..3;
  Age       : 0..AGE_LIMIT;
  CommandId : 0..COMMANDS-1;
  Opcode    : enum { OP_PUT, OP_GET, OP_FAA, OP_SWAP, OP_CAS, OP_FENCE, OP_PUT_ACK, OP_GET_DATA, OP_ATOMIC_DATA };

  Flit : record
    class : Class;
    head  : boolean;
    tail  : boolean;
    dst   : Node;
    op    : Opcode;
    src   : Engine;
    tag   : Tag;
    gen   : Generation;
    addr  : Addr;
    data  : Value;
    age   : Age;
    cmd   : CommandId;
  end;

  Fifo : record
    slot  : array [0..NET_FIFO-1] of Flit;
    count : 0..NET_FIFO;
  end;

  Packet : record
    flit   : array [0..2] of Flit;
    length : 0..3;
    sent   : 0..3;
  end;

  Assembly : record
    valid : boolean;
    flit  : array [0..2] of Flit;
    count : 0..3;
  end;

  Receive : record
    active : boolean;
    drop   : boolean;
    tag    : Tag;
    cmd    : CommandId;
    age    : Age;
  end;

  CommandState : enum { IDLE, QUEUED, TRACKED, DONE, LOST };

  Command : record
    state   : CommandState;
    op      : Opcode;
    dest    : Node;
    addr    : Addr;
    operand : Value;
    compare : Value;
    expect  : Value;
    served  : boolean;
  end;

  TagState : enum { FREE, BUSY, QUARANTINED };

  Entry : record
    state  : TagState;
    cmd    : CommandId;
    issued : boolean;
    counted: boolean;
    age    : Age;
    waits  : array [Tag] of boolean;
  end;

  EngineState : record
    queue          : array [0..COMMANDS-1] of CommandId;
    queued         : 0..COMMANDS;
    taken          : 0..COMMANDS;
    entry          : array [Tag] of Entry;
    counter        : 0..COMMANDS;
    request        : Packet;
    requestActive  : boolean;
    response       : Packet;
    responseActive : boolean;
    credit         : array [Class] of 0..HUB_FIFO;
    inbound        : array [Class] of Fifo;
    assembly       : Assembly;
    receive        : Receive;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  engine      : array [Engine] of EngineState;
  command     : array [Engine] of array [CommandId] of Command;

  hubFifo     : array [Node] of array [Class] of Fifo;
  hubLock     : array [Node] of array [Class] of 0..NET+1;
  hubCredit   : array [Engine] of array [Class] of 0..ENGINE_FIFO;

  meshAssembly: Assembly;
  meshQueue   : array [0..MESH_SLOTS-1] of Packet;
  meshCount   : 0..MESH_SLOTS;
  meshCredit  : 0..NET_FIFO;

  memory      : array [Node] of array [Addr] of Value;
  reference   : array [Node] of array [Addr] of Value;
  lastServed  : array [Engine] of array [Node] of 0..COMMANDS;

  resetRun    : boolean;
  generation  : Generation;
  ready       : boolean;
  hold        : 0..HOLD_TICKS;
  resets      : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure push(var q: Fifo; f: Flit; depth: 0..NET_FIFO);
begin
  if q.count >= depth then
    error "flit pushed into a full buffer";
  endif;
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: Fifo);
begin
  for i := 0 to NET_FIFO-1 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i+1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure clearFifo(var q: Fifo);
begin
  undefine q.slot;
  q.count := 0;
end;

function operandFlits(op: Opcode): 0..2;
begin
  switch op
  case OP_PUT, OP_FAA, OP_SWAP, OP_GET_DATA, OP_ATOMIC_DATA: return 1;
  case OP_CAS: return 2;
  else return 0;
  endswitch;
end;

function responseOf(op: Opcode): Opcode;
begin
  switch op
  case OP_PUT: return OP_PUT_ACK;
  case OP_GET: return OP_GET_DATA;
  else return OP_ATOMIC_DATA;
  endswitch;
end;

function newValue(op: Opcode; old: Value; operand: Value; compare: Value): Value;
begin
  switch op
  case OP_PUT, OP_SWAP: return operand;
  case OP_FAA: return (old + operand) % 4;
  case OP_CAS:
    if old = compare then
      return operand;
    else
      return old;
    endif;
  else return old;
  endswitch;
end;

-- request packet from a tracker entry
function requestPacket(e: Engine; t: Tag): Packet;
  var p: Packet;
  var c: Command;
begin
  undefine p;
  c := command[e][engine[e].entry[t].cmd];
  p.length := 1 + operandFlits(c.op);
  p.sent := 0;
  for i := 0 to 2 do
    if i < p.length then
      p.flit[i].class := 0;
      p.flit[i].head := (i = 0);
      p.flit[i].tail := (i = p.length - 1);
      p.flit[i].dst := c.dest;
    endif;
  endfor;
  p.flit[0].op := c.op;
  p.flit[0].src := e;
  p.flit[0].tag := t;
  p.flit[0].gen := generation;
  p.flit[0].addr := c.addr;
  p.flit[0].age := 0;
  p.flit[0].cmd := engine[e].entry[t].cmd;
  if c.op = OP_CAS then
    p.flit[1].data := c.compare;
    p.flit[2].data := c.operand;
  elsif c.op != OP_GET then
    p.flit[1].data := c.operand;
  endif;
  return p;
end;

-- serve an assembled request at its target, in arrival order
function serve(n: Node; a: Assembly): Packet;
  var p: Packet;
  var h: Flit;
  var old: Value;
  var operand: Value;
  var compare: Value;
  var refOld: Value;
begin
  h := a.flit[0];
  alias c: command[h.src][h.cmd] do
    if c.served then
      error "request served twice";
    endif;
    if h.op != c.op | h.addr != c.addr | n != c.dest then
      error "request head does not match its command";
    endif;

    -- order per source and block
    if lastServed[h.src][n] > h.cmd then
      error "requests to one block served out of issue order";
    endif;
    lastServed[h.src][n] := h.cmd + 1;

    -- design path from the flits
    old := memory[n][h.addr];
    undefine operand;
    undefine compare;
    if h.op = OP_CAS then
      compare := a.flit[1].data;
      operand := a.flit[2].data;
    elsif h.op != OP_GET then
      operand := a.flit[1].data;
    endif;
    if h.op != OP_GET then
      if h.op = OP_CAS then
        memory[n][h.addr] := newValue(h.op, old, operand, compare);
      else
        memory[n][h.addr] := newValue(h.op, old, operand, 0);
      endif;
    endif;

    -- reference path from the command
    refOld := reference[n][h.addr];
    if h.op != OP_GET then
      if h.op = OP_CAS then
        reference[n][h.addr] := newValue(h.op, refOld, c.operand, c.compare);
      else
        reference[n][h.addr] := newValue(h.op, refOld, c.operand, 0);
      endif;
    endif;
    if memory[n][h.addr] != reference[n][h.addr] | old != refOld then
      error "target memory differs from the reference";
    endif;
    cover h.op = OP_CAS & old != compare "compare-and-swap fails";
    cover h.src = 1 & n = 1 "engine serves its own request";
    c.served := true;
    if h.op != OP_PUT then
      c.expect := refOld;
    endif;
  endalias;

  -- response
  undefine p;
  p.length := 1 + operandFlits(responseOf(h.op));
  p.sent := 0;
  for i := 0 to 1 do
    if i < p.length then
      p.flit[i].class := 1;
      p.flit[i].head := (i = 0);
      p.flit[i].tail := (i = p.length - 1);
      p.flit[i].dst := h.src;
    endif;
  endfor;
  p.flit[0].op := responseOf(h.op);
  p.flit[0].tag := h.tag;
  p.flit[0].gen := h.gen;
  p.flit[0].age := h.age;
  p.flit[0].cmd := h.cmd;
  if p.length = 2 then
    p.flit[1].data := old;
  endif;
  return p;
end;

function assemblyComplete(a: Assembly): boolean;
begin
  return a.valid & a.count > 0 & a.flit[a.count-1].tail;
end;

procedure addFlit(var a: Assembly; f: Flit);
begin
  if f.head then
    if a.valid then
      error "request head inside a request packet";
    endif;
    undefine a.flit;
    a.valid := true;
    a.count := 0;
  elsif !a.valid then
    error "request data flit without a head";
  endif;
  a.flit[a.count] := f;
  a.count := a.count + 1;
end;

procedure clearAssembly(var a: Assembly);
begin
  a.valid := false;
  undefine a.flit;
  a.count := 0;
end;

procedure clearReceive(var r: Receive);
begin
  r.active := false;
  undefine r.drop;
  undefine r.tag;
  undefine r.cmd;
  undefine r.age;
end;

-- retire a tracker entry: response, error status or timeout
procedure retire(e: Engine; t: Tag; timeout: boolean);
begin
  alias x: engine[e].entry[t] do
    command[e][x.cmd].state := DONE;
    if x.counted then
      engine[e].counter := engine[e].counter - 1;
    endif;
    for u: Tag do
      if u != t & engine[e].entry[u].state = BUSY then
        engine[e].entry[u].waits[t] := false;
      endif;
    endfor;
    undefine x;
    if timeout & QUARANTINE then
      x.state := QUARANTINED;
    else
      x.state := FREE;
    endif;
  endalias;
end;

function held(e: Engine; t: Tag): boolean;
begin
  return exists u: Tag do engine[e].entry[t].waits[u] endexists;
end;

-- ownership: no message of this engine, tag and generation is still in flight
function tagInFlight(e: Engine; t: Tag): boolean;
  var found: boolean;
begin
  found := false;
  for n: Node do
    for c: Class do
      for i := 0 to NET_FIFO-1 do
        if i < hubFifo[n][c].count then
          alias f: hubFifo[n][c].slot[i] do
            if f.head & f.tag = t & f.gen = generation & ((c = 0 & f.src = e) | (c = 1 & f.dst = e)) then
              found := true;
            endif;
          endalias;
        endif;
      endfor;
    endfor;
  endfor;
  for m: Engine do
    for c: Class do
      for i := 0 to NET_FIFO-1 do
        if i < engine[m].inbound[c].count then
          alias f: engine[m].inbound[c].slot[i] do
            if f.head & f.tag = t & f.gen = generation & ((c = 0 & f.src = e) | (c = 1 & f.dst = e)) then
              found := true;
            endif;
          endalias;
        endif;
      endfor;
    endfor;
    if engine[m].responseActive then
      alias f: engine[m].response.flit[0] do
        if f.dst = e & f.tag = t & f.gen = generation then
          found := true;
        endif;
      endalias;
    endif;
    if engine[m].assembly.valid then
      alias f: engine[m].assembly.flit[0] do
        if f.src = e & f.tag = t & f.gen = generation then
          found := true;
        endif;
      endalias;
    endif;
  endfor;
  if engine[e].receive.active & !engine[e].receive.drop & engine[e].receive.tag = t then
    found := true;
  endif;
  if meshAssembly.valid then
    alias f: meshAssembly.flit[0] do
      if f.src = e & f.tag = t & f.gen = generation then
        found := true;
      endif;
    endalias;
  endif;
  for i := 0 to MESH_SLOTS-1 do
    if i < meshCount then
      alias f: meshQueue[i].flit[0] do
        if f.dst = e & f.tag = t & f.gen = generation then
          found := true;
        endif;
      endalias;
    endif;
  endfor;
  return found;
end;

-- time bound: is any message at the age limit
function overdue(): boolean;
  var late: boolean;
begin
  late := false;
  for n: Node do
    for c: Class do
      for i := 0 to NET_FIFO-1 do
        if i < hubFifo[n][c].count then
          if hubFifo[n][c].slot[i].head & hubFifo[n][c].slot[i].age = AGE_LIMIT then
            late := true;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  for m: Engine do
    for c: Class do
      for i := 0 to NET_FIFO-1 do
        if i < engine[m].inbound[c].count then
          if engine[m].inbound[c].slot[i].head & engine[m].inbound[c].slot[i].age = AGE_LIMIT then
            late := true;
          endif;
        endif;
      endfor;
    endfor;
    if engine[m].requestActive then
      if engine[m].request.flit[0].age = AGE_LIMIT then
        late := true;
      endif;
    endif;
    if engine[m].responseActive then
      if engine[m].response.flit[0].age = AGE_LIMIT then
        late := true;
      endif;
    endif;
    if engine[m].assembly.valid then
      if engine[m].assembly.flit[0].age = AGE_LIMIT then
        late := true;
      endif;
    endif;
    if engine[m].receive.active then
      if engine[m].receive.age = AGE_LIMIT then
        late := true;
      endif;
    endif;
  endfor;
  if meshAssembly.valid then
    if meshAssembly.flit[0].age = AGE_LIMIT then
      late := true;
    endif;
  endif;
  for i := 0 to MESH_SLOTS-1 do
    if i < meshCount then
      if meshQueue[i].flit[0].age = AGE_LIMIT then
        late := true;
      endif;
    endif;
  endfor;
  return late;
end;

function older(a: Age): Age;
begin
  if a = AGE_LIMIT then
    return a;
  else
    return a + 1;
  endif;
end;

procedure ageFifo(var q: Fifo);
begin
  for i := 0 to NET_FIFO-1 do
    if i < q.count then
      if q.slot[i].head then
        q.slot[i].age := older(q.slot[i].age);
      endif;
    endif;
  endfor;
end;

-- core operands kept tiny: one value per operation, two compares for OP_CAS
function allowed(op: Opcode; dest: Node; a: Addr; v: Value; w: Value): boolean;
begin
  switch op
  case OP_FENCE: return dest = 1 & a = 0 & v = 0 & w = 0;
  case OP_GET: return v = 0 & w = 0;
  case OP_PUT: return v = 2 & w = 0;
  case OP_FAA: return v = 1 & w = 0;
  case OP_SWAP: return v = 3 & w = 0;
  case OP_CAS: return v = 1 & w <= 1;
  else return false;
  endswitch;
end;

function countedEntries(e: Engine): 0..TAGS;
  var n: 0..TAGS;
begin
  n := 0;
  for t: Tag do
    if engine[e].entry[t].state = BUSY then
      if engine[e].entry[t].counted then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return forall m: Engine do
           engine[m].queued = 0 & !engine[m].requestActive & !engine[m].responseActive &
           !engine[m].assembly.valid & !engine[m].receive.active &
           engine[m].inbound[0].count = 0 & engine[m].inbound[1].count = 0 &
           (forall t: Tag do engine[m].entry[t].state = FREE endforall)
         endforall &
         (forall n: Node do hubFifo[n][0].count = 0 & hubFifo[n][1].count = 0 endforall) &
         !meshAssembly.valid & meshCount = 0 & ready;
end;

procedure clearCluster();
begin
  for m: Engine do
    undefine engine[m].queue;
    engine[m].queued := 0;
    for t: Tag do
      undefine engine[m].entry[t];
      engine[m].entry[t].state := FREE;
    endfor;
    engine[m].counter := 0;
    undefine engine[m].request;
    engine[m].requestActive := false;
    undefine engine[m].response;
    engine[m].responseActive := false;
    for c: Class do
      engine[m].credit[c] := HUB_FIFO;
      clearFifo(engine[m].inbound[c]);
      hubCredit[m][c] := 0;
    endfor;
    clearAssembly(engine[m].assembly);
    clearReceive(engine[m].receive);
  endfor;
  for n: Node do
    for c: Class do
      clearFifo(hubFifo[n][c]);
      hubLock[n][c] := NET + 1;
    endfor;
  endfor;
end;

procedure grantEngineCredits();
begin
  for m: Engine do
    for c: Class do
      hubCredit[m][c] := ENGINE_FIFO;
    endfor;
  endfor;
end;

procedure endHold();
begin
  ready := true;
  if !CREDITS_AT_RELOAD then
    grantEngineCredits();
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- traffic run: both engines issue, no reset and no timeout
-- reset run: engine 0 issues, engine 1 serves, one core reset and timeouts
ruleset withReset: boolean do
startstate "after reload"
begin
  resetRun := withReset;
  undefine engine;
  for m: Engine do
    engine[m].taken := 0;
    for k: CommandId do
      undefine command[m][k];
      command[m][k].state := IDLE;
    endfor;
    for n: Node do
      lastServed[m][n] := 0;
    endfor;
  endfor;
  undefine hubFifo;
  clearCluster();
  grantEngineCredits();
  clearAssembly(meshAssembly);
  undefine meshQueue;
  meshCount := 0;
  meshCredit := NET_FIFO;
  for n: Node do
    for a: Addr do
      memory[n][a] := 0;
      reference[n][a] := 0;
    endfor;
  endfor;
  generation := 0;
  ready := true;
  hold := HOLD_TICKS;
  resets := 0;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Core commands
-- ----------------------------------------------------------------------------

ruleset e: Engine; op: Opcode; dest: 1..NET; a: Addr; v: Value; w: Value do
  rule "core issues a command"
    ready & engine[e].taken < (e = 0 ? COMMANDS : (resetRun ? 0 : ENGINE1_COMMANDS)) &
    allowed(op, dest, a, v, w)
  ==>
  var k: CommandId;
  begin
    k := engine[e].taken;
    alias c: command[e][k] do
      c.state := QUEUED;
      c.op := op;
      if op != OP_FENCE then
        c.dest := dest;
        c.addr := a;
        c.served := false;
        if op != OP_GET then
          c.operand := v;
        endif;
        if op = OP_CAS then
          c.compare := w;
        endif;
      endif;
    endalias;
    engine[e].queue[engine[e].queued] := k;
    engine[e].queued := engine[e].queued + 1;
    engine[e].taken := engine[e].taken + 1;
  end;
endruleset;

procedure popQueue(e: Engine);
begin
  for i := 0 to COMMANDS-1 do
    if i + 1 < engine[e].queued then
      engine[e].queue[i] := engine[e].queue[i+1];
    endif;
  endfor;
  engine[e].queued := engine[e].queued - 1;
  undefine engine[e].queue[engine[e].queued];
end;

ruleset e: Engine do
  rule "fence completes"
    engine[e].queued > 0 & command[e][engine[e].queue[0]].op = OP_FENCE & engine[e].counter = 0
  ==>
  var k: CommandId;
  begin
    k := engine[e].queue[0];
    for j: CommandId do
      if j < k & command[e][j].state != DONE & command[e][j].state != LOST then
        error "fence completed before an older command";
      endif;
    endfor;
    command[e][k].state := DONE;
    popQueue(e);
  end;
endruleset;

-- lowest free tag, the match array sets the waits of an older entry to the same block
ruleset e: Engine; t: Tag do
  rule "tracker allocates an entry"
    engine[e].queued > 0 & command[e][engine[e].queue[0]].op != OP_FENCE &
    engine[e].entry[t].state = FREE &
    (forall u: Tag do u >= t | engine[e].entry[u].state != FREE endforall)
  ==>
  var k: CommandId;
  begin
    k := engine[e].queue[0];
    if tagInFlight(e, t) then
      error "tag allocated while a message of its last request is in flight";
    endif;
    alias x: engine[e].entry[t] do
      x.state := BUSY;
      x.cmd := k;
      x.issued := false;
      x.age := 0;
      for u: Tag do
        x.waits[u] := (u != t & engine[e].entry[u].state = BUSY &
                       command[e][engine[e].entry[u].cmd].dest = command[e][k].dest);
      endfor;
      x.counted := COUNT_AT_ALLOCATE;
      if COUNT_AT_ALLOCATE then
        engine[e].counter := engine[e].counter + 1;
      endif;
    endalias;
    cover held(e, t) "match array holds a request back";
    command[e][k].state := TRACKED;
    popQueue(e);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Outbound link
-- ----------------------------------------------------------------------------

ruleset e: Engine; t: Tag do
  rule "request head leaves"
    !engine[e].requestActive & engine[e].credit[0] > 0 &
    engine[e].entry[t].state = BUSY & !engine[e].entry[t].issued & !held(e, t)
  ==>
  begin
    engine[e].request := requestPacket(e, t);
    engine[e].requestActive := true;
    engine[e].entry[t].issued := true;
    engine[e].entry[t].age := 0;
    if !COUNT_AT_ALLOCATE then
      engine[e].entry[t].counted := true;
      engine[e].counter := engine[e].counter + 1;
    endif;
    push(hubFifo[e][0], engine[e].request.flit[0], HUB_FIFO);
    engine[e].credit[0] := engine[e].credit[0] - 1;
    engine[e].request.sent := 1;
    if engine[e].request.length = 1 then
      engine[e].requestActive := false;
      undefine engine[e].request;
    endif;
  end;
endruleset;

ruleset e: Engine do
  rule "request flit leaves"
    engine[e].requestActive & engine[e].credit[0] > 0
  ==>
  begin
    push(hubFifo[e][0], engine[e].request.flit[engine[e].request.sent], HUB_FIFO);
    engine[e].credit[0] := engine[e].credit[0] - 1;
    engine[e].request.sent := engine[e].request.sent + 1;
    if engine[e].request.sent = engine[e].request.length then
      engine[e].requestActive := false;
      undefine engine[e].request;
    endif;
  end;

  -- a started request keeps the link unless it has no credit
  rule "response flit leaves"
    engine[e].responseActive & engine[e].credit[1] > 0 &
    (!engine[e].requestActive | engine[e].credit[0] = 0)
  ==>
  begin
    cover engine[e].requestActive "response flit passes a stalled request";
    push(hubFifo[e][1], engine[e].response.flit[engine[e].response.sent], HUB_FIFO);
    engine[e].credit[1] := engine[e].credit[1] - 1;
    engine[e].response.sent := engine[e].response.sent + 1;
    if engine[e].response.sent = engine[e].response.length then
      engine[e].responseActive := false;
      undefine engine[e].response;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Hub
-- ----------------------------------------------------------------------------

function meshAccepts(f: Flit): boolean;
begin
  if f.class = 1 then
    return false;
  elsif f.head then
    return !meshAssembly.valid & meshCount < MESH_SLOTS;
  else
    return meshAssembly.valid;
  endif;
end;

ruleset i: Node; c: Class do
  rule "hub forwards a flit"
    hubFifo[i][c].count > 0 &
    (hubLock[hubFifo[i][c].slot[0].dst][c] = i |
     (hubLock[hubFifo[i][c].slot[0].dst][c] = NET + 1 & hubFifo[i][c].slot[0].head)) &
    (hubFifo[i][c].slot[0].dst = NET | hubCredit[hubFifo[i][c].slot[0].dst][c] > 0) &
    (hubFifo[i][c].slot[0].dst != NET | meshAccepts(hubFifo[i][c].slot[0]))
  ==>
  var f: Flit;
  var o: Node;
  begin
    f := hubFifo[i][c].slot[0];
    o := f.dst;
    pop(hubFifo[i][c]);
    if i = NET then
      meshCredit := meshCredit + 1;
    else
      engine[i].credit[c] := engine[i].credit[c] + 1;
    endif;
    if f.tail then
      hubLock[o][c] := NET + 1;
    else
      hubLock[o][c] := i;
    endif;
    if o = NET then
      addFlit(meshAssembly, f);
      if assemblyComplete(meshAssembly) then
        meshQueue[meshCount] := serve(NET, meshAssembly);
        meshCount := meshCount + 1;
        clearAssembly(meshAssembly);
      endif;
    else
      push(engine[o].inbound[c], f, ENGINE_FIFO);
      hubCredit[o][c] := hubCredit[o][c] - 1;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Mesh
-- ----------------------------------------------------------------------------

rule "mesh returns a response flit"
  meshCount > 0 & meshCredit > 0
==>
begin
  alias p: meshQueue[0] do
    push(hubFifo[NET][1], p.flit[p.sent], NET_FIFO);
    meshCredit := meshCredit - 1;
    p.sent := p.sent + 1;
    if p.sent = p.length then
      for i := 0 to MESH_SLOTS-1 do
        if i + 1 < meshCount then
          meshQueue[i] := meshQueue[i+1];
        endif;
      endfor;
      meshCount := meshCount - 1;
      undefine meshQueue[meshCount];
    endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Target side
-- ----------------------------------------------------------------------------

ruleset e: Engine do
  rule "target takes a request flit"
    engine[e].inbound[0].count > 0 & !assemblyComplete(engine[e].assembly)
  ==>
  begin
    if engine[e].inbound[0].slot[0].dst != e then
      error "request flit delivered to the wrong engine";
    endif;
    addFlit(engine[e].assembly, engine[e].inbound[0].slot[0]);
    pop(engine[e].inbound[0]);
    hubCredit[e][0] := hubCredit[e][0] + 1;
  end;

  rule "target serves a request"
    assemblyComplete(engine[e].assembly) & !engine[e].responseActive
  ==>
  begin
    engine[e].response := serve(e, engine[e].assembly);
    engine[e].responseActive := true;
    clearAssembly(engine[e].assembly);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Requester side
-- ----------------------------------------------------------------------------

procedure complete(e: Engine; t: Tag; f: Flit);
begin
  alias x: engine[e].entry[t] do
    if f.cmd != x.cmd then
      error "response retires an entry of another request";
    endif;
    if f.op != responseOf(command[e][x.cmd].op) then
      error "response opcode does not match its request";
    endif;
    if !x.issued then
      error "response for a request that was never issued";
    endif;
  endalias;
end;

ruleset e: Engine do
  rule "requester takes a response flit"
    engine[e].inbound[1].count > 0
  ==>
  var f: Flit;
  var t: Tag;
  begin
    f := engine[e].inbound[1].slot[0];
    pop(engine[e].inbound[1]);
    hubCredit[e][1] := hubCredit[e][1] + 1;
    if f.dst != e then
      error "response delivered to the wrong engine";
    endif;

    if f.head then
      if engine[e].receive.active then
        error "response head inside a response packet";
      endif;
      if f.gen != generation | engine[e].entry[f.tag].state != BUSY then
        cover f.gen != generation "response of another generation dropped";
        cover f.gen = generation "response without an entry dropped";
        if !f.tail then
          engine[e].receive.active := true;
          engine[e].receive.drop := true;
          engine[e].receive.age := f.age;
        endif;
      else
        complete(e, f.tag, f);
        if f.tail then
          retire(e, f.tag, false);
        else
          engine[e].receive.active := true;
          engine[e].receive.drop := false;
          engine[e].receive.tag := f.tag;
          engine[e].receive.cmd := f.cmd;
          engine[e].receive.age := f.age;
        endif;
      endif;
    else
      if !engine[e].receive.active then
        error "response data flit without a head";
      endif;
      if !engine[e].receive.drop then
        t := engine[e].receive.tag;
        -- the entry can time out between the head and the data flit
        cover engine[e].entry[t].state != BUSY "entry times out between response head and data";
        if engine[e].entry[t].state = BUSY then
          if engine[e].entry[t].cmd != engine[e].receive.cmd then
            error "response data retires an entry of another request";
          endif;
          if f.data != command[e][engine[e].entry[t].cmd].expect then
            error "returned value differs from the reference";
          endif;
          retire(e, t, false);
        endif;
      endif;
      if f.tail then
        clearReceive(engine[e].receive);
      endif;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Timeout tick and reset
-- ----------------------------------------------------------------------------

rule "timeout tick"
  resetRun & !(LATENCY_BOUND & overdue())
==>
begin
  for m: Engine do
    for t: Tag do
      if engine[m].entry[t].state = QUARANTINED then
        engine[m].entry[t].state := FREE;
      endif;
    endfor;
    for t: Tag do
      if engine[m].entry[t].state = BUSY then
        if engine[m].entry[t].age = AGE_LIMIT - 1 then
          cover engine[m].entry[t].issued "issued entry times out";
          retire(m, t, true);
        else
          engine[m].entry[t].age := engine[m].entry[t].age + 1;
        endif;
      endif;
    endfor;
    for c: Class do
      ageFifo(engine[m].inbound[c]);
    endfor;
    if engine[m].requestActive then
      engine[m].request.flit[0].age := older(engine[m].request.flit[0].age);
    endif;
    if engine[m].responseActive then
      engine[m].response.flit[0].age := older(engine[m].response.flit[0].age);
    endif;
    if engine[m].assembly.valid then
      engine[m].assembly.flit[0].age := older(engine[m].assembly.flit[0].age);
    endif;
    if engine[m].receive.active then
      engine[m].receive.age := older(engine[m].receive.age);
    endif;
  endfor;
  for n: Node do
    for c: Class do
      ageFifo(hubFifo[n][c]);
    endfor;
  endfor;
  if meshAssembly.valid then
    meshAssembly.flit[0].age := older(meshAssembly.flit[0].age);
  endif;
  for i := 0 to MESH_SLOTS-1 do
    if i < meshCount then
      meshQueue[i].flit[0].age := older(meshQueue[i].flit[0].age);
    endif;
  endfor;

  if !ready then
    hold := hold + 1;
    if hold = HOLD_TICKS then
      endHold();
    endif;
  endif;
end;

-- core reset, alone or together with the APB reset that clears the generation
ruleset withApb: boolean do
  rule "core reset"
    resetRun & resets < RESETS
  ==>
  begin
    resets := resets + 1;
    cover engine[0].entry[0].state = BUSY & engine[0].entry[0].issued "reset with a request outstanding";
    if withApb then
      generation := 0;
    else
      generation := (generation + 1) % 4;
    endif;
    for m: Engine do
      for k: CommandId do
        if command[m][k].state = QUEUED | command[m][k].state = TRACKED then
          command[m][k].state := LOST;
        endif;
      endfor;
    endfor;
    clearCluster();

    -- the link drop cuts the packets crossing the network port
    clearAssembly(meshAssembly);
    if meshCount > 0 then
      if meshQueue[0].sent > 0 then
        for i := 0 to MESH_SLOTS-1 do
          if i + 1 < meshCount then
            meshQueue[i] := meshQueue[i+1];
          endif;
        endfor;
        meshCount := meshCount - 1;
        undefine meshQueue[meshCount];
      endif;
    endif;
    meshCredit := NET_FIFO;

    ready := false;
    hold := 0;
    if CREDITS_AT_RELOAD then
      grantEngineCredits();
    endif;
    if HOLD_TICKS = 0 then
      endHold();
    endif;
  end;
endruleset;

rule "idle"
  quiescent()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "counter matches the counted entries"
  forall m: Engine do
    engine[m].counter = countedEntries(m)
  endforall;

invariant "one entry per command"
  forall m: Engine do
    forall t: Tag do
      forall u: Tag do
        t = u | engine[m].entry[t].state != BUSY | engine[m].entry[u].state != BUSY |
        engine[m].entry[t].cmd != engine[m].entry[u].cmd
      endforall
    endforall
  endforall;
