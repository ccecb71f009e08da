-- SIZES

const
  ENTRIES: 4;            -- waiting table
  REQUESTS: 5;           -- request tags that the walkers can have at this bank
  QUEUE_DEPTH: 8;
  READY_MAX: 3;          -- breq_ready while at most this many wait in the queue
  FILL_ERRORS: 1;

type
  Entry: scalarset(ENTRIES);
  Id: scalarset(REQUESTS);
  Tag: scalarset(2);     -- the two lines that share the index
  Half: 0..1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  Request: record
    valid: boolean;
    id: Id;
    line: Tag;
  end;

  Lookup: record
    valid: boolean;
    replay: boolean;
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
    forMiss: boolean;
    busy: boolean;       -- in the lookup stage
  end;

  Response: record
    valid: boolean;
    id: Id;
    err: boolean;
    data: array [Half] of Tag;
  end;

  OutState: enum { EMPTY, BEAT0, BEAT1 };
  MissState: enum { IDLE, PENDING, SENT };
  FillState: enum { NONE, WAIT0, WAIT1 };
  Asked: enum { NOT_ASKED, ASKED, HALF_DONE };

var
  -- CROSSBAR
  xbarReady: boolean;    -- crossbar's register of breq_ready
  xbar: Request;         -- crossbar output register
  xbar2: Request;        -- one more hop, so four requests are in flight

  -- BANK REGISTERS
  ready: boolean;        -- breq_ready
  input: Request;        -- bank input register
  queue: array [QueueIndex] of Request;
  qcount: QueueCount;
  lookup: Lookup;        -- lookup stage 1
  table: array [Entry] of TableEntry;
  miss: MissState;
  missLine: Tag;
  beat0: record
    valid: boolean;
    err: boolean;
    data: Tag;
  end;
  rq: Response;
  out: record
    state: OutState;
    id: Id;
    err: boolean;
    data: array [Half] of Tag;
  end;
  brspReady: boolean;    -- registered brsp_ready

  -- MACROS, ONE INDEX
  valid: boolean;
  tag: Tag;
  data: array [Half] of Tag;

  -- FILL ENGINE AND WALKERS
  fill: FillState;
  fillLine: Tag;
  errorsLeft: 0..FILL_ERRORS;
  asked: array [Id] of record
    state: Asked;
    line: Tag;
    errOk: boolean;      -- a fill of its line failed after it was asked
  end;

-- HELPERS

function ReplayAny(): boolean;
begin
  return exists e: Entry do table[e].valid & table[e].replay end;
end;

function Eligible(e: Entry): boolean;
begin
  return table[e].valid & table[e].replay;
end;

procedure ClearEntry(e: Entry);
begin
  table[e].valid := false;
  undefine table[e].id;
  undefine table[e].line;
  table[e].replay := false;
  table[e].err := false;
  table[e].forMiss := false;
  table[e].busy := false;
end;

procedure ClearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.id;
  undefine r.line;
end;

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
  if !out.err then
    if out.data[beat] != asked[id].line then
      error "response carries another line";
    end;
  elsif !asked[id].errOk then
    error "error beats without a failed fill of the line";
  end;
  if beat = 1 then
    asked[id].state := NOT_ASKED;
    undefine asked[id].line;
    asked[id].errOk := false;
  end;
end;

-- ONE CLOCK CYCLE

procedure Cycle(grant: boolean; grantId: Id; grantLine: Tag; pick: Entry;
                brsp: boolean; beat: boolean; beatErr: boolean);
var
  write: boolean;
  failed: boolean;
  replayAny: boolean;
  holdPending: boolean;
  takeLine: boolean;
  hit: boolean;
  answer: boolean;
  park: boolean;
  sendQueued: boolean;
  sendStage: boolean;
  queueStage: boolean;
  lookupOpen: boolean;
  issueReplay: boolean;
  issueNew: boolean;
  waitRoom: boolean;
  missIdle: boolean;
  onMiss: boolean;
  skip: boolean;
  missSend: boolean;
  stage: Lookup;
  stageData: array [Half] of Tag;
  next: Request;
  placed: boolean;
  startValid: array [Entry] of boolean;
