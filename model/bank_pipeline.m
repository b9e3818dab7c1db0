-- ----------------------------------------------------------------------------
-- bank_pipeline.m    Bank pipeline, cycle by cycle, against one-at-a-time execution
-- ----------------------------------------------------------------------------

const
  FINGERPRINTS   : 3;
  WAYS           : 2;
  EXTENTS        : 2;
  COUNT_MAX      : 3;

  INPUT_DEPTH    : 2;
  CONFLICT_DEPTH : 2;
  GROUP_MAX      : 2;
  EGRESS_CREDITS : 2;
  FREE_CREDITS   : 1;
  IN_FLIGHT_MAX  : 3;

  -- The Makefile runs the model a second time with upsets and one extent
  UPSETS         : false;
  AGE_MAX        : INPUT_DEPTH + (CONFLICT_DEPTH + 3) * GROUP_MAX;

  -- Wrong variants, each set true by one Makefile target to see a check fail
  WRONG_FLAG_DROPPED  : false;
  WRONG_OLDER_SOURCE  : false;
  WRONG_BYPASS_FIRST  : false;
  WRONG_NO_WRITE_SLOT : false;
  WRONG_NO_RULE_2     : false;

type
  fp_t       : scalarset(FINGERPRINTS);
  way_t      : 0..WAYS-1;
  extent_t   : 0..EXTENTS-1;
  count_t    : 0..COUNT_MAX;
  size_t     : 0..GROUP_MAX;
  member_t   : 1..GROUP_MAX;
  age_t      : 0..AGE_MAX;
  slot_t     : 1..5;
  opcode_t   : enum { LOOKUP, INSERT, INCREMENT, DECREMENT };
  status_t   : enum { HIT, INSERTED, MISS, FULL, FREED, PINNED, DATA_ERROR };
  source_t   : enum { NO_SOURCE, FROM_M, FROM_HISTORY };

  entry_t : record
    valid       : boolean;
    fingerprint : fp_t;
    extent      : extent_t;
    count       : count_t;
    bad         : boolean;
  end;

  command_t : record
    opcode      : opcode_t;
    fingerprint : fp_t;
    extent      : extent_t;
    age         : age_t;
  end;

  -- Conflict-queue entry or command in I, R or D, as a group of one or more
  group_t : record
    valid       : boolean;
    opcode      : opcode_t;
    fingerprint : fp_t;
    extent      : extent_t;
    size        : size_t;
    ages        : array [member_t] of age_t;
    source      : source_t;
    free_booked : boolean;
    -- decoded read, R and D only
    hit         : boolean;
    hit_way     : way_t;
    found       : entry_t;
    free_way    : -1..WAYS-1;
  end;

  -- Result of an update, as held in the M and write-history registers
  result_t : record
    valid       : boolean;
    update      : boolean;
    fingerprint : fp_t;
    size        : size_t;
    writes      : boolean;
    way         : way_t;
    entry       : entry_t;
    freed       : boolean;
    free_booked : boolean;
  end;

  response_t : record
    status      : status_t;
    extent      : extent_t;
    count       : count_t;
  end;

var
  input_queue    : array [0..INPUT_DEPTH-1] of command_t;
  input_count    : 0..INPUT_DEPTH;
  conflict_queue : array [0..CONFLICT_DEPTH-1] of group_t;
  conflict_count : 0..CONFLICT_DEPTH;
  stage_i        : group_t;
  stage_r        : group_t;
  stage_d        : group_t;
  stage_m        : result_t;
  history        : result_t;
  reserved       : array [slot_t] of boolean;
  table          : array [way_t] of entry_t;
  egress_credits : 0..EGRESS_CREDITS;
  egress_count   : 0..EGRESS_CREDITS;
  free_credits   : 0..FREE_CREDITS;
  free_count     : 0..FREE_CREDITS;

  -- One-at-a-time reference, advanced as each command commits at M
  shadow         : array [way_t] of entry_t;
  uncommitted    : 0..AGE_MAX;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function is_update(opcode : opcode_t) : boolean;
