-- Tumbes-TXS message model: command lists, staging, grants, transmit, credit and parking

const
  QUEUE_COUNT : 3;
  CONNECTION_COUNT : 2;
  COMMAND_LIMIT : 3;
  QUEUES_PER_CONNECTION : 2;
  TRANSMIT_DEPTH : 2;
  THRESHOLD : 3;
  WINDOW : 4;

  -- A nonzero FAULT breaks one rule on purpose so that its check can be seen to fail.
  --   1  grant any staged command of a queue instead of its head only
  --   2  park returning queues again while their connection is returning
  --   3  make a connection eligible on credit return before its parked list has returned
  --   4  debit credit as the PDUs leave instead of at the grant
  --   5  never start returning a parked list when credit comes back
  FAULT : 0;

type
  queue_id : 0..QUEUE_COUNT-1;
  connection_id : 0..CONNECTION_COUNT-1;
  command_index : 0..COMMAND_LIMIT-1;
  command_count : 0..COMMAND_LIMIT;
  pdu_offset : 0..2;
  credit : 0..WINDOW;
  list_index : 0..QUEUES_PER_CONNECTION-1;
  list_count : 0..QUEUES_PER_CONNECTION;
  transmit_index : 0..TRANSMIT_DEPTH-1;
  transmit_count : 0..TRANSMIT_DEPTH;

  queue_place : enum { IDLE, SCHEDULED, PARKING, PARKED, RETURNING };

  grant_record : record
    queue : queue_id;
    command : command_index;
    debited : boolean;
  end;

  parked_list : record
    entries : array [list_index] of queue_id;
    length : list_count;
  end;

var
  -- queue state
  arrived : array [queue_id] of command_count;
  head : array [queue_id] of command_count;
  granted : array [queue_id] of array [command_index] of boolean;
  place : array [queue_id] of queue_place;

  -- staging, and the staged notices in flight to queue state
  staged : array [queue_id] of array [command_index] of boolean;
  notice : array [queue_id] of array [command_index] of boolean;

  -- transmit unit
  grants : array [transmit_index] of grant_record;
  grant_count : transmit_count;
  offset : pdu_offset;

  -- credit unit
  balance : array [connection_id] of credit;
  eligible : array [connection_id] of boolean;
  returning : array [connection_id] of boolean;
  returned : array [connection_id] of list_count;
  parked : array [connection_id] of parked_list;

  -- transport engine, which also checks the stream
  received_command : array [queue_id] of command_count;
  received_offset : array [queue_id] of pdu_offset;
  in_transport : array [connection_id] of credit;

-- Commands of the scenario
--   queue 0, connection 0: a split read in three parts A (2 PDUs), B (1 PDU), C (2 PDUs and the response)
--   queue 1, connection 0: one command of 1 PDU and a response
--   queue 2, connection 1: 2 PDUs and a response, then 1 PDU and a response

function connection_of(q : queue_id) : connection_id;
begin
  if q = 2 then
    return 1;
  end;
  return 0;
end;

function commands_of(q : queue_id) : command_count;
begin
  if q = 0 then
    return 3;
  elsif q = 1 then
    return 1;
  end;
  return 2;
end;

function pdus_of(q : queue_id; k : command_index) : pdu_offset;
begin
  if (q = 0 & k != 1) | (q = 2 & k = 0) then
    return 2;
  end;
  return 1;
end;

function response_of(q : queue_id; k : command_index) : boolean;
begin
  return q != 0 | k = 2;
end;

function units_of(q : queue_id; k : command_index) : credit;
begin
  if response_of(q, k) then
    return pdus_of(q, k) + 1;
  end;
  return pdus_of(q, k);
end;

function head_staged(q : queue_id) : boolean;
begin
  return head[q] < arrived[q] & staged[q][head[q]];
end;

function any_ready(q : queue_id) : boolean;
begin
  return exists k : command_index do k < arrived[q] & staged[q][k] & !granted[q][k] end;
end;

function list_holds(c : connection_id; q : queue_id) : boolean;
begin
  for i : list_index do
    if i < parked[c].length & parked[c].entries[i] = q then
      return true;
    end;
  end;
  return false;