begin
  -- decisions on the state at the clock edge
  write := beat & fill = WAIT1;
  failed := write & (beat0.err | beatErr);
  replayAny := ReplayAny();
  holdPending := out.state = BEAT0;
  takeLine := !holdPending & brspReady;
  stage := lookup;
  if valid then
    stageData := data;
  else
    undefine stageData;
  end;
  hit := lookup.valid & !lookup.err & valid & tag = lookup.line;
  answer := lookup.valid & (lookup.err | hit);
  park := lookup.valid & !lookup.err & !hit;
  sendQueued := takeLine & rq.valid;
  sendStage := takeLine & !rq.valid & answer;
  queueStage := answer & !sendStage;
  lookupOpen := !write & !lookup.valid & !rq.valid;
  waitRoom := exists e: Entry do !table[e].valid end;
  issueReplay := lookupOpen & replayAny;
  issueNew := lookupOpen & !replayAny & (qcount > 0 | input.valid) & waitRoom;
  missIdle := miss = IDLE;
  -- miss_ready is high outside reset
  missSend := miss = PENDING & !replayAny;
  for e: Entry do
    startValid[e] := table[e].valid;
  end;

  -- the output register's beat leaves; beat 1 follows beat 0 whatever brsp_ready does
  if out.state = BEAT0 then
    Receive(out.id, 0);
  elsif out.state = BEAT1 then
    Receive(out.id, 1);
  end;
  if holdPending then
    out.state := BEAT1;
  elsif sendQueued then
    out.state := BEAT0;
    out.id := rq.id;
    out.err := rq.err;
    out.data := rq.data;
  elsif sendStage then
    out.state := BEAT0;
    out.id := stage.id;
    out.err := stage.err;
    if stage.err then
      undefine out.data;
    else
      out.data := stageData;
    end;
  else
    out.state := EMPTY;
    undefine out.id;
    out.err := false;
    undefine out.data;
  end;

  -- response queue
  if sendQueued then
    rq.valid := false;
    undefine rq.id;
    rq.err := false;
    undefine rq.data;
  end;
  if queueStage then
    if rq.valid then
      error "response queue overflow";
    end;
    rq.valid := true;
    rq.id := stage.id;
    rq.err := stage.err;
    if stage.err then
      undefine rq.data;
    else
      rq.data := stageData;
    end;
  end;

  -- lookup stage 1: answered replays free their entry, misses park
  if answer & stage.replay then
    ClearEntry(stage.entry);
  end;
  if park then
    onMiss := false;
    if !missIdle then
      onMiss := stage.line = missLine;
    end;
    if stage.replay then
      table[stage.entry].replay := write;
      table[stage.entry].err := write & failed & onMiss;
      table[stage.entry].forMiss := !write & (missIdle | onMiss);
      table[stage.entry].busy := false;
    else
      placed := false;
      for e: Entry do
        if !placed & !table[e].valid then
          table[e].valid := true;
          table[e].id := stage.id;
          table[e].line := stage.line;
          table[e].replay := write;
          table[e].err := write & failed & onMiss;
          table[e].forMiss := !write & (missIdle | onMiss);
          table[e].busy := false;
          placed := true;
        end;
      end;
      if !placed then
        error "waiting table overflow";
      end;
    end;
    if !write & missIdle then
      miss := PENDING;
      missLine := stage.line;
    end;
  end;

  -- lookup stage 0: a replay first, then the queue head, then the input register
  if issueReplay then
    lookup.valid := true;
    lookup.replay := true;
    lookup.entry := pick;
    lookup.id := table[pick].id;
    lookup.line := table[pick].line;
    lookup.err := table[pick].err;
    table[pick].replay := false;
    table[pick].busy := true;
  elsif issueNew then
    if qcount > 0 then
      next := queue[0];
      for i: QueueIndex do
        if i < QUEUE_DEPTH - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      ClearRequest(queue[QUEUE_DEPTH - 1]);
      qcount := qcount - 1;
    else
      next := input;
      ClearRequest(input);
    end;
    lookup.valid := true;
    lookup.replay := false;
    undefine lookup.entry;
    lookup.id := next.id;
    lookup.line := next.line;
    lookup.err := false;
  else
    lookup.valid := false;
    lookup.replay := false;
    undefine lookup.entry;
    undefine lookup.id;
    undefine lookup.line;
    lookup.err := false;
  end;
  if input.valid then
    if qcount = QUEUE_DEPTH then
      error "request queue overflow";
    end;
    queue[qcount] := input;
    qcount := qcount + 1;
  end;

  -- miss handshake
  if missSend then
    miss := SENT;
    fill := WAIT0;
    fillLine := missLine;
  end;

  -- fill beats; the write after beat 1 marks every waiting entry for replay
  if beat then
    if fill = WAIT0 then
      beat0.valid := true;
      beat0.err := beatErr;
      beat0.data := fillLine;
      fill := WAIT1;
    else
      if failed then
        valid := false;
        undefine tag;
        undefine data;
        for i: Id do
          if asked[i].state != NOT_ASKED then
            if asked[i].line = missLine then
              asked[i].errOk := true;
            end;
          end;
        end;
      else
        valid := true;
        tag := missLine;
        data[0] := beat0.data;
        data[1] := fillLine;
      end;
      for e: Entry do
        -- entries freed or parked again in this cycle have had their update
        skip := !startValid[e] | !table[e].valid;
        if park & stage.replay then
          if stage.entry = e then
            skip := true;
          end;
        end;
        if !skip then
          table[e].err := table[e].forMiss & failed;
          table[e].forMiss := false;
          table[e].replay := true;
        end;
      end;
      miss := IDLE;
      undefine missLine;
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

  -- requests on the way in
  input := xbar2;
  xbar2 := xbar;
  if grant then
    xbar.valid := true;
    xbar.id := grantId;
    xbar.line := grantLine;
    asked[grantId].state := ASKED;
    asked[grantId].line := grantLine;
    asked[grantId].errOk := false;
  else
    ClearRequest(xbar);
  end;

  -- registered handshakes
  xbarReady := ready;
  ready := qcount <= READY_MAX;
  brspReady := brsp;
