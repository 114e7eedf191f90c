-- Tumbes-TXS message model: command lists, fetch credit, staging, grants, transmit, credit and parking

const
  QUEUE_COUNT : 4;
  CONNECTION_COUNT : 3;
  COMMAND_LIMIT : 3;
  QUEUES_PER_CONNECTION : 2;
  COMMANDS_PER_CONNECTION : 4;
  TRANSMIT_DEPTH : 2;
  THRESHOLD : 3;
  WINDOW_LIMIT : 6;

  -- A nonzero FAULT breaks one rule on purpose so that its check can be seen to fail.
  --   1  grant any staged command of a queue instead of its head only
  --   2  park returning queues again while their connection is returning
  --   3  make a connection eligible on credit return before its parked list has returned
  --   4  debit credit as the PDUs leave instead of at the grant
  --   5  never start returning a parked list when credit comes back
  --   6  announce the whole balance less R, without the reserve
  --   7  forget a return or charge back that arrives while its connection's announcement is in flight
  --   8  take a grant's charge back from R twice
  --   9  the data mover starts a packet without fetch balance
  --  10  as 7, run without the deadlock search so that the liveness checks meet it
  --  11  grant no command of a connection whose peer has stopped, without the deadlock search
  FAULT : 0;

type
  queue_id : 0..QUEUE_COUNT-1;
  connection_id : 0..CONNECTION_COUNT-1;
  command_index : 0..COMMAND_LIMIT-1;
  command_count : 0..COMMAND_LIMIT;
  pdu_offset : 0..2;
  credit : 0..WINDOW_LIMIT;
  fetch_credit : -2 * WINDOW_LIMIT..WINDOW_LIMIT;
  wait_index : 0..COMMANDS_PER_CONNECTION-1;
  wait_count : 0..COMMANDS_PER_CONNECTION;
  list_index : 0..QUEUES_PER_CONNECTION-1;
  list_count : 0..QUEUES_PER_CONNECTION;
  transmit_index : 0..TRANSMIT_DEPTH-1;
  transmit_count : 0..TRANSMIT_DEPTH;

  queue_place : enum { IDLE, SCHEDULED, PARKING, PARKED, RETURNING };

  -- In BREACH the data mover lands payload without fetch balance, as in the model before fetch
  -- credit. SHARED runs the same commands with fetch credit. READING and STOPPING run queues 2
  -- and 3 with fetch credit, and in STOPPING connection 2's peer may stop reading for good.
  run_mode : enum { BREACH, SHARED, READING, STOPPING };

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
  mode : run_mode;

  -- queue state
  arrived : array [queue_id] of command_count;
  head : array [queue_id] of command_count;
  granted : array [queue_id] of array [command_index] of boolean;
  place : array [queue_id] of queue_place;

  -- data mover: commands waiting in acceptance order per connection, and its fetch balances
  waiting : array [connection_id] of array [wait_index] of queue_id;
  waiting_count : array [connection_id] of wait_count;
  fetched : array [queue_id] of command_count;
  fetch_balance : array [connection_id] of fetch_credit;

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

  -- fetch credit in the credit unit, and the kind-4 words on their way to the data mover
  announced : array [connection_id] of credit;
  pending : array [connection_id] of boolean;
  announcement : array [connection_id] of credit;

  -- transport engine, which also checks the stream
  received_command : array [queue_id] of command_count;
  received_offset : array [queue_id] of pdu_offset;
  in_transport : array [connection_id] of credit;
  stopped : boolean;

-- Commands of the scenario
--   queue 0, connection 0: a split read in three parts A (2 PDUs), B (1 PDU), C (2 PDUs and the response)
--   queue 1, connection 0: one command of 1 PDU and a response
--   queue 2, connection 1: 2 PDUs and a response, then 1 PDU and a response
--   queue 3, connection 2: 1 PDU whose response rides in the PDU, then 1 PDU and a response

function connection_of(q : queue_id) : connection_id;
begin
  if q = 2 then
    return 1;
  elsif q = 3 then
    return 2;
  end;
  return 0;
end;

function commands_of(q : queue_id) : command_count;
begin
  if mode = READING | mode = STOPPING then
    if q = 2 | q = 3 then
      return 2;
    end;
    return 0;
  elsif q = 0 then
    return 3;
  elsif q = 1 then
    return 1;
  elsif q = 2 then
    return 2;
  end;
  return 0;
end;