begin
  return opcode != LOOKUP;
end;

procedure clear_entry(var entry : entry_t);
begin
  entry.valid := false;
  undefine entry.fingerprint;
  undefine entry.extent;
  undefine entry.count;
  entry.bad := false;
end;

procedure clear_group(var group : group_t);
begin
  undefine group;
  group.valid := false;
end;

procedure clear_result(var result : result_t);
begin
  undefine result;
  result.valid := false;
end;

-- In-flight update of the fingerprint (same) or of another one (!same)
function in_flight(stage : group_t; fingerprint : fp_t; same : boolean) : boolean;
begin
  return stage.valid & is_update(stage.opcode)
       & (stage.fingerprint = fingerprint) = same;
end;

function other_in_flight(fingerprint : fp_t) : boolean;
begin
  return in_flight(stage_i, fingerprint, false)
       | in_flight(stage_r, fingerprint, false)
       | in_flight(stage_d, fingerprint, false);
end;

function same_in_flight(fingerprint : fp_t) : boolean;
begin
  return in_flight(stage_i, fingerprint, true)
       | in_flight(stage_r, fingerprint, true)
       | in_flight(stage_d, fingerprint, true);
end;

-- Updates read at I+1 and write at I+4, and lookups only read
function slots_free(opcode : opcode_t) : boolean;
begin
  if is_update(opcode) & !WRONG_NO_WRITE_SLOT then
    return !reserved[2] & !reserved[5];
  end;
  return !reserved[2];
end;

function has_credits(opcode : opcode_t; size : size_t) : boolean;
begin
  return egress_credits >= size
       & (opcode != DECREMENT | free_credits > 0);
end;

-- The youngest same-fingerprint update is the bypass source
function bypass_source(fingerprint : fp_t) : source_t;
begin
  if WRONG_OLDER_SOURCE & in_flight(stage_r, fingerprint, true) then
    return FROM_HISTORY;
  end;
  if in_flight(stage_i, fingerprint, true) then
    return FROM_M;
  end;
  if in_flight(stage_r, fingerprint, true) then
    return FROM_HISTORY;
  end;
  return NO_SOURCE;
end;

-- ----------------------------------------------------------------------------
-- One-at-a-time reference (interface, operations)
-- ----------------------------------------------------------------------------

procedure reference(opcode : opcode_t; fingerprint : fp_t; extent : extent_t;
                    var response : response_t; var freed : boolean);
var hit : -1..WAYS-1;
var free_way : -1..WAYS-1;
begin
  hit := -1;
  free_way := -1;
  freed := false;
  for w : way_t do
    if shadow[w].valid then
      if shadow[w].fingerprint = fingerprint & hit = -1 then
        hit := w;
      end;
    elsif free_way = -1 then
      free_way := w;
    end;
  end;
  response.extent := 0;
  response.count := 0;

  if hit = -1 then
    if opcode = INSERT & free_way >= 0 then
      shadow[free_way].valid := true;
      shadow[free_way].fingerprint := fingerprint;
      shadow[free_way].extent := extent;
      shadow[free_way].count := 1;
      shadow[free_way].bad := false;
      response.status := INSERTED;
      response.extent := extent;
      response.count := 1;
    elsif opcode = INSERT then
      response.status := FULL;
    else
      response.status := MISS;
    end;
    return;
  end;

  alias entry : shadow[hit] do
    if entry.bad then
      response.status := DATA_ERROR;
      return;
    end;
    response.extent := entry.extent;
    if opcode = LOOKUP then
      response.status := HIT;
      response.count := entry.count;
    elsif entry.count = COUNT_MAX then
      response.status := PINNED;
      response.count := COUNT_MAX;
    elsif opcode = DECREMENT & entry.count = 1 then
      response.status := FREED;
      response.count := 0;
      freed := true;
      clear_entry(entry);
    elsif opcode = DECREMENT then
      entry.count := entry.count - 1;
      response.status := HIT;
      response.count := entry.count;
    else
      entry.count := entry.count + 1;
      response.status := HIT;
      response.count := entry.count;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pipeline stages
