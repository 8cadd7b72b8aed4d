-- ===========================================================================
-- seq_protocol.m    Sequence tracker, resend queue and table port
-- ===========================================================================

const
  MAIN         : 0;
  OTHER        : 1;
  MAIN_LAST    : 3;
  OTHER_LAST   : 2;
  QUEUE_DEPTH  : 4;

  -- A logon write waits in S2 until no request of its session is queued.
  -- Set it false to let a request of an earlier logon reach the session layer.
  LOGON_WAITS_FOR_QUEUE : true;

type
  Session    : MAIN..OTHER;
  Number     : 0..MAIN_LAST + 1;
  SentNumber : 1..MAIN_LAST;
  Count      : 0..MAIN_LAST;
  QueueIndex : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;

  OpKind : enum { OP_NONE, OP_HEADER, OP_WRITE, OP_READ };

  Op : record
    kind    : OpKind;
    session : Session;
    number  : Number;       -- sequence number or write value
    base    : Number;       -- expected number selected into S2
  end;

  Request : record
    session : Session;
    first   : SentNumber;
    last    : SentNumber;
    logon   : boolean;      -- logon parity when queued, model only
  end;

  SenderMode : enum { SENDER_OFF, SENDER_LOGON, SENDER_ON };

  Sender : record
    mode       : SenderMode;
    next       : 1..MAIN_LAST + 1;
    resending  : boolean;
    resendFrom : SentNumber;
    resendTo   : SentNumber;
  end;

  AgentState : enum { AGENT_IDLE, AGENT_PENDING, AGENT_BUSY };

  Agent : record
    state : AgentState;
    op    : Op;
  end;

var
  -- sequence table and write buffer
  table          : array [Session] of Number;
  bufferValid    : boolean;
  bufferSession  : Session;
  bufferValue    : Number;

  -- stages
  s1             : Op;
  s2             : Op;

  -- resend queue, head on rs_*
  queue          : array [QueueIndex] of Request;
  queueCount     : QueueCount;

  -- environment
  sender         : array [Session] of Sender;
  agent          : Agent;

  -- reference, model only
  isOpen         : array [Session] of boolean;
  delivered      : array [Session] of Count;
  highest        : array [Session] of Count;
  generation     : array [Session] of boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function Expected(s : Session) : Number;
begin
  if isOpen[s] then
    return delivered[s] + 1;
  end;
  return 0;
end;

function Stored(s : Session) : Number;
begin
  if bufferValid & bufferSession = s then
    return bufferValue;
  end;
  return table[s];
end;

function Last(s : Session) : SentNumber;
begin
  if s = MAIN then
    return MAIN_LAST;
  end;
  return OTHER_LAST;
end;

function Idle() : Op;
var op : Op;
begin
  undefine op;
  op.kind := OP_NONE;
  return op;
end;

function Header(s : Session; n : SentNumber) : Op;
var op : Op;
begin
  undefine op;
  op.kind := OP_HEADER;
  op.session := s;
  op.number := n;
  return op;
end;

function QueueHasSession(s : Session) : boolean;
begin
  for i : QueueIndex do
    if i < queueCount then
      if queue[i].session = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function IsGap(op : Op) : boolean;
begin
  return op.kind = OP_HEADER & op.base != 0 & op.number > op.base;
end;

function LogonWaits() : boolean;
begin
  return LOGON_WAITS_FOR_QUEUE & s2.kind = OP_WRITE & s2.number != 0
         & QueueHasSession(s2.session);
end;

-- A gap waits in S2 while the queue is full, even in a cycle that pops a
-- request. The pop makes room only from the next cycle.
function S2Waits() : boolean;
begin
  return (IsGap(s2) & queueCount = QUEUE_DEPTH) | LogonWaits();
end;

function S2Update() : boolean;
begin
  return !S2Waits()
         & ((s2.kind = OP_HEADER & s2.base != 0 & s2.number = s2.base)
            | s2.kind = OP_WRITE);
end;

function S2UpdateValue() : Number;
begin
  if s2.kind = OP_WRITE then
    return s2.number;
  end;
  return s2.base + 1;
end;

-- An op is held in S1 for one cycle when the update from S2 finds the
-- buffer full with another session. The port is then free, and the buffer
-- drains at the edge that loads the update.
function S1Moves() : boolean;
begin
  if s1.kind = OP_NONE | S2Waits() then
    return false;
  end;
  if S2Update() & bufferValid & bufferSession != s2.session then
    return false;
  end;
  return true;
end;

function InputTaken() : boolean;
begin
  return s1.kind = OP_NONE | S1Moves();
end;

function Quiet() : boolean;
begin
  return s1.kind = OP_NONE & s2.kind = OP_NONE & queueCount = 0
         & !bufferValid & agent.state = AGENT_IDLE;
end;

procedure Push(s : Session; first : SentNumber; last : SentNumber);
begin
  assert queueCount < QUEUE_DEPTH "request pushed into a full queue";
  queue[queueCount].session := s;
  queue[queueCount].first := first;
  queue[queueCount].last := last;
  queue[queueCount].logon := generation[s];
  queueCount := queueCount + 1;
