-- One directory bank and its transaction table, one rule per clock edge

const
  AGENT_COUNT : 2;
  SET_COUNT : 2;
  TAG_COUNT : 2;
  WAY_COUNT : 1;
  RECORD_COUNT : 1;

  REQUEST_QUEUE : 1;
  COMPLETION_QUEUE : 2;
  RESPONSE_QUEUE : 2;
  INVALIDATION_QUEUE : 1;

  -- free completion slots that raise cpl_ready
  COMPLETION_READY_FREE : 2;

  -- Issue rules. Setting one to false removes that stall, and the checker
  -- must then find a counterexample.
  SET_HAZARD_STALL : true;
  WRITE_SLOT_STALL : true;
  SPACE_STALL : true;
  SPARE_RULE : true;

type
  agent_t : scalarset(AGENT_COUNT);
  set_t : scalarset(SET_COUNT);
  tag_t : scalarset(TAG_COUNT);
  way_t : 0..WAY_COUNT-1;
  way_search_t : -1..WAY_COUNT-1;
  record_t : 0..RECORD_COUNT-1;
  ack_count_t : 0..AGENT_COUNT;

  state_t : enum { ST_I, ST_S, ST_E, ST_B };
  opcode_t : enum { OP_NONE, OP_RDS, OP_RDX, OP_EVN };
  response_t : enum { RSP_NONE, RSP_GS, RSP_GE, RSP_RTY, RSP_EACK };
  place_t : enum { AT_FREE, AT_SPARE, AT_PIPE, AT_OPEN, AT_PENDING, AT_READ };

  -- one pointer, so a second sharer turns the entry into broadcast
  entry_t : record
    tag : tag_t;
    state : state_t;
    busy : boolean;
    owner : agent_t;
  end;

  set_data_t : array [way_t] of entry_t;

  -- what a round needs at XR and at its completion
  round_t : record
    back_inv : boolean;
    granted : boolean;
    grant : response_t;
    agent : agent_t;
    set : set_t;
    tag : tag_t;
    way : way_t;
  end;

  -- request or completion op in the pipeline
  op_t : record
    valid : boolean;
    completion : boolean;
    opcode : opcode_t;
    agent : agent_t;
    set : set_t;
    tag : tag_t;
    round : round_t;
  end;

  inv_message_t : record
    number : record_t;
    targets : ack_count_t;
    round : round_t;
  end;

  request_queue_t : record
    count : 0..REQUEST_QUEUE;
    entry : array [0..REQUEST_QUEUE-1] of op_t;
  end;

  completion_queue_t : record
    count : 0..COMPLETION_QUEUE;
    entry : array [0..COMPLETION_QUEUE-1] of round_t;
  end;

  response_queue_t : record
    count : 0..RESPONSE_QUEUE;
  end;

  invalidation_queue_t : record
    count : 0..INVALIDATION_QUEUE;
    entry : array [0..INVALIDATION_QUEUE-1] of inv_message_t;
  end;

var
  -- macro and the shadow copy that every decision updates at once
  macro : array [set_t] of set_data_t;
  shadow : array [set_t] of set_data_t;

  -- pipeline registers: RD holds the op issued at the last edge
  rd : op_t;
  rd_data : set_data_t;
  lk : op_t;
  lk_data : set_data_t;
  dc : op_t;
  dc_write : boolean;
  dc_data : set_data_t;
  dc_response : response_t;
  dc_inv : boolean;
  dc_message : inv_message_t;

  request_queue : request_queue_t;
  completion_queue : completion_queue_t;
  response_queue : response_queue_t;
  invalidation_queue : invalidation_queue_t;
  cpl_ready : boolean;

  -- transaction table
  spare_valid : boolean;
  spare : record_t;
  place : array [record_t] of place_t;
  table : array [record_t] of round_t;
  counter : array [record_t] of ack_count_t;
  selected_valid : boolean;
  selected : round_t;

-- set functions

procedure ClearEntry(var e : entry_t);
begin
  undefine e;
  e.state := ST_I;
  e.busy := false;
end;

function Holds(e : entry_t; t : tag_t) : boolean;
begin
  if e.state = ST_I then
    return false;
  end;
  return e.tag = t;