-- ----------------------------------------------------------------------------

-- Tag compares and record decode of the macro read taken at the I to R edge
procedure decode(var group : group_t);
begin
  group.hit := false;
  undefine group.hit_way;
  undefine group.found;
  group.free_way := -1;
  for w : way_t do
    if table[w].valid then
      if table[w].fingerprint = group.fingerprint then
        group.hit := true;
        group.hit_way := w;
        group.found := table[w];
      end;
    elsif group.free_way = -1 then
      group.free_way := w;
    end;
  end;
  if group.opcode != INSERT then
    group.free_way := -1;
  end;
end;

-- M stage: bypass select, count update and saturation for a whole group, with
-- the one-at-a-time reference checked member by member as the group commits
procedure modify(group : group_t; var result : result_t);
var hit : boolean;
var way : way_t;
var entry : entry_t;
var free_way : -1..WAYS-1;
var source : result_t;
var base : count_t;
var response : response_t;
var expected : response_t;
var freed : boolean;
var expected_freed : boolean;
var gone : boolean;
begin
  hit := group.hit;
  free_way := group.free_way;
  undefine way;
  undefine entry;
  if hit then
    way := group.hit_way;
    entry := group.found;
  end;

  -- Bypass select
  if group.source != NO_SOURCE then
    if group.source = FROM_M then
      source := stage_m;
    else
      source := history;
    end;
    assert source.valid & source.update & source.fingerprint = group.fingerprint
      "bypass source does not hold the fingerprint";
    if source.entry.valid then
      hit := true;
      way := source.way;
      entry := source.entry;
      if WRONG_FLAG_DROPPED then
        entry.bad := false;
      end;
    else
      hit := false;
      undefine entry;
      if source.writes then
        -- The source freed its way
        if free_way = -1 | source.way < free_way then
          free_way := source.way;
        end;
      end;
    end;
  end;

  -- Commit in arrival order
  for m : member_t do
    if m <= group.size then
      assert group.ages[m] = m - 1 "command committed out of arrival order";
    end;
  end;

  result.valid := true;
  result.update := is_update(group.opcode);
  result.fingerprint := group.fingerprint;
  result.size := group.size;
  result.free_booked := group.free_booked;
  result.freed := false;
  result.writes := false;
  undefine result.way;
  clear_entry(result.entry);
  if hit then
    result.way := way;
    result.entry := entry;
  end;
  gone := false;

  for m : member_t do
    if m <= group.size then
      response.extent := 0;
      response.count := 0;
      freed := false;

      if hit & entry.bad then
        response.status := DATA_ERROR;
      elsif gone then
        response.status := MISS;
      elsif hit & group.opcode = LOOKUP then
        response.status := HIT;
        response.extent := entry.extent;
        response.count := entry.count;
      elsif hit & entry.count = COUNT_MAX then
        response.status := PINNED;
        response.extent := entry.extent;
        response.count := COUNT_MAX;
      elsif hit & group.opcode = DECREMENT then
        base := entry.count;
        response.extent := entry.extent;
        if base = m then
          response.status := FREED;
          freed := true;
          gone := true;
        else
          response.status := HIT;
          response.count := base - m;
        end;
      elsif hit then
        response.status := HIT;
        response.extent := entry.extent;
        if entry.count + m >= COUNT_MAX then
          if entry.count + m - 1 >= COUNT_MAX then
            response.status := PINNED;
          end;
          response.count := COUNT_MAX;
        else
          response.count := entry.count + m;
        end;
      elsif group.opcode = INSERT & free_way >= 0 then
        if m = 1 then
          response.status := INSERTED;
          response.count := 1;
        elsif m - 1 >= COUNT_MAX then
          response.status := PINNED;
          response.count := COUNT_MAX;
        else
          response.status := HIT;
          response.count := m;
        end;
        response.extent := group.extent;
      elsif group.opcode = INSERT then
        response.status := FULL;
      else
        response.status := MISS;
      end;

      reference(group.opcode, group.fingerprint, group.extent, expected, expected_freed);
      assert m = 1 | expected.status != INSERTED "later member of an insert group inserted";
      assert response.status = expected.status "response status differs from one-at-a-time data";
      assert response.extent = expected.extent "response extent differs from one-at-a-time data";
      assert response.count = expected.count "response count differs from one-at-a-time data";
      assert freed = expected_freed "free command differs from one-at-a-time data";
      if freed then
        result.freed := true;
      end;
    end;
  end;

  -- Entry after the group
  if !is_update(group.opcode) then
    undefine result.way;
    clear_entry(result.entry);
    return;
  end;
  if hit & entry.bad then
    return;
  end;
  if hit then
    result.writes := true;
    if group.opcode = DECREMENT & entry.count != COUNT_MAX then
      if entry.count <= group.size then
        clear_entry(result.entry);
      else
        result.entry.count := entry.count - group.size;
      end;
    elsif entry.count + group.size >= COUNT_MAX then
      result.entry.count := COUNT_MAX;
    else
      result.entry.count := entry.count + group.size;
    end;
  elsif group.opcode = INSERT & free_way >= 0 then
    result.writes := true;
    result.way := free_way;
    result.entry.valid := true;
    result.entry.fingerprint := group.fingerprint;
    result.entry.extent := group.extent;
    result.entry.bad := false;
    if group.size >= COUNT_MAX then
      result.entry.count := COUNT_MAX;
    else
      result.entry.count := group.size;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue and conflict queue