function connection_used(c : connection_id) : boolean;
begin
  return exists q : queue_id do connection_of(q) = c & commands_of(q) > 0 end;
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
  return q = 1 | q = 2 | (q = 0 & k = 2) | (q = 3 & k = 1);
end;

-- A window must cover the threshold and the largest charge for the data mover to fetch every command.
function window_of(c : connection_id) : credit;
begin
  if mode = BREACH then
    return 4;
  elsif c = 2 then
    return 5;
  end;
  return 6;
end;

function keeps_rule() : boolean;
begin
  return mode != BREACH;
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

function units_waiting(c : connection_id) : 0..WINDOW_LIMIT * 2;
var
  total : 0..WINDOW_LIMIT * 2;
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

-- Charges of commands that the data mover has started and the scheduler has not granted
function charges_out(c : connection_id) : 0..WINDOW_LIMIT * 3;
var
  total : 0..WINDOW_LIMIT * 3;
begin
  total := 0;
  for q : queue_id do
    if connection_of(q) = c then
      for k : command_index do
        if k < fetched[q] & !granted[q][k] then
          total := total + units_of(q, k);
        end;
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

function reading_peers_done() : boolean;
begin
  for q : queue_id do
    if connection_of(q) != 2 & received_command[q] != commands_of(q) then
      return false;
    end;
  end;
  return true;
end;

function fetched_all_sent() : boolean;
begin
  for q : queue_id do
    if received_command[q] != fetched[q] then
      return false;
    end;
  end;
  return true;
end;

-- Every return and charge back marks its connection for an announcement.
procedure mark_pending(c : connection_id);
begin
  if keeps_rule() & ((FAULT != 7 & FAULT != 10) | announcement[c] = 0) then
    pending[c] := true;
  end;
end;

procedure debit(c : connection_id; units : credit);
begin
  assert balance[c] >= units "credit balance below zero";
  balance[c] := balance[c] - units;
  eligible[c] := balance[c] >= THRESHOLD;
end;

procedure take_from_announced(c : connection_id; charge : credit);
begin
  if announced[c] >= charge then
    announced[c] := announced[c] - charge;
  else
    announced[c] := 0;
  end;
end;

-- The grant takes its charge back from R, saturating at 0.
procedure charge_back(c : connection_id; charge : credit);
begin
  if keeps_rule() then
    take_from_announced(c, charge);
    if FAULT = 8 then
      take_from_announced(c, charge);
    end;
    mark_pending(c);
  end;
end;

procedure credit_arrives(c : connection_id; units : credit);
begin
  balance[c] := balance[c] + units;
  mark_pending(c);
  if !eligible[c] & !returning[c] & balance[c] >= THRESHOLD then
    if parked[c].length = 0 | FAULT = 3 then
      eligible[c] := true;
    elsif FAULT != 5 then
      returning[c] := true;
      returned[c] := 0;
    end;
  end;
end;

ruleset start_mode : run_mode do
startstate
begin
  mode := start_mode;
  stopped := false;

  for q : queue_id do
    arrived[q] := 0;
    head[q] := 0;
    place[q] := IDLE;
    fetched[q] := 0;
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
    balance[c] := window_of(c);
    eligible[c] := true;
    returning[c] := false;
    undefine returned[c];
    in_transport[c] := 0;
    undefine parked[c].entries;
    parked[c].length := 0;
    undefine waiting[c];
    waiting_count[c] := 0;
    fetch_balance[c] := 0;
    announced[c] := 0;
    pending[c] := keeps_rule() & connection_used(c);
    announcement[c] := 0;
  end;
end;
end;

-- Command link

ruleset q : queue_id do
  rule "command arrives"
    arrived[q] < commands_of(q)
  ==>
  var
    c : connection_id;
  begin
    arrived[q] := arrived[q] + 1;

    if keeps_rule() then
      c := connection_of(q);
      waiting[c][waiting_count[c]] := q;
      waiting_count[c] := waiting_count[c] + 1;
    end;
  end;
end;

-- Data mover. It spends its fetch balance on one connection's commands in the order they
-- were accepted, and subtracts the charge when the packet starts.

ruleset c : connection_id do
  rule "packet starts"
    waiting_count[c] > 0
    & (FAULT = 9 | fetch_balance[c] >= units_of(waiting[c][0], fetched[waiting[c][0]]))
  ==>
  var
    q : queue_id;
  begin
    q := waiting[c][0];
    fetch_balance[c] := fetch_balance[c] - units_of(q, fetched[q]);
    fetched[q] := fetched[q] + 1;

    for i : wait_index do
      if i + 1 < waiting_count[c] then
        waiting[c][i] := waiting[c][i + 1];
      end;
    end;
    waiting_count[c] := waiting_count[c] - 1;
    undefine waiting[c][waiting_count[c]];
  end;
