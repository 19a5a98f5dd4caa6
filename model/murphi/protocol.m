-- Directory message protocol over an unordered network

const
  AGENT_COUNT : 3;
  LINE_COUNT : 2;
  WAY_COUNT : 1;
  POINTER_COUNT : 1;
  RECORD_COUNT : 1;

  -- The progress check is slow, so the larger pointer size runs without it.
  PROGRESS_CHECK : true;

  -- Agent rules. The interface rules are INVALIDATION_RULE 0 and
  -- REQUEST_BEFORE_EACK false; the other settings are known to fail.
  --   0 an invalidation for a line with an open RDS, RDX or UPG is held
  --     until that request's response has been taken, then acked
  --   1 acked at once, and a later grant is used once and not kept
  --   2 acked at once, and a later grant is kept
  INVALIDATION_RULE : 0;
  REQUEST_BEFORE_EACK : false;

type
  agent_t : scalarset(AGENT_COUNT);
  line_t : scalarset(LINE_COUNT);
  record_t : scalarset(RECORD_COUNT);
  way_t : 0..WAY_COUNT-1;
  way_search_t : -1..WAY_COUNT-1;
  pointer_t : 0..POINTER_COUNT-1;
  count_t : 0..POINTER_COUNT;
  ack_count_t : 0..AGENT_COUNT;

  state_t : enum { ST_I, ST_S, ST_E, ST_B };
  cache_t : enum { CACHE_I, CACHE_S, CACHE_E };
  opcode_t : enum { OP_NONE, OP_RDS, OP_RDX, OP_UPG };
  response_t : enum { RSP_NONE, RSP_GS, RSP_GE, RSP_GU, RSP_RTY };
  status_t : enum { REC_FREE, REC_SPARE, REC_OPEN, REC_DONE };

  entry_t : record
    tag : line_t;
    state : state_t;
    busy : boolean;
    count : count_t;
    ptr : array [pointer_t] of agent_t;
  end;

  round_t : record
    status : status_t;
    back_inv : boolean;
    granted : boolean;
    grant : response_t;
    agent : agent_t;
    line : line_t;
    way : way_t;
    counter : ack_count_t;
  end;

  -- one agent's view of one line, with the messages of that pair in flight
  port_t : record
    cache : cache_t;
    pending : opcode_t;
    inv_seen : boolean;
    evn_pending : boolean;
    request_sent : boolean;
    evn_sent : boolean;
    response : response_t;
    eack : boolean;
    held : boolean;
    held_record : record_t;
  end;

var
  way : array [way_t] of entry_t;
  round : array [record_t] of round_t;
  enabled : array [agent_t] of boolean;
  port : array [agent_t] of array [line_t] of port_t;
  inv : array [agent_t] of array [record_t] of boolean;
  ack : array [agent_t] of array [record_t] of boolean;

-- entry functions

procedure ClearWay(w : way_t);
begin
  undefine way[w];
  way[w].state := ST_I;
  way[w].busy := false;
  way[w].count := 0;
end;

procedure SetOwner(w : way_t; l : line_t; s : state_t; a : agent_t);
begin
  undefine way[w].ptr;
  way[w].tag := l;
  way[w].state := s;
  way[w].busy := false;
  way[w].count := 1;
  way[w].ptr[0] := a;
end;

function Holds(w : way_t; l : line_t) : boolean;
begin
  if way[w].state = ST_I then
    return false;
  end;
  return way[w].tag = l;
end;

function FindHit(l : line_t) : way_search_t;
begin
  for w : way_t do
    if Holds(w, l) then
      return w;
    end;
  end;
  return -1;
end;

function InPointers(w : way_t; a : agent_t) : boolean;
begin
  for i : pointer_t do
    if i < way[w].count then
      if way[w].ptr[i] = a then
        return true;
      end;
    end;
  end;
  return false;
end;

function IsOwner(w : way_t; a : agent_t) : boolean;
begin
  return way[w].state = ST_E & way[w].ptr[0] = a;
end;

function TargetWeight(w : way_t) : 0..AGENT_COUNT+1;
begin
  switch way[w].state
  case ST_S:
    return way[w].count;
  case ST_E:
    return 1;
  else
    return AGENT_COUNT + 1;
  endswitch;
end;

function HeldFor(a : agent_t; r : record_t) : boolean;
begin
  return exists l : line_t do
    port[a][l].held & port[a][l].held_record = r
  end;
