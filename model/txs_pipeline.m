-- Tumbes-TXS fairness loop, one rule firing per sched_clk cycle

const
  ENTRY_COUNT : 2;
  QUEUE_COUNT : 4;
  CONNECTION_COUNT : 2;
  COMMAND_LIMIT : 4;
  LIST_LIMIT : 2;
  TAG_LIMIT : 15;
  THRESHOLD : 289;
  WINDOW : 300;
  BUILD_READS : 2;

  -- A nonzero FAULT breaks one rule on purpose so that its check can be seen to fail.
  --   1  debit the grant in the search after its update step
  --   2  return a parked queue with its old tag instead of max(V, old tag)
  --   3  no bypass from the refill read data to the update step
  --   4  the prefetched calendar head enters the table only in place of a winner
  --   5  the refill writes its entry even when the entry has changed hands
  --   6  the park port decides after the eligibility update of the same cycle
  --   7  swap a winner out for a prefetched calendar head whose connection is ineligible
  FAULT : 0;

type
  entry_id : 0..ENTRY_COUNT-1;
  queue_id : 0..QUEUE_COUNT-1;
  connection_id : 0..CONNECTION_COUNT-1;
  command_index : 0..COMMAND_LIMIT-1;
  command_count : 0..COMMAND_LIMIT;
  list_index : 0..LIST_LIMIT-1;
  list_count : 0..LIST_LIMIT;
  tag_value : 0..TAG_LIMIT;
  beat_count : -WINDOW..WINDOW;
  read_count : 0..BUILD_READS;
  entry_flags : array [entry_id] of boolean;
  connection_flags : array [connection_id] of boolean;

  queue_place : enum { IDLE, WAITING, TABLE, CALENDAR, PREFETCH, PARKED, DONE };

  command_ref : record
    queue : queue_id;
    index : command_index;
  end;

  table_entry : record
    valid : boolean;
    queue : queue_id;
    start : tag_value;
    first : command_ref;
    second : command_ref;
  end;

  refill_stage : record
    valid : boolean;
    entry : entry_id;
    command : command_ref;
  end;

  prefetch_entry : record
    valid : boolean;
    queue : queue_id;
    start : tag_value;
    reads : read_count;
  end;

  parked_list : record
    entries : array [list_index] of queue_id;
    length : list_count;
  end;

var
  update_phase : boolean;
  winner_valid : boolean;
  winner : entry_id;
  virtual_time : tag_value;

  -- active-flow table and refill chain
  table : array [entry_id] of table_entry;
  refill_address : refill_stage;
  refill_data : refill_stage;

  -- queue state, staged flags and the calendar
  place : array [queue_id] of queue_place;
  staged : array [queue_id] of command_count;
  granted : array [queue_id] of command_count;
  finish : array [queue_id] of tag_value;
  held_tag : array [queue_id] of tag_value;
  prefetch : prefetch_entry;

  -- credit unit
  balance : array [connection_id] of beat_count;
  outstanding : beat_count;
  eligible : array [connection_id] of boolean;
  returning : array [connection_id] of boolean;
  parked : array [connection_id] of parked_list;
  late_debit : beat_count;
  late_connection : connection_id;

  -- checks
  streak : 0..3;
  served_again : boolean;

-- Scenario
--   queue 0, connection 0: four one-beat commands, tag increment 1
--   queue 1, connection 1: two commands of 289 beats, staged at the start, tag increment 2
--   queue 2, connection 1: two one-beat commands, tag increment 1
--   queue 3, connection 0: two one-beat commands, tag increment 2
-- The payload of queues 0, 2 and 3 lands in command order, at most one command a cycle.
-- Both connections start at 300 beats. Only connection 1 gets its credit back.

function connection_of(q : queue_id) : connection_id;
begin
  if q = 0 | q = 3 then
    return 0;
  end;
  return 1;
end;

function commands_of(q : queue_id) : command_count;
begin
  if q = 0 then
    return 4;
  end;
  return 2;
end;

function beats_of(q : queue_id) : beat_count;
begin
  if q = 1 then
    return 289;
  end;
  return 1;
end;

function increment_of(q : queue_id) : tag_value;
begin
  if q = 1 | q = 3 then
    return 2;
  end;
  return 1;
end;

function later(a : tag_value; b : tag_value) : tag_value;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function head_staged(q : queue_id) : boolean;
begin
  return granted[q] < staged[q];
end;

function all_granted() : boolean;
begin
  for q : queue_id do
    if granted[q] != commands_of(q) then
      return false;
    end;
  end;
  return true;