-- ----------------------------------------------------------------------------

-- Index of the entry an update may join, or -1
function combine_target(command : command_t) : -1..CONFLICT_DEPTH-1;
begin
  if conflict_count = 0 | !is_update(command.opcode) then
    return -1;
  end;
  alias youngest : conflict_queue[conflict_count - 1] do
    if youngest.fingerprint = command.fingerprint
       & youngest.opcode = command.opcode
       & youngest.size < GROUP_MAX then
      return conflict_count - 1;
    end;
  end;
  return -1;
end;

procedure join_conflict(command : command_t);
var target : -1..CONFLICT_DEPTH-1;
begin
  target := combine_target(command);
  if target >= 0 then
    alias entry : conflict_queue[target] do
      entry.size := entry.size + 1;
      entry.ages[entry.size] := command.age;
    end;
  else
    assert conflict_count < CONFLICT_DEPTH "conflict queue overflow";
    alias entry : conflict_queue[conflict_count] do
      clear_group(entry);
      entry.valid := true;
      entry.opcode := command.opcode;
      entry.fingerprint := command.fingerprint;
      entry.extent := command.extent;
      entry.size := 1;
      entry.ages[1] := command.age;
    end;
    conflict_count := conflict_count + 1;
  end;
end;

procedure pop_input();
begin
  for i : 0..INPUT_DEPTH-1 do
    if i + 1 < input_count then
      input_queue[i] := input_queue[i + 1];
    else
      undefine input_queue[i];
    end;
  end;
  input_count := input_count - 1;
end;

procedure pop_conflict();
begin
  for i : 0..CONFLICT_DEPTH-1 do
    if i + 1 < conflict_count then
      conflict_queue[i] := conflict_queue[i + 1];
    else
      undefine conflict_queue[i];
    end;
  end;
  conflict_count := conflict_count - 1;
end;

-- Books slots and credits and returns the group for the I register
procedure book(var group : group_t);
begin
  group.source := bypass_source(group.fingerprint);
  group.free_booked := group.opcode = DECREMENT;
  egress_credits := egress_credits - group.size;
  if group.free_booked then
    free_credits := free_credits - 1;
  end;
  reserved[2] := true;
  if is_update(group.opcode) & !WRONG_NO_WRITE_SLOT then
    reserved[5] := true;
  end;
end;