end;

function InFlight(r : record_t) : ack_count_t;
var
  n : ack_count_t;
begin
  n := 0;
  for a : agent_t do
    if inv[a][r] | ack[a][r] then
      n := n + 1;
    elsif HeldFor(a, r) then
      n := n + 1;
    end;
  end;
  return n;
end;

function HasSpare() : boolean;
begin
  return exists r : record_t do round[r].status = REC_SPARE end;
end;

-- responses

procedure Respond(a : agent_t; l : line_t; kind : response_t);
begin
  assert port[a][l].response = RSP_NONE "second response to one request";
  port[a][l].response := kind;
end;

procedure SendAck(a : agent_t; r : record_t);
begin
  assert !ack[a][r] "second ack to one record";
  ack[a][r] := true;
end;

-- rounds

procedure StartRound(w : way_t; a : agent_t; back_inv : boolean; grant : response_t);
var
  target : array [agent_t] of boolean;
  n : ack_count_t;
  r : record_t;
begin
  for b : agent_t do
    target[b] := false;
  end;

  -- targets
  if way[w].state = ST_B then
    for b : agent_t do
      if enabled[b] & (back_inv | b != a) then
        target[b] := true;
      end;
    end;
  else
    for i : pointer_t do
      if i < way[w].count then
        if back_inv | way[w].ptr[i] != a then
          target[way[w].ptr[i]] := true;
        end;
      end;
    end;
  end;
  n := 0;
  for b : agent_t do
    if target[b] then
      n := n + 1;
    end;
  end;

  -- take the spare record
  for s : record_t do
    if round[s].status = REC_SPARE then
      r := s;
    end;
  end;
  undefine round[r];
  round[r].status := REC_OPEN;
  round[r].back_inv := back_inv;
  round[r].granted := false;
  round[r].line := way[w].tag;
  round[r].way := w;
  round[r].counter := n;
  if !back_inv then
    round[r].grant := grant;
    round[r].agent := a;
  end;
  way[w].busy := true;

  -- invalidations
  for b : agent_t do
    if target[b] then
      assert !inv[b][r] & !ack[b][r] "record reused while its messages are in flight";
      inv[b][r] := true;
    end;
  end;

  -- A broadcast round can find no enabled target. The grant then leaves at
  -- once and the record completes through the normal completion path.
  if n = 0 then
    round[r].status := REC_DONE;
    if !back_inv then
      round[r].granted := true;
      Respond(a, round[r].line, grant);
    end;
  end;
end;

procedure RequestRound(w : way_t; a : agent_t; l : line_t; grant : response_t);
begin
  if HasSpare() then
    StartRound(w, a, false, grant);
  else
    Respond(a, l, RSP_RTY);
  end;
end;

-- decision for RDS, RDX and UPG

procedure DecideExclusive(w : way_t; a : agent_t; l : line_t);
var
  others : boolean;
begin
  switch way[w].state
  case ST_S:
    others := false;
    for i : pointer_t do
      if i < way[w].count then
        if way[w].ptr[i] != a then
          others := true;
        end;
      end;
    end;
    if others then
      RequestRound(w, a, l, RSP_GE);
    else
      SetOwner(w, l, ST_E, a);
      Respond(a, l, RSP_GE);
    end;
  case ST_E:
    if way[w].ptr[0] = a then
      Respond(a, l, RSP_GE);
    else
      RequestRound(w, a, l, RSP_GE);
    end;
  case ST_B:
    RequestRound(w, a, l, RSP_GE);
  endswitch;
end;

procedure DecideHit(w : way_t; a : agent_t; l : line_t; op : opcode_t);
begin
  if way[w].busy then
    Respond(a, l, RSP_RTY);
    return;
  end;

  switch op
  case OP_RDS:
    switch way[w].state
    case ST_S:
      if InPointers(w, a) then
        Respond(a, l, RSP_GS);
      elsif way[w].count < POINTER_COUNT then
        way[w].ptr[way[w].count] := a;
        way[w].count := way[w].count + 1;
        Respond(a, l, RSP_GS);
      else
        undefine way[w].ptr;
        way[w].state := ST_B;
        way[w].count := 0;
        Respond(a, l, RSP_GS);
      end;
    case ST_E:
      if way[w].ptr[0] = a then
        SetOwner(w, l, ST_S, a);
        Respond(a, l, RSP_GS);
      else
        RequestRound(w, a, l, RSP_GS);
      end;
    case ST_B:
      Respond(a, l, RSP_GS);
    endswitch;

  case OP_RDX:
    DecideExclusive(w, a, l);

  case OP_UPG:
    if way[w].state = ST_S & InPointers(w, a) then
      if way[w].count = 1 then
        SetOwner(w, l, ST_E, a);
        Respond(a, l, RSP_GU);
      else
        RequestRound(w, a, l, RSP_GU);
      end;
    elsif IsOwner(w, a) then
      Respond(a, l, RSP_GU);
    else
      DecideExclusive(w, a, l);
    end;
  endswitch;