end;

function FindHit(data : set_data_t; t : tag_t) : way_search_t;
begin
  for w : way_t do
    if Holds(data[w], t) then
      return w;
    end;
  end;
  return -1;
end;

function TargetWeight(e : entry_t) : 0..AGENT_COUNT+1;
begin
  if e.state = ST_B then
    return AGENT_COUNT + 1;
  end;
  return 1;
end;

procedure SetEntry(var e : entry_t; t : tag_t; s : state_t; a : agent_t);
begin
  e.tag := t;
  e.state := s;
  e.busy := false;
  e.owner := a;
end;

-- decision at DC

procedure Decide(op : op_t; var data : set_data_t; have_spare : boolean;
                 var write : boolean; var response : response_t;
                 var start : boolean; var message : inv_message_t);
var
  hit : way_search_t;
  free : way_search_t;
  victim : way_t;
  any_busy : boolean;
  w : way_t;
begin
  write := false;
  response := RSP_NONE;
  start := false;
  undefine message;

  -- completion
  if op.completion then
    w := op.round.way;
    if Holds(data[w], op.round.tag) & data[w].busy then
      write := true;
      if op.round.back_inv then
        ClearEntry(data[w]);
      elsif op.round.grant = RSP_GS then
        SetEntry(data[w], op.round.tag, ST_S, op.round.agent);
      else
        SetEntry(data[w], op.round.tag, ST_E, op.round.agent);
      end;
    end;
    if !op.round.back_inv & !op.round.granted then
      response := op.round.grant;
    end;
    return;
  end;

  hit := FindHit(data, op.tag);

  -- eviction notice
  if op.opcode = OP_EVN then
    response := RSP_EACK;
    if hit != -1 then
      w := hit;
      if !data[w].busy & data[w].state != ST_B & data[w].owner = op.agent then
        ClearEntry(data[w]);
        write := true;
      end;
    end;
    return;
  end;

  -- hit
  if hit != -1 then
    w := hit;
    if data[w].busy then
      response := RSP_RTY;
      return;
    end;
    if data[w].state = ST_B | data[w].owner != op.agent then
      if op.opcode = OP_RDS & data[w].state != ST_E then
        if data[w].state = ST_S then
          undefine data[w].owner;
          data[w].state := ST_B;
          write := true;
        end;
        response := RSP_GS;
      elsif have_spare | !SPARE_RULE then
        data[w].busy := true;
        write := true;
        start := true;
        message.round.back_inv := false;
        message.round.granted := false;
        message.round.grant := op.opcode = OP_RDS ? RSP_GS : RSP_GE;
        message.round.agent := op.agent;
        message.round.set := op.set;
        message.round.tag := op.tag;
        message.round.way := w;
        message.targets := 1;
      else
        response := RSP_RTY;
      end;
    elsif op.opcode = OP_RDS then
      if data[w].state = ST_E then
        data[w].state := ST_S;
        write := true;
      end;
      response := RSP_GS;
    else
      if data[w].state = ST_S then
        data[w].state := ST_E;
        write := true;
      end;
      response := RSP_GE;
    end;
    return;
  end;

  -- miss
  free := -1;
  any_busy := false;
  for v : way_t do
    if data[v].state = ST_I & free = -1 then
      free := v;
    end;
    if data[v].busy then
      any_busy := true;
    end;
  end;
  if free != -1 then
    w := free;
    SetEntry(data[w], op.tag, op.opcode = OP_RDS ? ST_S : ST_E, op.agent);
    write := true;
    response := op.opcode = OP_RDS ? RSP_GS : RSP_GE;
    return;
  end;
  response := RSP_RTY;
  if any_busy | (SPARE_RULE & !have_spare) then
    return;
  end;

  -- victim with the fewest targets, lowest way on a tie
  victim := 0;
  for v : way_t do
    if TargetWeight(data[v]) < TargetWeight(data[victim]) then
      victim := v;
    end;
  end;
  w := victim;
  data[w].busy := true;
  write := true;
  start := true;
  message.round.back_inv := true;
  message.round.granted := false;
  message.round.set := op.set;
  message.round.tag := data[w].tag;
  message.round.way := w;
  message.targets := data[w].state = ST_B ? AGENT_COUNT : 1;
