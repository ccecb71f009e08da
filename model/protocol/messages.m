-- SIZES

const
  WALKER_COUNT: 2;
  SLOT_COUNT: 2;
  BANK_COUNT: 2;
  TAG_COUNT: 2;          -- two lines share each bank's one index
  FILL_ERRORS: 1;        -- failed beats in one run
  CORE_RESETS: 1;        -- core resets alone in one run

type
  Walker: scalarset(WALKER_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Bank: scalarset(BANK_COUNT);
  Tag: scalarset(TAG_COUNT);
  Version: 0..1;
  Beat: 0..1;
  Depth: 0..1;

  Line: record
    bank: Bank;
    tag: Tag;
  end;

  Data: record
    line: Line;
    version: Version;
  end;

  SlotState: enum { IDLE, WAITING, HALF };

  WalkerSlot: record
    state: SlotState;
    line: Line;
  end;

  Request: record
    valid: boolean;
    line: Line;
  end;

  Entry: record
    valid: boolean;
    line: Line;
    replay: boolean;
    err: boolean;
  end;

  MissState: enum { FREE, BUSY };

  Response: record
    valid: boolean;
    walker: Walker;
    slot: Slot;
    beat: Beat;          -- next beat to send
    err: boolean;
  end;

  BankState: record
    valid: boolean;
    tag: Tag;
    data: array [Beat] of Data;
    miss: MissState;
    missLine: Line;
    table: array [Walker] of array [Slot] of Entry;
    beat0: record
      valid: boolean;
      err: boolean;
      data: Data;
    end;
    out: Response;
    outData: array [Beat] of Data;
  end;

  Burst: record
    valid: boolean;
    data: Data;
    beat: Beat;
  end;

var
  -- WALKERS AND CROSSBAR
  slot: array [Walker] of array [Slot] of WalkerSlot;
  nextBeat1: array [Walker] of Slot;          -- the line whose beat 1 must come next
  holder: array [Walker] of Bank;             -- response arbiter holding for beat 1

  -- BANKS
  bank: array [Bank] of BankState;
  missRequest: array [Bank] of Request;

  -- FILL PORT SLICE
  ar: record
    valid: boolean;
    bank: Bank;
    line: Line;
  end;
  outstanding: array [Bank] of boolean;
  old: array [Bank] of boolean;

  -- MEMORY AND AXI SLAVE
  memory: array [Bank] of array [Tag] of Version;
  burst: array [Bank] of array [Depth] of Burst;

  -- RESETS AND BUDGETS
  coreReset: boolean;
  resetsLeft: 0..CORE_RESETS;
  reloaded: boolean;
  errorsLeft: 0..FILL_ERRORS;

-- CLEARS

procedure ClearEntry(var e: Entry);
begin
  e.valid := false;
  undefine e.line;
  e.replay := false;
  e.err := false;
end;

procedure ClearBank(var k: BankState);
begin
  k.valid := false;
  undefine k.tag;
  undefine k.data;
  k.miss := FREE;
  undefine k.missLine;
  for w: Walker do
    for s: Slot do
      ClearEntry(k.table[w][s]);
    end;
  end;
  k.beat0.valid := false;
  k.beat0.err := false;
  undefine k.beat0.data;
  k.out.valid := false;
  undefine k.out.walker;
  undefine k.out.slot;
  k.out.beat := 0;
  k.out.err := false;
  undefine k.outData;
end;

-- The tag macro keeps its contents through a core reset. The bank must write every index
-- invalid, with breq_ready low, before its first lookup; the model takes the result.
procedure ClearCore();
begin
  for w: Walker do
    for s: Slot do
      slot[w][s].state := IDLE;
      undefine slot[w][s].line;
    end;
    undefine nextBeat1[w];
    undefine holder[w];
  end;
  for b: Bank do
    ClearBank(bank[b]);
    missRequest[b].valid := false;
    undefine missRequest[b].line;
  end;
end;

-- BANK

procedure Respond(b: Bank; w: Walker; s: Slot; err: boolean);
begin
  bank[b].out.valid := true;
  bank[b].out.walker := w;
  bank[b].out.slot := s;
  bank[b].out.beat := 0;
  bank[b].out.err := err;
  if err then
    undefine bank[b].outData;
  else
    bank[b].outData := bank[b].data;
  end;
  ClearEntry(bank[b].table[w][s]);
end;

procedure Park(b: Bank; w: Walker; s: Slot; line: Line; replay: boolean);
begin
  bank[b].table[w][s].valid := true;
  bank[b].table[w][s].line := line;
  bank[b].table[w][s].replay := replay;
end;

function ReplayWaits(b: Bank): boolean;
begin
  return exists w: Walker do exists s: Slot do bank[b].table[w][s].replay end end;
end;

-- A new request or a replay passes the lookup. A hit always answers, because the lookup
-- waits until the response register is free.
procedure Lookup(b: Bank; w: Walker; s: Slot; line: Line);
begin
  if bank[b].table[w][s].err then
    Respond(b, w, s, true);
  elsif bank[b].valid & bank[b].tag = line.tag then
    Respond(b, w, s, false);
  else
    Park(b, w, s, line, false);
    if bank[b].miss = FREE then
      bank[b].miss := BUSY;
      bank[b].missLine := line;
      missRequest[b].valid := true;
      missRequest[b].line := line;
    end;
  end;
end;

procedure Fill(b: Bank; beat: Beat; err: boolean; data: Data);
var failed: boolean;
begin
  if bank[b].miss != BUSY | missRequest[b].valid then
    error "fill beat while the bank has no read outstanding";
  end;

  if beat = 0 then
    if bank[b].beat0.valid then
      error "second beat 0 of a fill";
    end;
    bank[b].beat0.valid := true;
    bank[b].beat0.err := err;
    bank[b].beat0.data := data;
  else
    if !bank[b].beat0.valid then
      error "fill beat 1 without beat 0";
    end;
    failed := bank[b].beat0.err | err;

    -- write tag and both halves at once
    if failed then
      bank[b].valid := false;
      undefine bank[b].tag;
      undefine bank[b].data;
    else
      bank[b].valid := true;
      bank[b].tag := bank[b].missLine.tag;
      bank[b].data[0] := bank[b].beat0.data;
      bank[b].data[1] := data;
    end;

    -- replay the whole table
    for w: Walker do
      for s: Slot do
        if bank[b].table[w][s].valid then
          bank[b].table[w][s].replay := true;
          if failed & bank[b].table[w][s].line = bank[b].missLine then
            bank[b].table[w][s].err := true;
          end;
        end;
      end;
    end;

    bank[b].miss := FREE;
    undefine bank[b].missLine;
    bank[b].beat0.valid := false;
    bank[b].beat0.err := false;
    undefine bank[b].beat0.data;
  end;
end;

-- WALKER

procedure Receive(b: Bank; w: Walker; s: Slot; beat: Beat; err: boolean);
var data: Data;
begin
  if beat = 0 then
    if slot[w][s].state != WAITING then
      error "beat 0 for a slot that is not waiting";
    end;
    if !isundefined(nextBeat1[w]) then
      error "beat 0 between the beats of another line";
    end;
    slot[w][s].state := HALF;
    nextBeat1[w] := s;
  else
    if slot[w][s].state != HALF | isundefined(nextBeat1[w]) then
      error "beat 1 without beat 0";
    end;
    if nextBeat1[w] != s then
      error "beat 1 of another slot";
    end;
    slot[w][s].state := IDLE;
    undefine nextBeat1[w];
  end;

  if !err then
    data := bank[b].outData[beat];
    if data.line != slot[w][s].line then
      error "response carries another line";
    end;
    if data.version != memory[data.line.bank][data.line.tag] then
      error "response carries stale data";
    end;
  end;

  if beat = 1 then
    undefine slot[w][s].line;
  end;
end;

startstate "both resets"
begin
  ClearCore();
  ar.valid := false;
  undefine ar.bank;
  undefine ar.line;
  for b: Bank do
    outstanding[b] := false;
    old[b] := false;
    for t: Tag do
      memory[b][t] := 0;
    end;
    for d: Depth do
      burst[b][d].valid := false;
      undefine burst[b][d].data;
      burst[b][d].beat := 0;
    end;
  end;
  coreReset := false;
  resetsLeft := CORE_RESETS;
  reloaded := false;
  errorsLeft := FILL_ERRORS;
end;

-- WALKER REQUESTS

-- The request's trip through the crossbar and the bank's request queue is folded into its
-- lookup, because nothing else sees it on the way and a core reset that clears it is the same
-- as a later request. The bank looks up a new request only while it holds no response and no
-- replay waits.
ruleset w: Walker; s: Slot; b: Bank; t: Tag do
  rule "walker request reaches its bank"
    !coreReset & slot[w][s].state = IDLE & !bank[b].out.valid & !ReplayWaits(b)
  ==>
  begin
    if bank[b].table[w][s].valid then
      error "second request from a waiting slot";
    end;
    slot[w][s].state := WAITING;
    slot[w][s].line.bank := b;
    slot[w][s].line.tag := t;
    Lookup(b, w, s, slot[w][s].line);
  end;
end;

-- BANK LOOKUP AND REPLAY

ruleset b: Bank; w: Walker; s: Slot do
  rule "bank replays a waiting request"
    !coreReset & bank[b].table[w][s].valid & bank[b].table[w][s].replay & !bank[b].out.valid
  ==>
  begin
    bank[b].table[w][s].replay := false;
    Lookup(b, w, s, bank[b].table[w][s].line);
  end;
end;

-- RESPONSE CROSSBAR

ruleset b: Bank do
  rule "response beat reaches the walker"
    !coreReset & bank[b].out.valid
    & (isundefined(holder[bank[b].out.walker]) | holder[bank[b].out.walker] = b)
  ==>
  var w: Walker; beat: Beat;
  begin
    w := bank[b].out.walker;
    beat := bank[b].out.beat;
    Receive(b, w, bank[b].out.slot, beat, bank[b].out.err);
    if beat = 0 then
      holder[w] := b;
      bank[b].out.beat := 1;
    else
      undefine holder[w];
      bank[b].out.valid := false;
      undefine bank[b].out.walker;
      undefine bank[b].out.slot;
      bank[b].out.beat := 0;
      bank[b].out.err := false;
      undefine bank[b].outData;
    end;
  end;
end;

-- FILL ENGINE

-- The bank sends its miss only after every replay of the last fill has passed the lookup.
ruleset b: Bank do
  rule "fill engine issues a read"
    !coreReset & missRequest[b].valid & !ReplayWaits(b) & !ar.valid & !outstanding[b]
  ==>
  begin
    ar.valid := true;
    ar.bank := b;
    ar.line := missRequest[b].line;
    outstanding[b] := true;
    missRequest[b].valid := false;
    undefine missRequest[b].line;
  end;
end;

-- An AR already started completes during a core reset.
rule "slave accepts the read"
  ar.valid
==>
var b: Bank; d: Depth;
begin
  b := ar.bank;
  if burst[b][0].valid then
    if burst[b][1].valid then
      error "slave holds three reads on one ID";
    end;
    d := 1;
  else
    d := 0;
  end;
  burst[b][d].valid := true;
  burst[b][d].data.line := ar.line;
  burst[b][d].data.version := memory[ar.line.bank][ar.line.tag];
  burst[b][d].beat := 0;
  ar.valid := false;
  undefine ar.bank;
  undefine ar.line;
end;

ruleset b: Bank; err: boolean do
  rule "read data beat"
    !coreReset & burst[b][0].valid & (!err | errorsLeft > 0)
  ==>
  var beat: Beat; data: Data;
  begin
    beat := burst[b][0].beat;
    data := burst[b][0].data;
    if err then
      errorsLeft := errorsLeft - 1;
    end;

    -- slave side, beats of one ID in order
    if beat = 0 then
      burst[b][0].beat := 1;
    else
      burst[b][0] := burst[b][1];
      burst[b][1].valid := false;
      undefine burst[b][1].data;
      burst[b][1].beat := 0;
    end;

    -- fill engine side
    if !outstanding[b] then
      error "read data on an ID with no read outstanding";
    end;
    if !old[b] then
      Fill(b, beat, err, data);
    end;
    if beat = 1 then
      outstanding[b] := false;
      old[b] := false;
    end;
  end;
end;

-- CORE RESET ALONE

rule "core reset asserted"
  !coreReset & resetsLeft > 0
==>
begin
  ClearCore();
  for b: Bank do
    old[b] := outstanding[b];
  end;
  coreReset := true;
  resetsLeft := resetsLeft - 1;
end;

-- The host may load a new image while the core is held in reset.
rule "image reloaded"
  coreReset & !reloaded
==>
begin
  for b: Bank do
    for t: Tag do
      memory[b][t] := 1;
    end;
  end;
  reloaded := true;
end;

rule "core reset released"
  coreReset
==>
begin
  coreReset := false;
end;

-- PROPERTIES

-- Every request is held in exactly one place until its last beat.
ruleset w: Walker; s: Slot do
  invariant "request held in exactly one place"
    (exists b: Bank do bank[b].table[w][s].valid end ? 1 : 0)
    + (exists b: Bank do
         bank[b].out.valid & bank[b].out.walker = w & bank[b].out.slot = s
       end ? 1 : 0)
    = (slot[w][s].state = IDLE ? 0 : 1);
end;

ruleset b: Bank do
  invariant "a miss taken by the fill engine owns its bank's ID"
    bank[b].miss = BUSY & !missRequest[b].valid -> outstanding[b] & !old[b];
end;

ruleset w: Walker; s: Slot do
  liveness "every request is answered"
    slot[w][s].state = IDLE;
end;