end;

function queues_on(c : connection_id) : list_count;
var
  count : list_count;
begin
  count := 0;
  for q : queue_id do
    if connection_of(q) = c then
      count := count + 1;
    end;
  end;
  return count;
end;

function units_waiting(c : connection_id) : 0..WINDOW * 2;
var
  total : 0..WINDOW * 2;
begin
  total := 0;
  for i : transmit_index do
    if i < grant_count & connection_of(grants[i].queue) = c & grants[i].debited then
      total := total + units_of(grants[i].queue, grants[i].command);
      if i = 0 then
        total := total - offset;
      end;
    end;
  end;
  return total;
end;

function all_sent() : boolean;
begin
  for q : queue_id do
    if received_command[q] != commands_of(q) then
      return false;
    end;
  end;
  return true;
end;

procedure debit(c : connection_id; units : credit);
begin
  assert balance[c] >= units "credit balance below zero";
  balance[c] := balance[c] - units;
  eligible[c] := balance[c] >= THRESHOLD;
end;

procedure credit_arrives(c : connection_id; units : credit);
begin
  balance[c] := balance[c] + units;
  if !eligible[c] & !returning[c] & balance[c] >= THRESHOLD then
    if parked[c].length = 0 | FAULT = 3 then
      eligible[c] := true;
    elsif FAULT != 5 then
      returning[c] := true;
      returned[c] := 0;
    end;
  end;
end;

startstate
begin
  for q : queue_id do
    arrived[q] := 0;
    head[q] := 0;
    place[q] := IDLE;
    received_command[q] := 0;
    received_offset[q] := 0;
    for k : command_index do
      staged[q][k] := false;
      notice[q][k] := false;
      granted[q][k] := false;
    end;
  end;

  for i : transmit_index do
    undefine grants[i];
  end;
  grant_count := 0;
  undefine offset;

  for c : connection_id do
    balance[c] := WINDOW;
    eligible[c] := true;
    returning[c] := false;
    undefine returned[c];
    in_transport[c] := 0;
    undefine parked[c].entries;
    parked[c].length := 0;
  end;
end;

-- Command link

ruleset q : queue_id do
  rule "command arrives"
    arrived[q] < commands_of(q)
  ==>
  begin
    arrived[q] := arrived[q] + 1;
  end;
end;

-- Payload from the data mover. One queue's payload lands in command order, except
-- for the split read, whose parts may land in any order.

ruleset q : queue_id; k : command_index do
  rule "payload lands"
    k < arrived[q] & !staged[q][k] & (q = 0 | k = 0 | staged[q][k - 1])
  ==>
  begin
    staged[q][k] := true;
    notice[q][k] := true;
  end;
end;

ruleset q : queue_id; k : command_index do
  rule "staged notice"
    notice[q][k]
  ==>
  begin
    notice[q][k] := false;
    if FAULT = 1 then
      if place[q] = IDLE & !granted[q][k] then
        place[q] := SCHEDULED;
      end;
    elsif k = head[q] & place[q] = IDLE then
      place[q] := SCHEDULED;
    end;
  end;
end;

-- Scheduler

ruleset q : queue_id; k : command_index do
  rule "grant"
    place[q] = SCHEDULED & eligible[connection_of(q)] & grant_count < TRANSMIT_DEPTH
    & k < arrived[q] & staged[q][k] & !granted[q][k] & (k = head[q] | FAULT = 1)
  ==>
  var
    c : connection_id;
  begin
    c := connection_of(q);
    grants[grant_count].queue := q;
    grants[grant_count].command := k;
    grants[grant_count].debited := FAULT != 4;
    if grant_count = 0 then
      offset := 0;
    end;
    grant_count := grant_count + 1;
    if FAULT != 4 then
      debit(c, units_of(q, k));
    end;

    granted[q][k] := true;
    while head[q] < arrived[q] & granted[q][head[q]] do
      head[q] := head[q] + 1;
    end;
    if !head_staged(q) & (FAULT != 1 | !any_ready(q)) then
      place[q] := IDLE;
    end;
  end;
end;