-- Issue stage: at most one command or group moves in a cycle
procedure issue(var issued : group_t);
var command : command_t;
var head_ok : boolean;
var queue_rule : boolean;
var other_rule : boolean;
begin
  clear_group(issued);

  -- Conflict-queue head first, once no update of another fingerprint is in flight
  if conflict_count > 0 then
    alias head : conflict_queue[0] do
      if !other_in_flight(head.fingerprint) then
        if slots_free(head.opcode) & has_credits(head.opcode, head.size) then
          issued := head;
          book(issued);
          pop_conflict();
        end;
        return;
      end;
    end;
  end;

  if input_count = 0 then
    return;
  end;
  command := input_queue[0];

  -- Rules 1 and 2
  queue_rule := conflict_count > 0;
  other_rule := is_update(command.opcode) & other_in_flight(command.fingerprint)
              & !WRONG_NO_RULE_2;
  if WRONG_BYPASS_FIRST & same_in_flight(command.fingerprint) then
    queue_rule := false;
  end;
  if queue_rule | other_rule then
    if combine_target(command) >= 0 | conflict_count < CONFLICT_DEPTH then
      pop_input();
      join_conflict(command);
    end;
    return;
  end;

  -- Rules 3 and 4
  if slots_free(command.opcode) & has_credits(command.opcode, 1) then
    clear_group(issued);
    issued.valid := true;
    issued.opcode := command.opcode;
    issued.fingerprint := command.fingerprint;
    issued.extent := command.extent;
    issued.size := 1;
    issued.ages[1] := command.age;
    book(issued);
    pop_input();
  elsif same_in_flight(command.fingerprint) & is_update(command.opcode)
        & !slots_free(command.opcode) then
    if conflict_count < CONFLICT_DEPTH then
      pop_input();
      join_conflict(command);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ages of uncommitted commands
-- ----------------------------------------------------------------------------

procedure age_group(var group : group_t; committed : size_t);
begin
  if group.valid then
    for m : member_t do
      if m <= group.size then
        group.ages[m] := group.ages[m] - committed;
      end;
    end;
  end;
end;

procedure age_all(committed : size_t);
begin
  for i : 0..INPUT_DEPTH-1 do
    if i < input_count then
      input_queue[i].age := input_queue[i].age - committed;
    end;
  end;
  for i : 0..CONFLICT_DEPTH-1 do
    if i < conflict_count then
      age_group(conflict_queue[i], committed);
    end;
  end;
  age_group(stage_i, committed);
  age_group(stage_r, committed);
  age_group(stage_d, committed);
  uncommitted := uncommitted - committed;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine input_queue;
  input_count := 0;
  undefine conflict_queue;
  conflict_count := 0;
  clear_group(stage_i);
  clear_group(stage_r);
  clear_group(stage_d);
  clear_result(stage_m);
  clear_result(history);
  for s : slot_t do
    reserved[s] := false;
  end;
  for w : way_t do
    clear_entry(table[w]);
    clear_entry(shadow[w]);
  end;
  egress_credits := EGRESS_CREDITS;
  egress_count := 0;
  free_credits := FREE_CREDITS;
  free_count := 0;
  uncommitted := 0;
end;

procedure arrive(opcode : opcode_t; fingerprint : fp_t; extent : extent_t);
begin
  alias command : input_queue[input_count] do
    command.opcode := opcode;
    command.fingerprint := fingerprint;
    command.extent := extent;
    command.age := uncommitted;
  end;
  uncommitted := uncommitted + 1;
  input_count := input_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure tick();