end;

function entry_holds(e : entry_id; q : queue_id) : boolean;
begin
  return table[e].valid & table[e].queue = q;
end;

procedure clear_refill(var stage : refill_stage);
begin
  stage.valid := false;
  undefine stage.entry;
  undefine stage.command;
end;

procedure clear_entry(e : entry_id);
begin
  table[e].valid := false;
  undefine table[e].queue;
  undefine table[e].start;
  undefine table[e].first;
  undefine table[e].second;
end;

-- A complete entry holds the queue's head and, if the queue has one, the command after it.
procedure write_entry(e : entry_id; q : queue_id; start : tag_value);
begin
  table[e].valid := true;
  table[e].queue := q;
  table[e].start := start;
  table[e].first.queue := q;
  table[e].first.index := granted[q];
  if granted[q] + 1 < commands_of(q) then
    table[e].second.queue := q;
    table[e].second.index := granted[q] + 1;
  else
    undefine table[e].second;
  end;
  place[q] := TABLE;
  undefine held_tag[q];
end;

procedure to_calendar(q : queue_id; start : tag_value);
begin
  place[q] := CALENDAR;
  held_tag[q] := start;
end;

procedure park_queue(q : queue_id; start : tag_value);
var
  c : connection_id;
begin
  c := connection_of(q);
  assert parked[c].length < LIST_LIMIT "parked list overflow";
  parked[c].entries[parked[c].length] := q;
  parked[c].length := parked[c].length + 1;
  place[q] := PARKED;
  held_tag[q] := start;
end;

-- Park port: one table entry of an ineligible connection a cycle
procedure park_port(eligible_before : connection_flags; free_before : entry_flags; var touched : entry_flags);
var
  parked_one : boolean;
  q : queue_id;
  c : connection_id;
begin
  parked_one := false;
  for e : entry_id do
    if !parked_one & table[e].valid & !free_before[e] then
      q := table[e].queue;
      c := connection_of(q);
      if !eligible_before[c] & !returning[c] then
        park_queue(q, table[e].start);
        clear_entry(e);
        touched[e] := true;
        parked_one := true;
      end;
    end;
  end;
end;

-- Second write port: a free entry if there is one, else the calendar when the tag is
-- not below the largest tag of the entries that no other port writes in this cycle,
-- else that largest entry moves to the calendar.
procedure insert_queue(q : queue_id; start : tag_value; free_at_start : entry_flags; touched : entry_flags);
var
  largest : entry_id;
  found : boolean;
begin
  found := false;
  for e : entry_id do
    if !found & free_at_start[e] then
      write_entry(e, q, start);
      found := true;
    end;
  end;
  if !found then
    for e : entry_id do
      if table[e].valid & !touched[e] & (!found | table[e].start > table[largest].start) then
        largest := e;
        found := true;
      end;
    end;
    if !found | start >= table[largest].start then
      to_calendar(q, start);
    else
      to_calendar(table[largest].queue, table[largest].start);
      write_entry(largest, q, start);
    end;
  end;
end;

startstate
begin
  update_phase := false;
  winner_valid := false;
  undefine winner;
  virtual_time := 0;

  for e : entry_id do
    clear_entry(e);
  end;
  clear_refill(refill_address);
  clear_refill(refill_data);

  for q : queue_id do
    granted[q] := 0;
    finish[q] := 0;
    undefine held_tag[q];
    if q = 1 then
      staged[q] := commands_of(q);
      place[q] := WAITING;
    else
      staged[q] := 0;
      place[q] := IDLE;
    end;
  end;
  prefetch.valid := false;
  undefine prefetch.queue;
  undefine prefetch.start;
  undefine prefetch.reads;

  for c : connection_id do
    balance[c] := WINDOW;
    eligible[c] := true;
    returning[c] := false;
    parked[c].length := 0;
    undefine parked[c].entries;
  end;
  outstanding := 0;
  late_debit := 0;
  undefine late_connection;
  streak := 0;
  served_again := false;
end;