end;

procedure AdvanceResend(s : Session);
begin
  if sender[s].resendFrom = sender[s].resendTo then
    sender[s].resending := false;
    undefine sender[s].resendFrom;
    undefine sender[s].resendTo;
  else
    sender[s].resendFrom := sender[s].resendFrom + 1;
  end;
end;

procedure RestartSender(s : Session);
begin
  sender[s].mode := SENDER_ON;
  sender[s].next := 1;
  sender[s].resending := false;
  undefine sender[s].resendFrom;
  undefine sender[s].resendTo;
end;

-- ===========================================================================
-- Session layer
-- ===========================================================================

procedure DeliverRequest(r : Request);
var s : Session;
begin
  s := r.session;
  switch sender[s].mode
  case SENDER_ON:
    if r.logon != generation[s] then
      error "resend request from before the latest logon";
    end;
    if r.last >= sender[s].next then
      error "resend request for a number not yet sent";
    end;
    if sender[s].resending then
      if r.first < sender[s].resendFrom then
        sender[s].resendFrom := r.first;
      end;
      if r.last > sender[s].resendTo then
        sender[s].resendTo := r.last;
      end;
    else
      sender[s].resending := true;
      sender[s].resendFrom := r.first;
      sender[s].resendTo := r.last;
    end;

  case SENDER_LOGON:
    -- dropped during logon

  case SENDER_OFF:
    error "resend request for a session never logged on";

  else
    error "sender in an unknown mode";
  endswitch;
end;

-- ===========================================================================
-- S2 disposition
-- ===========================================================================

procedure CommitS2();
var s : Session;
begin
  if s2.kind != OP_NONE then
    s := s2.session;
  end;

  switch s2.kind
  case OP_NONE:

  case OP_HEADER:
    assert s2.base = Expected(s) "header selected a stale expected number";
    if s2.base = 0 then
      -- closed
    elsif s2.number = s2.base then
      assert s2.number = delivered[s] + 1 "message delivered out of order";
      cover "new message accepted after a recovered gap"
        highest[s] > 1 & s2.number > highest[s];
      delivered[s] := delivered[s] + 1;
      if s2.number > highest[s] then
        highest[s] := s2.number;
      end;
    elsif s2.number > s2.base then
      cover "last message before a quiet period requested"
        s2.number = Last(s) & sender[s].mode = SENDER_ON
        & sender[s].next > Last(s);
      Push(s, s2.base, s2.number);
      if s2.number > highest[s] then
        highest[s] := s2.number;
      end;
    else
      -- duplicate
    end;

  case OP_WRITE:
    assert agent.state = AGENT_BUSY "AHB write completes twice";
    isOpen[s] := s2.number != 0;
    delivered[s] := 0;
    highest[s] := 0;
    if s2.number != 0 then
      generation[s] := !generation[s];
      RestartSender(s);
    end;
    agent.state := AGENT_IDLE;
    undefine agent.op;

  case OP_READ:
    assert s2.base = Expected(s) "AHB read returned a stale expected number";
    assert agent.state = AGENT_BUSY "AHB read completes twice";
    agent.state := AGENT_IDLE;
    undefine agent.op;

  else
    error "unknown op in S2";
  endswitch;
end;

procedure LoadBuffer(s : Session; value : Number);
begin
  if !bufferValid then
    bufferValid := true;
    bufferSession := s;
    bufferValue := value;
  elsif bufferSession = s then
    cover "AHB write replaces a buffered update" s2.kind = OP_WRITE;
    bufferValue := value;
  else
    error "update overwrites another session's buffered value";
  endif;
end;

-- ===========================================================================
-- One clk_core cycle
-- ===========================================================================

-- A pending AHB access enters S1 only in a cycle that loads no header.
procedure Cycle(input : Op; rsReady : boolean);
var
  loadS1        : boolean;
  s2Moves       : boolean;
  s1Moves       : boolean;
  update        : boolean;
  updateSession : Session;
  updateValue   : Number;
  nextS2        : Op;
  popped        : Request;
begin
  assert input.kind = OP_NONE | InputTaken() "header offered while S1 holds";

  -- moves of this cycle
  loadS1 := InputTaken();
  s2Moves := !S2Waits();
  s1Moves := S1Moves();
  update := S2Update();
  undefine updateSession;
  undefine updateValue;
  if update then
    updateSession := s2.session;
    updateValue := S2UpdateValue();
  end;

  -- table read with bypass
  nextS2 := s1;
  if s1Moves & (s1.kind = OP_HEADER | s1.kind = OP_READ) then
    if update & updateSession = s1.session then
      cover "read through the update one cycle ahead" true;
      nextS2.base := updateValue;
    elsif bufferValid & bufferSession = s1.session then
      nextS2.base := bufferValue;
    else
      nextS2.base := table[s1.session];
    end;
  end;
  cover "input held for the write buffer"
    s1.kind != OP_NONE & s2Moves & !s1Moves;

  -- resend queue, pop before push
  undefine popped;
  if rsReady & queueCount > 0 then
    popped := queue[0];
    for i : QueueIndex do
      if i < QUEUE_DEPTH - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queueCount := queueCount - 1;
  end;

  -- S2 commit
  if s2Moves then
    CommitS2();
  end;

  -- buffer drain and load
  if bufferValid & !s1Moves then
    table[bufferSession] := bufferValue;
    bufferValid := false;
    undefine bufferSession;
    undefine bufferValue;
  end;
  if update then
    LoadBuffer(updateSession, updateValue);
  end;

  -- stage registers
  if s1Moves then
    s2 := nextS2;
  elsif s2Moves then
    s2 := Idle();
  end;
  if loadS1 then
    if input.kind != OP_NONE then
      s1 := input;
    elsif agent.state = AGENT_PENDING then
      s1 := agent.op;
      agent.state := AGENT_BUSY;
    else
      s1 := Idle();
    end;
  end;

  -- request to the session layer
  if !isundefined(popped.session) then
    DeliverRequest(popped);
  end;
