-- SIZES

const
  ENTRIES: 4;            -- waiting table
  REQUESTS: 5;           -- request tags that the walkers can have at this bank
  READY_ROOM: 4;         -- entries that must be free to raise breq_ready
  FILL_ERRORS: 1;

type
  Entry: scalarset(ENTRIES);
  Id: scalarset(REQUESTS);
  Tag: scalarset(2);     -- the two lines that share the index
  Half: 0..1;
  Room: -2..ENTRIES;

  Request: record
    valid: boolean;
    id: Id;
    line: Tag;
  end;

  Lookup: record
    valid: boolean;
    replay: boolean;     -- from the table, else from the input register
    entry: Entry;
    id: Id;
    line: Tag;
    err: boolean;
  end;

  TableEntry: record
    valid: boolean;
    id: Id;
    line: Tag;
    replay: boolean;
    err: boolean;
    busy: boolean;       -- in the lookup stage
  end;

  OutState: enum { EMPTY, BEAT0, BEAT1 };
  MissState: enum { FREE, BUSY, PASS };
  FillState: enum { NONE, WAIT0, WAIT1 };
  Asked: enum { NOT_ASKED, ASKED, HALF_DONE };

var
  -- CROSSBAR
  xbarReady: boolean;    -- crossbar's register of breq_ready
  xbar: Request;         -- crossbar output register

  -- BANK REGISTERS
  ready: boolean;        -- breq_ready
  input: Request;        -- bank input register
  lookup: Lookup;
  valid: boolean;
  table: array [Entry] of TableEntry;
  miss: MissState;
  missLine: Tag;
  missSent: boolean;
  missReady: boolean;    -- registered miss_ready
  beat0: record
    valid: boolean;
    err: boolean;
    data: Tag;
  end;
  out: record
    state: OutState;
    id: Id;
    err: boolean;
    data: array [Half] of Tag;
  end;
  brspReady: boolean;    -- registered brsp_ready

  -- MACROS
  tag: Tag;
  data: array [Half] of Tag;

  -- FILL ENGINE AND WALKERS
  fill: FillState;
  fillLine: Tag;
  errorsLeft: 0..FILL_ERRORS;
  asked: array [Id] of record
    state: Asked;
    line: Tag;
  end;

-- HELPERS

function Eligible(e: Entry): boolean;
begin
  return table[e].valid & !table[e].busy & (table[e].replay | miss = FREE);
end;

function AnyEligible(): boolean;
begin
  return exists e: Entry do Eligible(e) end;
end;

function WriteCycle(beat: boolean): boolean;
begin
  return beat & fill = WAIT1;
end;