end;

-- issue conditions

function SetBusy(s : set_t) : boolean;
begin
  return (rd.valid & rd.set = s) | (lk.valid & lk.set = s);
end;

function OpsInFlight() : 0..3;
begin
  return (rd.valid ? 1 : 0) + (lk.valid ? 1 : 0) + (dc.valid ? 1 : 0);
end;

function RequestsInFlight() : 0..3;
begin
  return (rd.valid & !rd.completion ? 1 : 0)
       + (lk.valid & !lk.completion ? 1 : 0)
       + (dc.valid & !dc.completion ? 1 : 0);
end;

function CanIssue(s : set_t; completion : boolean) : boolean;
begin
  if WRITE_SLOT_STALL & dc.valid then
    return false;
  end;
  if SET_HAZARD_STALL & SetBusy(s) then
    return false;
  end;
  if SPACE_STALL then
    if RESPONSE_QUEUE - response_queue.count <= OpsInFlight() then
      return false;
    end;
    if !completion & INVALIDATION_QUEUE - invalidation_queue.count <= RequestsInFlight() then
      return false;
    end;
  end;
  return true;
end;

procedure TakeAck(r : record_t);
begin
  assert place[r] = AT_OPEN & counter[r] > 0 "ack to a record that is not counting";
  counter[r] := counter[r] - 1;
  if counter[r] = 0 then
    place[r] := AT_PENDING;
  end;
end;