ruleset landing : 0..QUEUE_COUNT; credit_back : boolean do
  rule "cycle"
    (landing = QUEUE_COUNT | staged[landing] < commands_of(landing))
    & (!credit_back | outstanding > 0)
  ==>
  var
    time_before : tag_value;
    eligible_before : connection_flags;
    free_before : entry_flags;
    touched : entry_flags;
    port_busy : boolean;
    refill_write : refill_stage;
    best : entry_id;
    found : boolean;
    e : entry_id;
    q : queue_id;
    c : connection_id;
    next_start : tag_value;
    next_refill : refill_stage;
    debit : beat_count;
    debit_connection : connection_id;
    granted_queue : queue_id;
    any_grant : boolean;
    written : boolean;
  begin
    time_before := virtual_time;
    for i : connection_id do
      eligible_before[i] := eligible[i];
    end;
    for i : entry_id do
      free_before[i] := !table[i].valid;
      touched[i] := false;
    end;

    -- refill chain: the address stage reads the context port, the data stage writes the entry
    port_busy := refill_address.valid;
    refill_write := refill_data;
    refill_data := refill_address;
    clear_refill(next_refill);
    debit := 0;
    undefine debit_connection;
    any_grant := false;
    undefine granted_queue;

    -- late debit of the previous update step
    if late_debit > 0 then
      debit := late_debit;
      debit_connection := late_connection;
      late_debit := 0;
      undefine late_connection;
    end;

    if !update_phase then

      -- search
      found := false;
      undefine best;
      for i : entry_id do
        if table[i].valid & eligible[connection_of(table[i].queue)] then
          assert !isundefined(table[i].first.index) "table entry without its first command";
          if !found | later(virtual_time, table[i].start) < later(virtual_time, table[best].start) then
            best := i;
            found := true;
          end;
        end;
      end;
      assert found | !served_again "no grant in the turn after a queue that still has work";
      winner_valid := found;
      if found then
        winner := best;
      else
        undefine winner;
      end;

    elsif winner_valid then

      -- update
      e := winner;
      q := table[e].queue;
      c := connection_of(q);
      assert table[e].valid "winner entry lost before its update step";
      touched[e] := true;
      assert table[e].first.queue = q & table[e].first.index = granted[q] "granted command is not the queue's head";
      granted[q] := granted[q] + 1;
      any_grant := true;
      granted_queue := q;

      virtual_time := later(virtual_time, table[e].start);
      finish[q] := table[e].start + increment_of(q);
      next_start := later(virtual_time, finish[q]);

      if FAULT = 1 then
        late_debit := beats_of(q);
        late_connection := c;
      else
        debit := beats_of(q);
        debit_connection := c;
      end;

      -- The third command's read data is registered in this cycle but not yet written to
      -- the entry, so a queue that wins twice in a row takes it from the refill register.
      if isundefined(table[e].second.index) & refill_write.valid & refill_write.entry = e
         & refill_write.command.queue = q & FAULT != 3 then
        table[e].second := refill_write.command;
        clear_refill(refill_write);
      end;

      if !isundefined(table[e].second.index) & table[e].second.index < staged[q] then
        if prefetch.valid & prefetch.reads = BUILD_READS & next_start > prefetch.start
           & (eligible[connection_of(prefetch.queue)] | FAULT = 7) then
          to_calendar(q, next_start);
          write_entry(e, prefetch.queue, later(virtual_time, prefetch.start));
          prefetch.valid := false;
          undefine prefetch.queue;
          undefine prefetch.start;
          undefine prefetch.reads;
        else
          table[e].start := next_start;
          table[e].first := table[e].second;
          undefine table[e].second;
          if table[e].first.index + 1 < commands_of(q) then
            next_refill.valid := true;
            next_refill.entry := e;
            next_refill.command.queue := q;
            next_refill.command.index := table[e].first.index + 1;
          end;
        end;
      else
        clear_entry(e);
        if granted[q] = commands_of(q) then
          place[q] := DONE;
        else
          place[q] := IDLE;
        end;
      end;
      winner_valid := false;
      undefine winner;
    end;

    -- the entry may belong to another queue by now
    if refill_write.valid & (entry_holds(refill_write.entry, refill_write.command.queue) | FAULT = 5) then
      table[refill_write.entry].second := refill_write.command;
    end;
    refill_address := next_refill;

    -- The park port goes ahead of the eligibility update, so that a park in the cycle
    -- that credit returns sends the connection into its return.
    if FAULT != 6 then
      park_port(eligible_before, free_before, touched);
    end;

    -- credit debit and eligibility, before the next search
    if debit > 0 then
      assert balance[debit_connection] >= debit "credit balance below zero";
      balance[debit_connection] := balance[debit_connection] - debit;
      if debit_connection = 1 then
        outstanding := outstanding + debit;
      end;
    end;
    if credit_back then
      balance[1] := balance[1] + outstanding;
      outstanding := 0;
    end;
    for i : connection_id do
      if eligible[i] then
        eligible[i] := balance[i] >= THRESHOLD;
      elsif !returning[i] & balance[i] >= THRESHOLD then
        if parked[i].length = 0 then
          eligible[i] := true;
        else
          returning[i] := true;
        end;
      end;
    end;

    if FAULT = 6 then
      park_port(eligible_before, free_before, touched);
    end;

    -- a winner with a staged next command and credit left must not leave the next search empty
    if update_phase then
      served_again := any_grant & head_staged(granted_queue) & eligible[connection_of(granted_queue)];
    end;

    -- second write port: a returning queue, else a newly backlogged one, else the
    -- prefetched calendar head
    written := false;
    for i : connection_id do
      if !written & returning[i] & parked[i].length > 0 then
        q := parked[i].entries[0];
        for j : list_index do
          if j + 1 < parked[i].length then
            parked[i].entries[j] := parked[i].entries[j + 1];
          end;
        end;
        parked[i].length := parked[i].length - 1;
        undefine parked[i].entries[parked[i].length];
        if FAULT = 2 then
          next_start := held_tag[q];
        else
          next_start := later(time_before, held_tag[q]);
        end;
        assert next_start >= time_before "returning queue's tag below V";
        insert_queue(q, next_start, free_before, touched);
        if parked[i].length = 0 then
          returning[i] := false;
          eligible[i] := true;
        end;
        written := true;
      end;
    end;
    for i : queue_id do
      if !written & place[i] = WAITING then
        insert_queue(i, later(time_before, finish[i]), free_before, touched);
        written := true;
      end;
    end;

    -- an idle second write port moves the prefetched calendar head into a free entry
    for i : entry_id do
      if !written & free_before[i] & prefetch.valid & prefetch.reads = BUILD_READS & FAULT != 4 then
        write_entry(i, prefetch.queue, later(time_before, prefetch.start));
        prefetch.valid := false;
        undefine prefetch.queue;
        undefine prefetch.start;
        undefine prefetch.reads;
        written := true;
      end;
    end;

    -- calendar head prefetch, which yields the context port to the refill
    if !prefetch.valid then
      found := false;
      for i : queue_id do
        if place[i] = CALENDAR & (!found | held_tag[i] < held_tag[q]) then
          q := i;
          found := true;
        end;
      end;
      if found then
        prefetch.valid := true;
        prefetch.queue := q;
        prefetch.start := held_tag[q];
        prefetch.reads := 0;
        place[q] := PREFETCH;
        undefine held_tag[q];
      end;
    elsif prefetch.reads < BUILD_READS & !port_busy then
      prefetch.reads := prefetch.reads + 1;
    end;

    -- payload landing
    if landing < QUEUE_COUNT then
      staged[landing] := staged[landing] + 1;
      if place[landing] = IDLE & head_staged(landing) then
        place[landing] := WAITING;
      end;
    end;

    -- back-to-back grants of queue 0
    if update_phase then
      if any_grant & granted_queue = 0 then
        if streak < 3 then
          streak := streak + 1;
        end;
      else
        streak := 0;
      end;
    end;

    update_phase := !update_phase;
  end;