end;

-- ===========================================================================
-- Sender rules
-- ===========================================================================

ruleset rsReady : boolean do
  rule "cycle without a header"
    true
  ==>
  begin
    Cycle(Idle(), rsReady);
  end;
end;

ruleset s : Session; rsReady : boolean do
  rule "cycle with a new message"
    sender[s].mode = SENDER_ON
    & sender[s].next <= Last(s) & InputTaken()
  ==>
  var n : SentNumber;
  begin
    n := sender[s].next;
    sender[s].next := n + 1;
    Cycle(Header(s, n), rsReady);
  end;

  -- The last number of a logon is never lost, so that every loss is
  -- followed by a message the tracker sees.
  rule "cycle in which a new message is lost"
    sender[s].mode = SENDER_ON & sender[s].next < Last(s)
  ==>
  begin
    sender[s].next := sender[s].next + 1;
    Cycle(Idle(), rsReady);
  end;

  rule "cycle with a resent message"
    sender[s].mode = SENDER_ON & sender[s].resending & InputTaken()
  ==>
  var n : SentNumber;
  begin
    n := sender[s].resendFrom;
    AdvanceResend(s);
    Cycle(Header(s, n), rsReady);
  end;

  rule "cycle in which a resent message is lost"
    sender[s].mode = SENDER_ON & sender[s].resending
    & sender[s].resendFrom < Last(s)
  ==>
  begin
    AdvanceResend(s);
    Cycle(Idle(), rsReady);
  end;
end;

-- main session duplicates
ruleset n : SentNumber; rsReady : boolean do
  rule "cycle with a duplicate"
    sender[MAIN].mode = SENDER_ON & n <= delivered[MAIN] & InputTaken()
  ==>
  begin
    Cycle(Header(MAIN, n), rsReady);
  end;
end;

-- ===========================================================================
-- Software rules
-- ===========================================================================

-- main session only
rule "software logs on"
  agent.state = AGENT_IDLE
==>
begin
  agent.state := AGENT_PENDING;
  undefine agent.op;
  agent.op.kind := OP_WRITE;
  agent.op.session := MAIN;
  agent.op.number := 1;
  undefine sender[MAIN];
  sender[MAIN].mode := SENDER_LOGON;
  sender[MAIN].resending := false;
end;

rule "software closes"
  agent.state = AGENT_IDLE
==>
begin
  agent.state := AGENT_PENDING;
  undefine agent.op;
  agent.op.kind := OP_WRITE;
  agent.op.session := MAIN;
  agent.op.number := 0;
end;

rule "software reads"
  agent.state = AGENT_IDLE
==>
begin
  agent.state := AGENT_PENDING;
  undefine agent.op;
  agent.op.kind := OP_READ;
  agent.op.session := MAIN;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "main session closed, other session logged on"
begin
  undefine bufferSession;
  undefine bufferValue;
  bufferValid := false;
  s1 := Idle();
  s2 := Idle();
  undefine queue;
  queueCount := 0;
  undefine agent;
  agent.state := AGENT_IDLE;
  for s : Session do
    table[s] := 0;
    undefine sender[s];
    sender[s].mode := SENDER_OFF;
    sender[s].resending := false;
    isOpen[s] := false;
    delivered[s] := 0;
    highest[s] := 0;
    generation[s] := false;
  end;
  table[OTHER] := 1;
  isOpen[OTHER] := true;
  RestartSender(OTHER);
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "table and buffer hold the expected number"
  forall s : Session do Stored(s) = Expected(s) endforall;

invariant "queued requests lie within the received numbers"
  forall i : QueueIndex do
    i < queueCount
    -> (queue[i].first < queue[i].last
        & (isOpen[queue[i].session]
           & queue[i].logon = generation[queue[i].session]
           -> queue[i].last <= highest[queue[i].session]))
  endforall;

liveness "every gap is filled and the tracker comes to rest"
  Quiet() & forall s : Session do !isOpen[s] | highest[s] <= delivered[s]
            endforall;

cover "gap waits on a full queue"
  IsGap(s2) & queueCount = QUEUE_DEPTH;