ruleset q : queue_id do
  rule "park"
    place[q] = SCHEDULED & !eligible[connection_of(q)]
    & (!returning[connection_of(q)] | FAULT = 2)
  ==>
  begin
    place[q] := PARKING;
  end;
end;

ruleset q : queue_id do
  rule "return reaches scheduler"
    place[q] = RETURNING
  ==>
  begin
    place[q] := SCHEDULED;
  end;
end;

-- Credit unit

ruleset q : queue_id do
  rule "park reaches credit unit"
    place[q] = PARKING
  ==>
  var
    c : connection_id;
  begin
    c := connection_of(q);
    if eligible[c] then
      place[q] := RETURNING;
    else
      assert parked[c].length < QUEUES_PER_CONNECTION "parked list overflow";
      parked[c].entries[parked[c].length] := q;
      parked[c].length := parked[c].length + 1;
      place[q] := PARKED;
    end;
  end;
end;

ruleset c : connection_id do
  rule "unpark"
    returning[c] & parked[c].length > 0
  ==>
  var
    q : queue_id;
  begin
    q := parked[c].entries[0];
    for i : list_index do
      if i + 1 < parked[c].length then
        parked[c].entries[i] := parked[c].entries[i + 1];
      end;
    end;
    parked[c].length := parked[c].length - 1;
    undefine parked[c].entries[parked[c].length];
    place[q] := RETURNING;

    assert returned[c] < queues_on(c) "connection returned more queues than it holds";
    returned[c] := returned[c] + 1;
    if parked[c].length = 0 then
      returning[c] := false;
      undefine returned[c];
      eligible[c] := true;
    end;
  end;
end;

-- The transport returns one unit at a time, which reaches every balance that a larger
-- return would.

ruleset c : connection_id do
  rule "credit return"
    in_transport[c] > 0
  ==>
  begin
    in_transport[c] := in_transport[c] - 1;
    credit_arrives(c, 1);
  end;
end;

-- Transmit unit and transport engine

rule "PDU leaves"
  grant_count > 0
==>
var
  q : queue_id;
  k : command_index;
  c : connection_id;
  last : boolean;
begin
  q := grants[0].queue;
  k := grants[0].command;
  c := connection_of(q);

  if !grants[0].debited then
    debit(c, 1);
  end;
  in_transport[c] := in_transport[c] + 1;

  if received_command[q] != k then
    error "command sent out of its queue's order";
  end;
  if offset < pdus_of(q, k) then
    if received_offset[q] != offset then
      error "data PDU out of offset order";
    end;
    received_offset[q] := offset + 1;
  else
    if !response_of(q, k) | received_offset[q] != pdus_of(q, k) then
      error "response before the last data PDU";
    end;
  end;

  last := offset + 1 = units_of(q, k);
  if last then
    received_command[q] := received_command[q] + 1;
    received_offset[q] := 0;
    for i : transmit_index do
      if i + 1 < grant_count then
        grants[i] := grants[i + 1];
      end;
    end;
    grant_count := grant_count - 1;
    undefine grants[grant_count];
    if grant_count = 0 then
      undefine offset;
    else
      offset := 0;
    end;
  else
    offset := offset + 1;
  end;
end;

rule "all sent"
  all_sent()
==>
begin
end;

-- Checks

invariant "credit conserved"
  forall c : connection_id do
    balance[c] + in_transport[c] + units_waiting(c) = WINDOW | FAULT = 4
  end;

invariant "eligible only with an empty parked list"
  forall c : connection_id do
    eligible[c] -> (parked[c].length = 0 & !returning[c] & balance[c] >= THRESHOLD)
  end;

invariant "parked queues are on their connection's list"
  forall q : queue_id do
    (place[q] = PARKED) = list_holds(connection_of(q), q)
  end;

invariant "scheduled queue has its head staged"
  forall q : queue_id do
    (place[q] != IDLE) -> (head_staged(q) | FAULT = 1)
  end;

liveness "every command is eventually sent"
  all_sent();

cover "a later part of the split read lands first"
  staged[0][2] & !staged[0][0];

cover "two queues parked on one connection"
  parked[0].length = 2;

cover "a park is in flight while its connection returns"
  returning[0] & exists q : queue_id do place[q] = PARKING end;