end;

-- Checks

invariant "backlogged queue is never lost"
  forall q : queue_id do
    (place[q] = IDLE | place[q] = DONE) -> !head_staged(q)
  end;

invariant "queue held in exactly one place"
  forall q : queue_id do
    (place[q] = TABLE) = (exists e : entry_id do entry_holds(e, q) end)
    & (forall e1 : entry_id do forall e2 : entry_id do
         (e1 != e2 & entry_holds(e1, q)) -> !entry_holds(e2, q) end end)
    & (place[q] = PREFETCH) = (prefetch.valid & prefetch.queue = q)
  end;

invariant "table entry holds its own queue's commands"
  forall e : entry_id do
    table[e].valid ->
      (table[e].first.queue = table[e].queue & table[e].first.index = granted[table[e].queue]
       & (isundefined(table[e].second.index)
          | (table[e].second.queue = table[e].queue & table[e].second.index = table[e].first.index + 1)))
  end;

invariant "eligible only with an empty parked list"
  forall c : connection_id do
    eligible[c] -> (parked[c].length = 0 & !returning[c])
  end;

liveness "every command is eventually granted"
  all_granted();

cover "queue 0 granted in three loop turns in a row"
  streak = 3;

cover "two queues parked on connection 1"
  parked[1].length = 2;

cover "a queue waits in the calendar"
  exists q : queue_id do place[q] = CALENDAR end;