end;

procedure DecideMiss(a : agent_t; l : line_t; op : opcode_t);
var
  free : way_search_t;
  victim : way_t;
  any_busy : boolean;
begin
  free := -1;
  any_busy := false;
  for w : way_t do
    if way[w].state = ST_I & free = -1 then
      free := w;
    end;
    if way[w].busy then
      any_busy := true;
    end;
  end;

  if free != -1 then
    if op = OP_RDS then
      SetOwner(free, l, ST_S, a);
      Respond(a, l, RSP_GS);
    else
      SetOwner(free, l, ST_E, a);
      Respond(a, l, RSP_GE);
    end;
    return;
  end;

  if any_busy | !HasSpare() then
    Respond(a, l, RSP_RTY);
    return;
  end;

  -- victim with the fewest targets, lowest way on a tie
  victim := 0;
  for w : way_t do
    if TargetWeight(w) < TargetWeight(victim) then
      victim := w;
    end;
  end;
  StartRound(victim, a, true, RSP_NONE);
  Respond(a, l, RSP_RTY);
end;

procedure DecideEviction(a : agent_t; l : line_t);
var
  hit : way_search_t;
  j : count_t;
begin
  hit := FindHit(l);
  if hit = -1 then
    return;
  end;
  if way[hit].busy then
    return;
  end;

  if way[hit].state = ST_S & InPointers(hit, a) then
    -- remove the agent and keep the others in order
    j := 0;
    for i : pointer_t do
      if i < way[hit].count then
        if way[hit].ptr[i] != a then
          way[hit].ptr[j] := way[hit].ptr[i];
          j := j + 1;
        end;
      end;
    end;
    for i : pointer_t do
      if i >= j then
        undefine way[hit].ptr[i];
      end;
    end;
    way[hit].count := j;
    if j = 0 then
      ClearWay(hit);
    end;
  elsif IsOwner(hit, a) then
    ClearWay(hit);
  end;
end;

-- initial state

startstate "reset"
begin
  for w : way_t do
    ClearWay(w);
  end;
  for r : record_t do
    undefine round[r];
    round[r].status := REC_FREE;
  end;
  for a : agent_t do
    enabled[a] := true;
    for l : line_t do
      port[a][l].cache := CACHE_I;
      port[a][l].pending := OP_NONE;
      port[a][l].inv_seen := false;
      port[a][l].evn_pending := false;
      port[a][l].request_sent := false;
      port[a][l].evn_sent := false;
      port[a][l].response := RSP_NONE;
      port[a][l].eack := false;
      port[a][l].held := false;
      undefine port[a][l].held_record;
    end;
    for r : record_t do
      inv[a][r] := false;
      ack[a][r] := false;
    end;
  end;
end;

-- agents