function FreeEntries(): Room;
var n: Room;
begin
  n := 0;
  for e: Entry do
    if !table[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure ClearLookup();
begin
  lookup.valid := false;
  lookup.replay := false;
  undefine lookup.entry;
  undefine lookup.id;
  undefine lookup.line;
  lookup.err := false;
end;

procedure ClearEntry(e: Entry);
begin
  table[e].valid := false;
  undefine table[e].id;
  undefine table[e].line;
  table[e].replay := false;
  table[e].err := false;
  table[e].busy := false;
end;

procedure Park(id: Id; line: Tag; replay: boolean; var free: array [Entry] of boolean);
var done: boolean;
begin
  done := false;
  for e: Entry do
    if !done & free[e] then
      table[e].valid := true;
      table[e].id := id;
      table[e].line := line;
      table[e].replay := replay;
      table[e].err := false;
      table[e].busy := false;
      free[e] := false;
      done := true;
    end;
  end;
  if !done then
    error "waiting table overflow";
  end;
end;

-- Walker side of a response beat.
procedure Receive(id: Id; beat: Half);
begin
  if beat = 0 then
    if asked[id].state != ASKED then
      error "beat 0 for a request not asked";
    end;
    asked[id].state := HALF_DONE;
  else
    if asked[id].state != HALF_DONE then
      error "beat 1 without beat 0";
    end;
  end;

  if !out.err & out.data[beat] != asked[id].line then
    error "response carries another line";
  end;

  if beat = 1 then
    asked[id].state := NOT_ASKED;
    undefine asked[id].line;
  end;
end;

-- ONE CLOCK CYCLE

procedure Cycle(grant: boolean; var grantId: Id; var grantLine: Tag;
                replay: boolean; var pick: Entry;
                brsp: boolean; missAccept: boolean; beat: boolean; beatErr: boolean);
var
  write: boolean;
  failed: boolean;
  outFree: boolean;
  missAtStart: MissState;
  passDone: boolean;
  room: Room;
  free: array [Entry] of boolean;
begin
  -- state at the clock edge
  write := WriteCycle(beat);
  missAtStart := miss;
  passDone := miss = PASS
    & forall e: Entry do !table[e].replay & !table[e].busy end;
  room := FreeEntries()
    - (input.valid ? 1 : 0)
    - (lookup.valid & !lookup.replay ? 1 : 0);
  for e: Entry do
    free[e] := !table[e].valid;
  end;

  -- miss handshake
  if miss = BUSY & !missSent & missReady then
    missSent := true;
    fill := WAIT0;
    fillLine := missLine;
  end;

  -- response port; beat 1 follows beat 0 whatever brsp_ready does
  if out.state = BEAT0 & brspReady then
    Receive(out.id, 0);
    out.state := BEAT1;
  elsif out.state = BEAT1 then
    Receive(out.id, 1);
    out.state := EMPTY;
    undefine out.id;
    out.err := false;
    undefine out.data;
  end;
  outFree := out.state = EMPTY;

  -- lookup stage: tag and data read in the previous cycle
  if lookup.valid then
    if lookup.err then
      if outFree then
        out.state := BEAT0;
        out.id := lookup.id;
        out.err := true;
        ClearEntry(lookup.entry);
      else
        table[lookup.entry].replay := true;
        table[lookup.entry].busy := false;
      end;
    elsif valid & tag = lookup.line then
      if outFree then
        out.state := BEAT0;
        out.id := lookup.id;
        out.err := false;
        out.data := data;
        if lookup.replay then
          ClearEntry(lookup.entry);
        end;
      elsif lookup.replay then
        table[lookup.entry].replay := true;
        table[lookup.entry].busy := false;
      else
        Park(lookup.id, lookup.line, true, free);
      end;
    else
      if missAtStart = FREE then
        miss := BUSY;
        missLine := lookup.line;
        missSent := false;
      end;
      if lookup.replay then
        table[lookup.entry].busy := false;
      else
        Park(lookup.id, lookup.line, false, free);
      end;
    end;
  end;

  -- read port: the fill's write, else a new request, else a replay
  if write then
    ClearLookup();
    if input.valid then
      Park(input.id, input.line, true, free);
    end;
  elsif input.valid then
    lookup.valid := true;
    lookup.replay := false;
    undefine lookup.entry;
    lookup.id := input.id;
    lookup.line := input.line;
    lookup.err := false;
  elsif replay then
    lookup.valid := true;
    lookup.replay := true;
    lookup.entry := pick;
    lookup.id := table[pick].id;
    lookup.line := table[pick].line;
    lookup.err := table[pick].err;
    table[pick].replay := false;
    table[pick].busy := true;
  else
    ClearLookup();
  end;

  -- fill beats; both data macros and the tag are written after beat 1
  if beat then
    if missAtStart != BUSY | !missSent then
      error "fill beat while no miss is outstanding";
    end;
    if fill = WAIT0 then
      if beat0.valid then
        error "second beat 0";
      end;
      beat0.valid := true;
      beat0.err := beatErr;
      beat0.data := fillLine;
      fill := WAIT1;
    else
      if !beat0.valid then
        error "beat 1 without beat 0";
      end;
      failed := beat0.err | beatErr;
      if failed then
        valid := false;
        undefine tag;
        undefine data;
      else
        valid := true;
        tag := missLine;
        data[0] := beat0.data;
        data[1] := fillLine;
      end;
      for e: Entry do
        if table[e].valid then
          table[e].replay := true;
          if failed & table[e].line = missLine then
            table[e].err := true;
          end;
        end;
      end;
      miss := PASS;
      undefine missLine;
      missSent := false;
      beat0.valid := false;
      beat0.err := false;
      undefine beat0.data;
      fill := NONE;
      undefine fillLine;
    end;
    if beatErr then
      errorsLeft := errorsLeft - 1;
    end;
  end;

  if passDone & !write then
    miss := FREE;
  end;

  -- requests on the way in
  input := xbar;
  if grant then
    xbar.valid := true;
    xbar.id := grantId;
    xbar.line := grantLine;
    asked[grantId].state := ASKED;
    asked[grantId].line := grantLine;
  else
    xbar.valid := false;
    undefine xbar.id;
    undefine xbar.line;
  end;

  -- registered handshakes
  xbarReady := ready;
  ready := room >= READY_ROOM;
  brspReady := brsp;
  missReady := missAccept;
end;

startstate "reset"
begin
  xbarReady := false;
  xbar.valid := false;
  undefine xbar.id;
  undefine xbar.line;
  ready := false;
  input := xbar;
  ClearLookup();
  valid := false;
  for e: Entry do
    ClearEntry(e);
  end;
  miss := FREE;
  undefine missLine;
  missSent := false;
  missReady := false;
  beat0.valid := false;
  beat0.err := false;
  undefine beat0.data;
  out.state := EMPTY;
  undefine out.id;
  out.err := false;
  undefine out.data;
  brspReady := false;
  undefine tag;
  undefine data;
  fill := NONE;
  undefine fillLine;
  errorsLeft := FILL_ERRORS;
  for i: Id do
    asked[i].state := NOT_ASKED;
    undefine asked[i].line;
  end;
end;

-- A cycle either replays a table entry, when the read port is free and one is eligible, or
-- not; and the crossbar either grants a new request or not.
ruleset brsp: boolean; missAccept: boolean; beat: boolean; beatErr: boolean do

  rule "cycle"
    (beat | !beatErr) & (!beat | fill != NONE) & (!beatErr | errorsLeft > 0)
    & (input.valid | WriteCycle(beat) | !AnyEligible())
  ==>
  var noId: Id; noLine: Tag; noEntry: Entry;
  begin
    Cycle(false, noId, noLine, false, noEntry, brsp, missAccept, beat, beatErr);
  end;

  ruleset grantId: Id; grantLine: Tag do
    rule "cycle with a new request"
      (beat | !beatErr) & (!beat | fill != NONE) & (!beatErr | errorsLeft > 0)
      & (input.valid | WriteCycle(beat) | !AnyEligible())
      & xbarReady & asked[grantId].state = NOT_ASKED
    ==>
    var noEntry: Entry;
    begin
      Cycle(true, grantId, grantLine, false, noEntry, brsp, missAccept, beat, beatErr);
    end;
  end;

  ruleset pick: Entry do
    rule "cycle with a replay"
      (beat | !beatErr) & (!beat | fill != NONE) & (!beatErr | errorsLeft > 0)
      & !input.valid & !WriteCycle(beat) & Eligible(pick)
    ==>
    var noId: Id; noLine: Tag;
    begin
      Cycle(false, noId, noLine, true, pick, brsp, missAccept, beat, beatErr);
    end;

    ruleset grantId: Id; grantLine: Tag do
      rule "cycle with a replay and a new request"
        (beat | !beatErr) & (!beat | fill != NONE) & (!beatErr | errorsLeft > 0)
        & !input.valid & !WriteCycle(beat) & Eligible(pick)
        & xbarReady & asked[grantId].state = NOT_ASKED
      ==>
      begin
        Cycle(true, grantId, grantLine, true, pick, brsp, missAccept, beat, beatErr);
      end;
    end;
  end;
end;

-- PROPERTIES

ruleset i: Id do
  invariant "request held in exactly one place"
    (xbar.valid & xbar.id = i ? 1 : 0)
    + (input.valid & input.id = i ? 1 : 0)
    + (lookup.valid & !lookup.replay & lookup.id = i ? 1 : 0)
    + (exists e: Entry do table[e].valid & table[e].id = i end ? 1 : 0)
    + (out.state != EMPTY & out.id = i ? 1 : 0)
    = (asked[i].state = NOT_ASKED ? 0 : 1);

  liveness "every request is answered"
    asked[i].state = NOT_ASKED;
end;

invariant "a replay in the lookup owns its entry"
  lookup.valid & lookup.replay
  -> table[lookup.entry].busy & table[lookup.entry].id = lookup.id;