procedure ClearOp(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

-- initial state: sweep done

startstate "reset"
begin
  for s : set_t do
    for w : way_t do
      ClearEntry(macro[s][w]);
      ClearEntry(shadow[s][w]);
    end;
  end;
  ClearOp(rd);
  ClearOp(lk);
  ClearOp(dc);
  undefine rd_data;
  undefine lk_data;
  undefine dc_data;
  dc_write := false;
  dc_response := RSP_NONE;
  dc_inv := false;
  undefine dc_message;

  undefine request_queue;
  request_queue.count := 0;
  undefine completion_queue;
  completion_queue.count := 0;
  response_queue.count := 0;
  undefine invalidation_queue;
  invalidation_queue.count := 0;
  cpl_ready := true;

  spare_valid := false;
  undefine spare;
  for r : record_t do
    place[r] := AT_FREE;
    undefine table[r];
    counter[r] := 0;
  end;
  selected_valid := false;
  undefine selected;
end;

-- one clock edge; the parameters are the inputs of this cycle

ruleset opcode : opcode_t; agent : agent_t; set : set_t; tag : tag_t;
        response_pop : boolean; inv_pop : boolean;
        ack0 : -1..RECORD_COUNT-1; ack1 : -1..RECORD_COUNT-1 do

  rule "clock"
    (opcode = OP_NONE | request_queue.count < REQUEST_QUEUE)
    & (!response_pop | response_queue.count > 0)
    & (!inv_pop | invalidation_queue.count > 0)
    & (ack0 = -1 | (place[ack0] = AT_OPEN & counter[ack0] > 0))
    & (ack1 = -1 | (place[ack1] = AT_OPEN & counter[ack1] > 0))
    & (ack0 <= ack1)
    & (ack0 != ack1 | ack0 = -1 | counter[ack0] >= 2)
  ==>
  var
    issue : boolean;
    issued : op_t;
    issued_data : set_data_t;
    write : boolean;
    data : set_data_t;
    response : response_t;
    start : boolean;
    message : inv_message_t;
    r : record_t;
    old_spare_valid : boolean;
    old_place : array [record_t] of place_t;
    old_cpl_ready : boolean;
    free_found : boolean;
    pending_found : boolean;
  begin
    old_spare_valid := spare_valid;
    old_place := place;
    old_cpl_ready := cpl_ready;

    -- issue picks a completion first, then the request queue head
    issue := false;
    ClearOp(issued);
    if completion_queue.count > 0 then
      if CanIssue(completion_queue.entry[0].set, true) then
        issue := true;
        issued.valid := true;
        issued.completion := true;
        issued.set := completion_queue.entry[0].set;
        issued.round := completion_queue.entry[0];
      end;
    end;
    if !issue & request_queue.count > 0 then
      if CanIssue(request_queue.entry[0].set, false) then
        issue := true;
        issued := request_queue.entry[0];
      end;
    end;

    -- single-port macro
    assert !(issue & dc.valid & dc_write) "macro read and written in one cycle";
    if issue then
      issued_data := macro[issued.set];
    else
      undefine issued_data;
    end;

    -- WR: macro write and output queues
    if dc.valid then
      if dc_write then
        macro[dc.set] := dc_data;
      end;
      if dc_response != RSP_NONE then
        assert response_queue.count < RESPONSE_QUEUE "response queue overflow";
        response_queue.count := response_queue.count + 1;
      end;
      if dc_inv then
        assert invalidation_queue.count < INVALIDATION_QUEUE "invalidation queue overflow";
        invalidation_queue.entry[invalidation_queue.count] := dc_message;
        invalidation_queue.count := invalidation_queue.count + 1;
      end;
    end;

    -- XR: the response queue head leaves, the invalidation head sets its record
    if response_pop then
      response_queue.count := response_queue.count - 1;
    end;
    if inv_pop then
      message := invalidation_queue.entry[0];
      for i : 0..INVALIDATION_QUEUE-1 do
        if i < INVALIDATION_QUEUE-1 then
          invalidation_queue.entry[i] := invalidation_queue.entry[i+1];
        end;
      end;
      undefine invalidation_queue.entry[INVALIDATION_QUEUE-1];
      invalidation_queue.count := invalidation_queue.count - 1;
      r := message.number;
      assert place[r] = AT_PIPE "record written at XR twice";
      place[r] := AT_OPEN;
      table[r] := message.round;
      counter[r] := message.targets;
    end;

    -- acks, two to one record included
    if ack0 != -1 then
      TakeAck(ack0);
    end;
    if ack1 != -1 then
      TakeAck(ack1);
    end;

    -- completion issued from the queue
    if issue & issued.completion then
      for i : 0..COMPLETION_QUEUE-1 do
        if i < COMPLETION_QUEUE-1 then
          completion_queue.entry[i] := completion_queue.entry[i+1];
        end;
      end;
      undefine completion_queue.entry[COMPLETION_QUEUE-1];
      completion_queue.count := completion_queue.count - 1;
    end;

    -- completion delivered; its record returns to the free list
    if selected_valid then
      assert completion_queue.count < COMPLETION_QUEUE "completion queue overflow";
      completion_queue.entry[completion_queue.count] := selected;
      completion_queue.count := completion_queue.count + 1;
    end;
    for q : record_t do
      if place[q] = AT_READ then
        place[q] := AT_FREE;
      end;
    end;

    -- completion select: lowest pending record, read now, delivered next edge
    selected_valid := false;
    undefine selected;
    if old_cpl_ready then
      pending_found := false;
      for q : record_t do
        if !pending_found & old_place[q] = AT_PENDING then
          pending_found := true;
          r := q;
        end;
      end;
      if pending_found then
        selected_valid := true;
        selected := table[r];
        undefine table[r];
        place[r] := AT_READ;
      end;
    end;

    -- DC: decision from the registered read data
    if lk.valid then
      assert lk_data = shadow[lk.set] "stale read";
      data := lk_data;
      Decide(lk, data, old_spare_valid, write, response, start, message);
      shadow[lk.set] := data;
      if start then
        if SPARE_RULE then
          message.number := spare;
          assert place[spare] = AT_SPARE "spare record not held";
          place[spare] := AT_PIPE;
          spare_valid := false;
          undefine spare;
        else
          free_found := false;
          for q : record_t do
            if !free_found & place[q] = AT_FREE then
              free_found := true;
              message.number := q;
            end;
          end;
          assert free_found "no record for a round";
          place[message.number] := AT_PIPE;
        end;
      end;
      dc := lk;
      dc_write := write;
      dc_data := data;
      dc_response := response;
      dc_inv := start;
      if start then
        dc_message := message;
      else
        undefine dc_message;
      end;
    else
      ClearOp(dc);
      dc_write := false;
      undefine dc_data;
      dc_response := RSP_NONE;
      dc_inv := false;
      undefine dc_message;
    end;

    -- LK
    lk := rd;
    lk_data := rd_data;

    -- RD
    if issue then
      rd := issued;
      rd_data := issued_data;
    else
      ClearOp(rd);
      undefine rd_data;
    end;

    -- request queue: head leaves on issue, input written at the tail
    if issue & !issued.completion then
      for i : 0..REQUEST_QUEUE-1 do
        if i < REQUEST_QUEUE-1 then
          request_queue.entry[i] := request_queue.entry[i+1];
        end;
      end;
      undefine request_queue.entry[REQUEST_QUEUE-1];
      request_queue.count := request_queue.count - 1;
    end;
    if opcode != OP_NONE then
      request_queue.entry[request_queue.count].valid := true;
      request_queue.entry[request_queue.count].completion := false;
      request_queue.entry[request_queue.count].opcode := opcode;
      request_queue.entry[request_queue.count].agent := agent;
      request_queue.entry[request_queue.count].set := set;
      request_queue.entry[request_queue.count].tag := tag;
      request_queue.count := request_queue.count + 1;
    end;

    -- free list hands a spare to a bank without one
    if SPARE_RULE & !old_spare_valid then
      free_found := false;
      for q : record_t do
        if !free_found & old_place[q] = AT_FREE & place[q] = AT_FREE then
          free_found := true;
          r := q;
        end;
      end;
      if free_found then
        spare_valid := true;
        spare := r;
        place[r] := AT_SPARE;
      end;
    end;

    -- cpl_ready is registered from the occupancy after this edge, so at most
    -- one more completion (selected at this edge) can arrive unseen
    cpl_ready := COMPLETION_QUEUE - completion_queue.count >= COMPLETION_READY_FREE;
  end;

end;

-- records

invariant "spare register matches the table"
  forall r : record_t do
    (place[r] = AT_SPARE) = (spare_valid & spare = r)
  end;

invariant "only a counting record has acks to come"
  forall r : record_t do
    (place[r] = AT_OPEN) = (counter[r] > 0)
  end;

invariant "record in flight is in exactly one message"
  forall r : record_t do
    place[r] = AT_PIPE ->
      ((dc.valid & dc_inv & dc_message.number = r ? 1 : 0)
       + (invalidation_queue.count >= 1 & invalidation_queue.entry[0].number = r ? 1 : 0)
       + (INVALIDATION_QUEUE >= 2 & invalidation_queue.count >= 2 & invalidation_queue.entry[INVALIDATION_QUEUE-1].number = r ? 1 : 0)) = 1
  end;

-- every busy way is owned by exactly one round somewhere in the bank
invariant "busy way has one round"
  forall s : set_t do
    forall w : way_t do
      shadow[s][w].busy =
        (exists r : record_t do
           (place[r] = AT_OPEN | place[r] = AT_PENDING) & table[r].set = s & table[r].way = w
         end
         | (selected_valid & selected.set = s & selected.way = w)
         | (exists i : 0..COMPLETION_QUEUE-1 do
              i < completion_queue.count
              & completion_queue.entry[i].set = s & completion_queue.entry[i].way = w
            end)
         | (exists i : 0..INVALIDATION_QUEUE-1 do
              i < invalidation_queue.count
              & invalidation_queue.entry[i].round.set = s & invalidation_queue.entry[i].round.way = w
            end)
         | (dc.valid & dc_inv & dc_message.round.set = s & dc_message.round.way = w)
         | (rd.valid & rd.completion & rd.set = s & rd.round.way = w)
         | (lk.valid & lk.completion & lk.set = s & lk.round.way = w))
    end
  end;

invariant "counting round holds a busy way"
  forall r : record_t do
    (place[r] = AT_OPEN | place[r] = AT_PENDING) ->
      (shadow[table[r].set][table[r].way].busy
       & Holds(shadow[table[r].set][table[r].way], table[r].tag))
  end;

invariant "busy line is not free"
  forall s : set_t do
    forall w : way_t do
      shadow[s][w].busy -> shadow[s][w].state != ST_I
    end
  end;