ruleset a : agent_t; l : line_t do

  rule "agent sends RDS"
    enabled[a] & port[a][l].pending = OP_NONE & port[a][l].cache = CACHE_I
    & (REQUEST_BEFORE_EACK | !port[a][l].evn_pending)
  ==>
  begin
    port[a][l].pending := OP_RDS;
    port[a][l].request_sent := true;
  end;

  rule "agent sends RDX"
    enabled[a] & port[a][l].pending = OP_NONE & port[a][l].cache = CACHE_I
    & (REQUEST_BEFORE_EACK | !port[a][l].evn_pending)
  ==>
  begin
    port[a][l].pending := OP_RDX;
    port[a][l].request_sent := true;
  end;

  rule "agent sends UPG"
    enabled[a] & port[a][l].pending = OP_NONE & port[a][l].cache = CACHE_S
    & !port[a][l].evn_pending
  ==>
  begin
    port[a][l].pending := OP_UPG;
    port[a][l].request_sent := true;
  end;

  -- silent drop is not allowed
  rule "agent evicts and sends EVN"
    port[a][l].pending = OP_NONE & port[a][l].cache != CACHE_I
    & !port[a][l].evn_pending
  ==>
  begin
    port[a][l].cache := CACHE_I;
    port[a][l].evn_pending := true;
    port[a][l].evn_sent := true;
  end;

  rule "agent takes response"
    port[a][l].response != RSP_NONE
  ==>
  var
    kind : response_t;
    keep : boolean;
  begin
    kind := port[a][l].response;
    port[a][l].response := RSP_NONE;
    keep := INVALIDATION_RULE != 1 | !port[a][l].inv_seen;

    switch port[a][l].pending
    case OP_RDS:
      if kind = RSP_GS then
        port[a][l].cache := keep ? CACHE_S : CACHE_I;
      else
        assert kind = RSP_RTY "unexpected response to RDS";
      end;
    case OP_RDX:
      if kind = RSP_GE then
        port[a][l].cache := keep ? CACHE_E : CACHE_I;
      else
        assert kind = RSP_RTY "unexpected response to RDX";
      end;
    case OP_UPG:
      if kind = RSP_GU then
        assert port[a][l].cache = CACHE_S "GU without a valid shared copy";
        port[a][l].cache := keep ? CACHE_E : CACHE_I;
      elsif kind = RSP_GE then
        port[a][l].cache := keep ? CACHE_E : CACHE_I;
      else
        assert kind = RSP_RTY "unexpected response to UPG";
      end;
    else
      error "response without an open request";
    endswitch;
    port[a][l].pending := OP_NONE;
    port[a][l].inv_seen := false;

    -- the held invalidation takes effect after the access
    if port[a][l].held then
      port[a][l].cache := CACHE_I;
      SendAck(a, port[a][l].held_record);
      port[a][l].held := false;
      undefine port[a][l].held_record;
    end;
  end;

  rule "agent takes EACK"
    port[a][l].eack
  ==>
  begin
    assert port[a][l].evn_pending "EACK without an EVN";
    port[a][l].eack := false;
    port[a][l].evn_pending := false;
  end;

end;

ruleset a : agent_t; r : record_t do

  -- every invalidation is acked, also with the agent's own EVN in flight
  rule "agent takes invalidation"
    inv[a][r]
  ==>
  var
    l : line_t;
  begin
    assert round[r].status = REC_OPEN "invalidation of a closed record";
    l := round[r].line;
    inv[a][r] := false;
    if port[a][l].pending != OP_NONE & INVALIDATION_RULE = 0 then
      assert !port[a][l].held "second invalidation held for one line";
      port[a][l].held := true;
      port[a][l].held_record := r;
    else
      port[a][l].cache := CACHE_I;
      if port[a][l].pending != OP_NONE then
        port[a][l].inv_seen := true;
      end;
      SendAck(a, r);
    end;
  end;

end;

-- enabled-agent mask

ruleset a : agent_t do

  -- software disables an agent only after it has dropped every line
  rule "agent disabled"
    enabled[a]
    & forall l : line_t do
        port[a][l].cache = CACHE_I & port[a][l].pending = OP_NONE
        & !port[a][l].evn_pending
      end
  ==>
  begin
    enabled[a] := false;
  end;

  rule "agent enabled"
    !enabled[a]
  ==>
  begin
    enabled[a] := true;
  end;

end;

-- directory

ruleset a : agent_t; l : line_t do

  rule "directory takes request"
    port[a][l].request_sent
  ==>
  var
    hit : way_search_t;
  begin
    port[a][l].request_sent := false;
    hit := FindHit(l);
    if hit = -1 then
      DecideMiss(a, l, port[a][l].pending);
    else
      DecideHit(hit, a, l, port[a][l].pending);
    end;
  end;

  rule "directory takes EVN"
    port[a][l].evn_sent
  ==>
  begin
    port[a][l].evn_sent := false;
    DecideEviction(a, l);
    assert !port[a][l].eack "second EACK";
    port[a][l].eack := true;
  end;

end;