var issued : group_t;
var next_m : result_t;
var committed : size_t;
begin
  -- Record port: one read or one write per edge
  assert !(stage_i.valid & stage_m.valid & stage_m.update)
    "record port read and written on one edge";

  -- Issue decision from the registers as they stand
  issue(issued);

  -- M stage
  clear_result(next_m);
  committed := 0;
  if stage_d.valid then
    modify(stage_d, next_m);
    committed := stage_d.size;
  end;

  -- W edge: macro write, egress and free queue
  if stage_m.valid then
    if stage_m.writes then
      table[stage_m.way] := stage_m.entry;
    end;
    egress_count := egress_count + stage_m.size;
    if stage_m.freed then
      assert stage_m.free_booked "free command without a credit";
      free_count := free_count + 1;
    elsif stage_m.free_booked then
      free_credits := free_credits + 1;
    end;
  end;
  history := stage_m;
  stage_m := next_m;

  -- R takes its read here, on an edge that the port check keeps free of writes
  stage_d := stage_r;
  stage_r := stage_i;
  stage_i := issued;
  if stage_r.valid then
    decode(stage_r);
  end;

  -- Reservation shift
  for s : slot_t do
    if s < 5 then
      reserved[s] := reserved[s + 1];
    else
      reserved[s] := false;
    end;
  end;

  -- Keep the write-history register only while a command will read it
  if !(stage_d.valid & stage_d.source = FROM_HISTORY) then
    clear_result(history);
  end;

  age_all(committed);
end;

function room(arrivals : 0..2) : boolean;
begin
  return input_count + arrivals <= INPUT_DEPTH
       & uncommitted + arrivals <= IN_FLIGHT_MAX;
end;

rule "clock, no command"
  true
==>
begin
  tick();
end;

-- The extent is read by inserts only
ruleset kind : opcode_t; fingerprint : fp_t; extent : extent_t do
  rule "clock, one command"
    kind != INCREMENT & (kind = INSERT | extent = 0) & room(1)
  ==>
  begin
    tick();
    arrive(kind, fingerprint, extent);
  end;
end;

-- Two commands on one edge enter the input queue port 0 first
ruleset kind0 : opcode_t; fingerprint0 : fp_t; extent0 : extent_t;
        kind1 : opcode_t; fingerprint1 : fp_t; extent1 : extent_t do
  rule "clock, two commands"
    kind0 != INCREMENT & (kind0 = INSERT | extent0 = 0)
    & kind1 != INCREMENT & (kind1 = INSERT | extent1 = 0) & room(2)
  ==>
  begin
    tick();
    arrive(kind0, fingerprint0, extent0);
    arrive(kind1, fingerprint1, extent1);
  end;
end;

-- Firing these is the egress or free port taking an entry, which returns its credit
rule "egress drains"
  egress_count > 0
==>
begin
  egress_count := egress_count - 1;
  egress_credits := egress_credits + 1;
end;

rule "free port drains"
  free_count > 0
==>
begin
  free_count := free_count - 1;
  free_credits := free_credits + 1;
end;

-- An uncorrectable upset in a valid way, injected while nothing is in flight
ruleset w : way_t do
  rule "upset"
    UPSETS & table[w].valid & !table[w].bad
    & !stage_i.valid & !stage_r.valid & !stage_d.valid & !stage_m.valid
  ==>
  begin
    assert shadow[w] = table[w] "table differs from one-at-a-time data";
    table[w].bad := true;
    shadow[w].bad := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function booked_egress() : 0..8;
var n : 0..8;
begin
  n := 0;
  if stage_i.valid then n := n + stage_i.size; end;
  if stage_r.valid then n := n + stage_r.size; end;
  if stage_d.valid then n := n + stage_d.size; end;
  if stage_m.valid then n := n + stage_m.size; end;
  return n;
end;

function booked_free() : 0..4;
var n : 0..4;
begin
  n := 0;
  if stage_i.valid & stage_i.free_booked then n := n + 1; end;
  if stage_r.valid & stage_r.free_booked then n := n + 1; end;
  if stage_d.valid & stage_d.free_booked then n := n + 1; end;
  if stage_m.valid & stage_m.free_booked then n := n + 1; end;
  return n;
end;

invariant "egress credits conserved"
  egress_credits + egress_count + booked_egress() = EGRESS_CREDITS;

invariant "free credits conserved"
  free_credits + free_count + booked_free() = FREE_CREDITS;

invariant "table equals one-at-a-time data when no write is pending"
  !stage_m.valid -> forall w : way_t do table[w] = shadow[w] end;