end;

-- RESET AND RULES

-- The model starts after the index sweep, with the line invalid.
startstate "reset"
begin
  xbarReady := false;
  ClearRequest(xbar);
  ClearRequest(xbar2);
  ready := false;
  ClearRequest(input);
  for i: QueueIndex do
    ClearRequest(queue[i]);
  end;
  qcount := 0;
  lookup.valid := false;
  lookup.replay := false;
  undefine lookup.entry;
  undefine lookup.id;
  undefine lookup.line;
  lookup.err := false;
  valid := false;
  undefine tag;
  undefine data;
  for e: Entry do
    ClearEntry(e);
  end;
  miss := IDLE;
  undefine missLine;
  beat0.valid := false;
  beat0.err := false;
  undefine beat0.data;
  rq.valid := false;
  undefine rq.id;
  rq.err := false;
  undefine rq.data;
  out.state := EMPTY;
  undefine out.id;
  out.err := false;
  undefine out.data;
  brspReady := false;
  fill := NONE;
  undefine fillLine;
  errorsLeft := FILL_ERRORS;
  for i: Id do
    asked[i].state := NOT_ASKED;
    undefine asked[i].line;
    asked[i].errOk := false;
  end;
end;

-- Each rule is one clock. The RTL replays the lowest marked entry, and the model lets the
-- rule pick any of them.
ruleset brsp: boolean; beat: boolean; beatErr: boolean do

  rule "cycle"
    (beat | !beatErr) & (!beat | fill != NONE) & (!beatErr | errorsLeft > 0) & !ReplayAny()
  ==>
  var noId: Id; noLine: Tag; noEntry: Entry;
  begin
    Cycle(false, noId, noLine, noEntry, brsp, beat, beatErr);
  end;

  ruleset grantId: Id; grantLine: Tag do
    rule "cycle with a new request"
      (beat | !beatErr) & (!beat | fill != NONE) & (!beatErr | errorsLeft > 0) & !ReplayAny()
      & xbarReady & asked[grantId].state = NOT_ASKED
    ==>
    var noEntry: Entry;
    begin
      Cycle(true, grantId, grantLine, noEntry, brsp, beat, beatErr);
    end;
  end;

  ruleset pick: Entry do
    rule "cycle with a replay waiting"
      (beat | !beatErr) & (!beat | fill != NONE) & (!beatErr | errorsLeft > 0) & Eligible(pick)
    ==>
    var noId: Id; noLine: Tag;
    begin
      Cycle(false, noId, noLine, pick, brsp, beat, beatErr);
    end;

    ruleset grantId: Id; grantLine: Tag do
      rule "cycle with a replay waiting and a new request"
        (beat | !beatErr) & (!beat | fill != NONE) & (!beatErr | errorsLeft > 0) & Eligible(pick)
        & xbarReady & asked[grantId].state = NOT_ASKED
      ==>
      begin
        Cycle(true, grantId, grantLine, pick, brsp, beat, beatErr);
      end;
    end;
  end;
end;

-- PROPERTIES

ruleset i: Id do
  invariant "request held in exactly one place"
    (xbar.valid & xbar.id = i ? 1 : 0)
    + (xbar2.valid & xbar2.id = i ? 1 : 0)
    + (input.valid & input.id = i ? 1 : 0)
    + (exists q: QueueIndex do q < qcount & queue[q].id = i end ? 1 : 0)
    + (lookup.valid & !lookup.replay & lookup.id = i ? 1 : 0)
    + (exists e: Entry do table[e].valid & table[e].id = i end ? 1 : 0)
    + (rq.valid & rq.id = i ? 1 : 0)
    + (out.state != EMPTY & out.id = i ? 1 : 0)
    = (asked[i].state = NOT_ASKED ? 0 : 1);

  liveness "every request is answered"
    asked[i].state = NOT_ASKED;
end;

invariant "a replay in the lookup owns its entry"
  lookup.valid & lookup.replay
  -> table[lookup.entry].busy & table[lookup.entry].id = lookup.id;

invariant "an entry waits for a fill only while a miss is outstanding"
  (exists e: Entry do table[e].valid & !table[e].replay & !table[e].busy end)
  -> miss != IDLE;