ruleset r : record_t do

  rule "free list hands a spare"
    round[r].status = REC_FREE & !HasSpare()
  ==>
  begin
    round[r].status := REC_SPARE;
  end;

  rule "directory takes ack"
    exists a : agent_t do ack[a][r] end
  ==>
  begin
    for a : agent_t do
      if ack[a][r] then
        ack[a][r] := false;
        assert round[r].status = REC_OPEN & round[r].counter > 0 "excess ack";
        round[r].counter := round[r].counter - 1;
        if round[r].counter = 0 then
          round[r].status := REC_DONE;
        end;
        return;
      end;
    end;
  end;

  rule "completion"
    round[r].status = REC_DONE
  ==>
  var
    w : way_t;
    l : line_t;
  begin
    w := round[r].way;
    l := round[r].line;
    if round[r].back_inv then
      if Holds(w, l) & way[w].busy then
        ClearWay(w);
      end;
    else
      if Holds(w, l) & way[w].busy then
        if round[r].grant = RSP_GS then
          SetOwner(w, l, ST_S, round[r].agent);
        else
          SetOwner(w, l, ST_E, round[r].agent);
        end;
      end;
      if !round[r].granted then
        Respond(round[r].agent, l, round[r].grant);
      end;
    end;
    undefine round[r];
    round[r].status := REC_FREE;
  end;

end;

-- ownership

invariant "single writer"
  forall l : line_t do
    forall a : agent_t do
      port[a][l].cache = CACHE_E ->
        forall b : agent_t do
          b != a -> port[b][l].cache = CACHE_I
        end
    end
  end;

invariant "every copy is tracked"
  forall a : agent_t do
    forall l : line_t do
      port[a][l].cache != CACHE_I ->
        exists w : way_t do
          Holds(w, l)
          & (way[w].state = ST_B ? enabled[a] : InPointers(w, a))
        end
    end
  end;

-- directory and records

invariant "busy line is not free"
  forall w : way_t do
    way[w].busy -> way[w].state != ST_I
  end;

invariant "one way per line"
  forall l : line_t do
    forall v : way_t do
      forall w : way_t do
        (Holds(v, l) & Holds(w, l)) -> v = w
      end
    end
  end;

invariant "busy way has exactly one round"
  forall w : way_t do
    forall r : record_t do
      forall s : record_t do
        ((round[r].status = REC_OPEN | round[r].status = REC_DONE)
         & (round[s].status = REC_OPEN | round[s].status = REC_DONE)
         & round[r].way = w & round[s].way = w) -> r = s
      end
    end
    & (way[w].busy =
        exists r : record_t do
          (round[r].status = REC_OPEN | round[r].status = REC_DONE)
          & round[r].way = w
        end)
  end;

invariant "open round points at its busy line"
  forall r : record_t do
    (round[r].status = REC_OPEN | round[r].status = REC_DONE) ->
      (Holds(round[r].way, round[r].line) & way[round[r].way].busy)
  end;

invariant "ack counter matches messages in flight"
  forall r : record_t do
    round[r].status = REC_OPEN ->
      (round[r].counter > 0 & round[r].counter = InFlight(r))
  end;

invariant "closed record has no messages"
  forall r : record_t do
    round[r].status != REC_OPEN ->
      forall a : agent_t do !inv[a][r] & !ack[a][r] & !HeldFor(a, r) end
  end;

invariant "at most one spare"
  forall r : record_t do
    forall s : record_t do
      (round[r].status = REC_SPARE & round[s].status = REC_SPARE) -> r = s
    end
  end;

-- progress: every round completes and every request is answered
liveness "quiescent state reachable"
  PROGRESS_CHECK ->
  forall r : record_t do
    round[r].status = REC_FREE | round[r].status = REC_SPARE
  end
  & forall a : agent_t do
      forall l : line_t do
        port[a][l].pending = OP_NONE & !port[a][l].evn_pending
      end
    end;

-- reach
cover "broadcast entry" exists w : way_t do way[w].state = ST_B end;
cover "back-invalidation open" exists r : record_t do round[r].status = REC_OPEN & round[r].back_inv end;
cover "broadcast round open" exists w : way_t do way[w].state = ST_B & way[w].busy end;
cover "grant sent before completion" exists r : record_t do round[r].status = REC_DONE & round[r].granted end;
cover "invalidation held" exists a : agent_t do exists l : line_t do port[a][l].held end end;
cover "EVN and invalidation in flight together"
  exists a : agent_t do exists l : line_t do exists r : record_t do
    port[a][l].evn_sent & inv[a][r] & round[r].line = l end end end;