end;

ruleset c : connection_id do
  rule "fetch credit reaches the data mover"
    announcement[c] > 0
  ==>
  begin
    fetch_balance[c] := fetch_balance[c] + announcement[c];
    announcement[c] := 0;
  end;
end;

-- Payload lands after its packet has started, or in BREACH after its command has arrived.
-- One queue's payload lands in command order, except for the split read, whose parts may
-- land in any order.

ruleset q : queue_id; k : command_index do
  rule "payload lands"
    (k < fetched[q] | !keeps_rule() & k < arrived[q])
    & !staged[q][k] & (q = 0 | k = 0 | staged[q][k - 1])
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
    & (FAULT != 11 | !stopped | connection_of(q) != 2)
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
    charge_back(c, units_of(q, k));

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

-- Announcements go to pending connections in any order, which covers every round robin
-- position. A is computed and added to R in the step that builds the word.

ruleset c : connection_id do
  rule "announce fetch credit"
    keeps_rule() & pending[c] & announcement[c] = 0
  ==>
  var
    amount : -WINDOW_LIMIT..WINDOW_LIMIT;
  begin
    pending[c] := false;
    if FAULT = 6 then
      amount := balance[c] - announced[c];
    else
      amount := balance[c] - announced[c] - THRESHOLD;
    end;
    if amount > 0 then
      announced[c] := announced[c] + amount;
      announcement[c] := amount;
    end;
  end;
end;

-- The transport returns one unit at a time, which reaches every balance that a larger
-- return would. Connection 2's peer may stop reading for good when the mode allows it.

ruleset c : connection_id do
  rule "credit return"
    in_transport[c] > 0 & !(c = 2 & stopped)
  ==>
  begin
    in_transport[c] := in_transport[c] - 1;
    credit_arrives(c, 1);
  end;
end;

rule "peer of connection 2 stops reading"
  mode = STOPPING & !stopped
==>
begin
  stopped := true;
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

-- A stopped peer leaves its connection's unfetched commands behind for good.
rule "nothing left to send"
  all_sent() | (stopped & reading_peers_done() & fetched_all_sent())
==>
begin
end;

-- Checks

invariant "credit conserved"
  forall c : connection_id do
    balance[c] + in_transport[c] + units_waiting(c) = window_of(c) | FAULT = 4
  end;

invariant "balance - R covers the threshold"
  forall c : connection_id do
    (keeps_rule() & announced[c] > 0) -> balance[c] >= announced[c] + THRESHOLD | FAULT = 4
  end;

-- R may run high, never low. It is exact while the data mover keeps the rule, and the
-- saturating charge back lets it run high when the data mover overdraws.
invariant "R covers the fetch credit held or spent"
  forall c : connection_id do
    keeps_rule()
    -> announced[c] >= fetch_balance[c] + announcement[c] + charges_out(c)
  end;

invariant "a fetched command's connection is eligible"
  forall q : queue_id do
    forall k : command_index do
      (keeps_rule() & k < fetched[q] & !granted[q][k]) -> eligible[connection_of(q)]
    end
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

liveness "commands of reading peers are all sent"
  reading_peers_done();

liveness "every command is eventually sent"
  all_sent() | mode = STOPPING;

liveness "every fetched command leaves"
  fetched_all_sent() | mode = BREACH;

cover "a later part of the split read lands first"
  staged[0][2] & !staged[0][0];

cover "two queues parked on one connection"
  parked[0].length = 2;

cover "a park is in flight while its connection returns"
  returning[0] & exists q : queue_id do place[q] = PARKING end;

cover "a part of the split read lands first under fetch credit"
  keeps_rule() & staged[0][1] & !staged[0][0];

cover "a return meets an announcement in flight"
  keeps_rule() & announcement[1] > 0 & balance[1] > announced[1] + THRESHOLD;

cover "a command waits for fetch balance"
  keeps_rule() & waiting_count[0] > 0 & fetch_balance[0] < units_of(waiting[0][0], fetched[waiting[0][0]]);

cover "the peer stops with a command fetched"
  stopped & in_transport[2] > 0 & fetched[3] > received_command[3];
