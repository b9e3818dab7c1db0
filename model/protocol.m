-- ----------------------------------------------------------------------------
-- protocol.m    Messages between command ports, bank and egress units
-- ----------------------------------------------------------------------------

const
  TAGS                : 3;
  FINGERPRINTS        : 2;
  BUCKETS             : 1;
  WAYS                : 1;
  COUNT_MAX           : 2;

  PORT_CREDITS        : 1;
  INPUT_DEPTH         : 2 * PORT_CREDITS;
  CONFLICT_DEPTH      : 2;
  GROUP_MAX           : 2;
  PIPELINE_DEPTH      : 2;
  EGRESS_CREDITS      : 2;
  FREE_CREDITS        : 1;
  FREE_EGRESS_CREDITS : 1;
  FREES_OWED_MAX      : FREE_CREDITS + FREE_EGRESS_CREDITS + 1;
  USE_INCREMENT       : false;

  -- Wrong variants, each set true by one Makefile target to see a check fail
  WRONG_FREE_PER_MEMBER  : false;
  WRONG_SHORT_EGRESS     : false;
  WRONG_BYPASS_FIRST     : false;

  EGRESS_TOTAL        : WRONG_SHORT_EGRESS ? GROUP_MAX - 1 : EGRESS_CREDITS;

type
  tag_t       : scalarset(TAGS);
  fp_t        : 0..FINGERPRINTS-1;
  bucket_t    : 0..BUCKETS-1;
  way_t       : 0..WAYS-1;
  port_t      : scalarset(2);
  lane_t      : scalarset(2);
  count_t     : 0..COUNT_MAX;
  size_t      : 0..GROUP_MAX;
  member_t    : 1..GROUP_MAX;
  opcode_t    : enum { LOOKUP, INSERT, INCREMENT, DECREMENT };
  status_t    : enum { HIT, INSERTED, MISS, FULL, FREED, PINNED };

  command_t : record
    opcode      : opcode_t;
    fingerprint : fp_t;
    tag         : tag_t;
    port        : port_t;
  end;

  tag_list_t  : array [member_t] of tag_t;

  group_t : record
    opcode      : opcode_t;
    fingerprint : fp_t;
    size        : size_t;
    tags        : tag_list_t;
  end;

  issued_t : record
    opcode      : opcode_t;
    fingerprint : fp_t;
    size        : size_t;
    tags        : tag_list_t;
    freed       : 0..GROUP_MAX;
    free_booked : size_t;
  end;

  response_t : record
    valid       : boolean;
    tag         : tag_t;
  end;

  entry_t : record
    valid       : boolean;
    fingerprint : fp_t;
    count       : count_t;
  end;

var
  -- Fingerprint engine and command ingress
  outstanding         : array [tag_t] of boolean;
  port_credits        : array [port_t] of 0..PORT_CREDITS;
  port_returns        : array [port_t] of 0..PORT_CREDITS;

  -- Bank
  input_queue         : array [0..INPUT_DEPTH-1] of command_t;
  input_count         : 0..INPUT_DEPTH;
  conflict_queue      : array [0..CONFLICT_DEPTH-1] of group_t;
  conflict_count      : 0..CONFLICT_DEPTH;
  pipeline            : array [0..PIPELINE_DEPTH-1] of issued_t;
  pipeline_count      : 0..PIPELINE_DEPTH;
  table               : array [bucket_t] of array [way_t] of entry_t;
  egress_credits      : 0..EGRESS_TOTAL;
  free_credits        : 0..FREE_CREDITS;
  free_queue          : array [0..FREE_CREDITS-1] of tag_t;
  free_count          : 0..FREE_CREDITS;
  free_egress_credits : 0..FREE_EGRESS_CREDITS;

  -- Response egress and ports
  egress_buffer       : array [0..EGRESS_TOTAL-1] of response_t;
  egress_count        : 0..EGRESS_TOTAL;
  egress_returns      : 0..EGRESS_TOTAL;
  response_port       : array [lane_t] of response_t;

  -- Free egress and port
  free_egress         : array [0..FREE_EGRESS_CREDITS-1] of tag_t;
  free_egress_count   : 0..FREE_EGRESS_CREDITS;
  free_returns        : 0..FREE_EGRESS_CREDITS;
  free_port_valid     : boolean;
  free_port_tag       : tag_t;

  -- Ghost state for the checks
  arrival             : array [bucket_t] of array [0..TAGS-1] of tag_t;
  arrival_count       : array [bucket_t] of 0..TAGS;
  frees_owed          : array [tag_t] of 0..FREES_OWED_MAX;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bucket_of(fingerprint : fp_t) : bucket_t;
begin
  if fingerprint = FINGERPRINTS - 1 then
    return BUCKETS - 1;
  end;
  return 0;
end;

function is_update(opcode : opcode_t) : boolean;
begin
  return opcode != LOOKUP;
end;

function update_in_flight(fingerprint : fp_t; same : boolean) : boolean;
begin
  for i : 0..PIPELINE_DEPTH-1 do
    if i < pipeline_count then
      if is_update(pipeline[i].opcode)
         & bucket_of(pipeline[i].fingerprint) = bucket_of(fingerprint)
         & (pipeline[i].fingerprint = fingerprint) = same then
        return true;
      end;
    end;
  end;
  return false;
end;

function conflict_holds_bucket(bucket : bucket_t) : boolean;
begin
  for i : 0..CONFLICT_DEPTH-1 do
    if i < conflict_count then
      if bucket_of(conflict_queue[i].fingerprint) = bucket then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Index of the entry an update may join, or -1
function combine_target(command : command_t) : -1..CONFLICT_DEPTH-1;
var youngest : -1..CONFLICT_DEPTH-1;
begin
  youngest := -1;
  for i : 0..CONFLICT_DEPTH-1 do
    if i < conflict_count then
      if bucket_of(conflict_queue[i].fingerprint) = bucket_of(command.fingerprint) then
        youngest := i;
      end;
    end;
  end;
  if youngest >= 0 & is_update(command.opcode) then
    if conflict_queue[youngest].fingerprint = command.fingerprint
       & conflict_queue[youngest].opcode = command.opcode
       & conflict_queue[youngest].size < GROUP_MAX then
      return youngest;
    end;
  end;
  return -1;
end;

function can_join_conflict(command : command_t) : boolean;
begin
  return combine_target(command) >= 0 | conflict_count < CONFLICT_DEPTH;
end;

function free_need(opcode : opcode_t; size : size_t) : size_t;
begin
  if opcode != DECREMENT then
    return 0;
  end;
  if WRONG_FREE_PER_MEMBER then
    return size;
  end;
  return 1;
end;

function has_credits(opcode : opcode_t; size : size_t) : boolean;
begin
  return egress_credits >= size & free_credits >= free_need(opcode, size);
end;

-- Conflict-queue head whose bucket has no update of another fingerprint in flight
function head_eligible() : boolean;
begin
  return conflict_count > 0
       & !update_in_flight(conflict_queue[0].fingerprint, false);
end;

-- ----------------------------------------------------------------------------
-- Execution, one command at a time at issue
-- ----------------------------------------------------------------------------

function execute(opcode : opcode_t; fingerprint : fp_t) : status_t;
var bucket : bucket_t;
var hit : -1..WAYS-1;
var free_way : -1..WAYS-1;
begin
  bucket := bucket_of(fingerprint);
  hit := -1;
  free_way := -1;
  for w : way_t do
    if table[bucket][w].valid then
      if table[bucket][w].fingerprint = fingerprint then
        hit := w;
      end;
    elsif free_way = -1 then
      free_way := w;
    end;
  end;

  if hit = -1 then
    if opcode = INSERT & free_way >= 0 then
      table[bucket][free_way].valid := true;
      table[bucket][free_way].fingerprint := fingerprint;
      table[bucket][free_way].count := 1;
      return INSERTED;
    elsif opcode = INSERT then
      return FULL;
    end;
    return MISS;
  end;

  alias entry : table[bucket][hit] do
    if opcode = LOOKUP then
      return HIT;
    elsif entry.count = COUNT_MAX then
      return PINNED;
    elsif opcode = DECREMENT & entry.count = 1 then
      entry.valid := false;
      undefine entry.fingerprint;
      undefine entry.count;
      return FREED;
    elsif opcode = DECREMENT then
      entry.count := entry.count - 1;
      return HIT;
    end;
    entry.count := entry.count + 1;
    return HIT;
  end;
end;

procedure issue(opcode : opcode_t; fingerprint : fp_t; size : size_t;
                tags : tag_list_t);
var bucket : bucket_t;
begin
  assert pipeline_count < PIPELINE_DEPTH "pipeline overflow";
  assert has_credits(opcode, size) "issue without credits";
  bucket := bucket_of(fingerprint);

  egress_credits := egress_credits - size;
  free_credits := free_credits - free_need(opcode, size);

  alias slot : pipeline[pipeline_count] do
    slot.freed := 0;
    slot.opcode := opcode;
    slot.fingerprint := fingerprint;
    slot.size := size;
    slot.free_booked := free_need(opcode, size);
    for m : member_t do
      if m <= size then
        -- Members must execute in the order their bucket received them
        assert arrival_count[bucket] > 0 & arrival[bucket][0] = tags[m]
          "command executed out of arrival order";
        for i : 0..TAGS-1 do
          if i + 1 < arrival_count[bucket] then
            arrival[bucket][i] := arrival[bucket][i + 1];
          else
            undefine arrival[bucket][i];
          end;
        end;
        arrival_count[bucket] := arrival_count[bucket] - 1;

        slot.tags[m] := tags[m];
        if execute(opcode, fingerprint) = FREED then
          assert slot.freed = 0 "two free commands from one group";
          slot.freed := m;
          frees_owed[tags[m]] := frees_owed[tags[m]] + 1;
        end;
      else
        undefine slot.tags[m];
      end;
    end;
  end;
  pipeline_count := pipeline_count + 1;
end;

procedure pop_input();
begin
  port_returns[input_queue[0].port] := port_returns[input_queue[0].port] + 1;
  for i : 0..INPUT_DEPTH-1 do
    if i + 1 < input_count then
      input_queue[i] := input_queue[i + 1];
    else
      undefine input_queue[i];
    end;
  end;
  input_count := input_count - 1;
end;

procedure join_conflict(command : command_t);
var target : -1..CONFLICT_DEPTH-1;
begin
  target := combine_target(command);
  if target >= 0 then
    alias entry : conflict_queue[target] do
      entry.size := entry.size + 1;
      entry.tags[entry.size] := command.tag;
    end;
  else
    assert conflict_count < CONFLICT_DEPTH "conflict queue overflow";
    alias entry : conflict_queue[conflict_count] do
      entry.opcode := command.opcode;
      entry.fingerprint := command.fingerprint;
      entry.size := 1;
      entry.tags[1] := command.tag;
    end;
    conflict_count := conflict_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for t : tag_t do
    outstanding[t] := false;
    frees_owed[t] := 0;
  end;
  for p : port_t do
    port_credits[p] := PORT_CREDITS;
    port_returns[p] := 0;
  end;
  for l : lane_t do
    response_port[l].valid := false;
    undefine response_port[l].tag;
  end;
  undefine input_queue;
  input_count := 0;
  undefine conflict_queue;
  conflict_count := 0;
  undefine pipeline;
  pipeline_count := 0;
  for b : bucket_t do
    for w : way_t do
      table[b][w].valid := false;
      undefine table[b][w].fingerprint;
      undefine table[b][w].count;
    end;
    undefine arrival[b];
    arrival_count[b] := 0;
  end;
  egress_credits := EGRESS_TOTAL;
  free_credits := FREE_CREDITS;
  undefine free_queue;
  free_count := 0;
  free_egress_credits := FREE_EGRESS_CREDITS;
  undefine egress_buffer;
  egress_count := 0;
  egress_returns := 0;
  undefine free_egress;
  free_egress_count := 0;
  free_returns := 0;
  free_port_valid := false;
  undefine free_port_tag;
end;

-- ----------------------------------------------------------------------------
-- Command ports
-- ----------------------------------------------------------------------------

-- Ready is high while the port holds a credit, and tags are unique among outstanding commands
ruleset p : port_t; t : tag_t; o : opcode_t; f : fp_t do
  rule "command accepted"
    port_credits[p] > 0 & !outstanding[t] & (o != INCREMENT | USE_INCREMENT)
  ==>
  begin
    assert input_count < INPUT_DEPTH "input queue overflow";
    outstanding[t] := true;
    port_credits[p] := port_credits[p] - 1;
    input_queue[input_count].opcode := o;
    input_queue[input_count].fingerprint := f;
    input_queue[input_count].tag := t;
    input_queue[input_count].port := p;
    input_count := input_count + 1;
    arrival[bucket_of(f)][arrival_count[bucket_of(f)]] := t;
    arrival_count[bucket_of(f)] := arrival_count[bucket_of(f)] + 1;
  end;
end;

ruleset p : port_t do
  rule "input credit returned"
    port_returns[p] > 0
  ==>
  begin
    assert port_credits[p] < PORT_CREDITS "input credit created";
    port_credits[p] := port_credits[p] + 1;
    port_returns[p] := port_returns[p] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank issue
-- ----------------------------------------------------------------------------

-- Rules 1 and 2 send the head to the conflict queue, and rule 3 may when the record port is booked
function joins_conflict(command : command_t) : boolean;
begin
  return (conflict_holds_bucket(bucket_of(command.fingerprint))
          | is_update(command.opcode) & update_in_flight(command.fingerprint, false)
          | is_update(command.opcode) & update_in_flight(command.fingerprint, true))
       & can_join_conflict(command);
end;

function may_issue(command : command_t) : boolean;
var queue_rule : boolean;
begin
  queue_rule := conflict_holds_bucket(bucket_of(command.fingerprint));
  if WRONG_BYPASS_FIRST & update_in_flight(command.fingerprint, true) then
    queue_rule := false;
  end;
  return !queue_rule
       & !(is_update(command.opcode) & update_in_flight(command.fingerprint, false))
       & has_credits(command.opcode, 1);
end;

rule "input head joins conflict queue"
  input_count > 0 & joins_conflict(input_queue[0])
==>
var command : command_t;
begin
  command := input_queue[0];
  pop_input();
  join_conflict(command);
end;

-- The conflict-queue head has priority, and keeps returned credits while it waits for them
rule "input head issues"
  input_count > 0 & pipeline_count < PIPELINE_DEPTH & !head_eligible()
  & may_issue(input_queue[0])
==>
var command : command_t;
var tags : tag_list_t;
begin
  command := input_queue[0];
  undefine tags;
  tags[1] := command.tag;
  pop_input();
  issue(command.opcode, command.fingerprint, 1, tags);
end;

rule "conflict head issues"
  head_eligible() & pipeline_count < PIPELINE_DEPTH
  & has_credits(conflict_queue[0].opcode, conflict_queue[0].size)
==>
begin
  alias head : conflict_queue[0] do
    issue(head.opcode, head.fingerprint, head.size, head.tags);
  end;
  for i : 0..CONFLICT_DEPTH-1 do
    if i + 1 < conflict_count then
      conflict_queue[i] := conflict_queue[i + 1];
    else
      undefine conflict_queue[i];
    end;
  end;
  conflict_count := conflict_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Bank write stage
-- ----------------------------------------------------------------------------

rule "pipeline retires"
  pipeline_count > 0
==>
var freed : boolean;
begin
  freed := false;
  alias oldest : pipeline[0] do
    for m : member_t do
      if m <= oldest.size then
        assert egress_count < EGRESS_TOTAL "egress buffer overflow";
        egress_buffer[egress_count].valid := true;
        egress_buffer[egress_count].tag := oldest.tags[m];
        egress_count := egress_count + 1;
        if oldest.freed = m then
          assert free_count < FREE_CREDITS "free queue overflow";
          assert oldest.free_booked > 0 "free command without a credit";
          free_queue[free_count] := oldest.tags[m];
          free_count := free_count + 1;
          freed := true;
        end;
      end;
    end;
    if freed then
      free_credits := free_credits + oldest.free_booked - 1;
    else
      free_credits := free_credits + oldest.free_booked;
    end;
  end;
  for i : 0..PIPELINE_DEPTH-1 do
    if i + 1 < pipeline_count then
      pipeline[i] := pipeline[i + 1];
    else
      undefine pipeline[i];
    end;
  end;
  pipeline_count := pipeline_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Response egress and ports
-- ----------------------------------------------------------------------------

ruleset p : lane_t do
  rule "egress loads response port"
    egress_count > 0 & !response_port[p].valid
  ==>
  begin
    response_port[p] := egress_buffer[0];
    for i : 0..EGRESS_TOTAL-1 do
      if i + 1 < egress_count then
        egress_buffer[i] := egress_buffer[i + 1];
      else
        undefine egress_buffer[i];
      end;
    end;
    egress_count := egress_count - 1;
    egress_returns := egress_returns + 1;
  end;
end;

rule "egress credit returned"
  egress_returns > 0
==>
begin
  assert egress_credits < EGRESS_TOTAL "egress credit created";
  egress_credits := egress_credits + 1;
  egress_returns := egress_returns - 1;
end;

-- Firing this rule is the receiver's ready
ruleset p : lane_t do
  rule "response taken"
    response_port[p].valid
  ==>
  begin
    assert outstanding[response_port[p].tag] "response for a tag not outstanding";
    outstanding[response_port[p].tag] := false;
    response_port[p].valid := false;
    undefine response_port[p].tag;
  end;
end;

-- ----------------------------------------------------------------------------
-- Free queue, free egress and free port
-- ----------------------------------------------------------------------------

rule "free queue to free egress"
  free_count > 0 & free_egress_credits > 0
==>
begin
  assert free_egress_count < FREE_EGRESS_CREDITS "free egress overflow";
  free_egress[free_egress_count] := free_queue[0];
  free_egress_count := free_egress_count + 1;
  free_egress_credits := free_egress_credits - 1;
  for i : 0..FREE_CREDITS-1 do
    if i + 1 < free_count then
      free_queue[i] := free_queue[i + 1];
    else
      undefine free_queue[i];
    end;
  end;
  free_count := free_count - 1;
  assert free_credits < FREE_CREDITS "free credit created";
  free_credits := free_credits + 1;
end;

rule "free egress loads free port"
  free_egress_count > 0 & !free_port_valid
==>
begin
  free_port_valid := true;
  free_port_tag := free_egress[0];
  for i : 0..FREE_EGRESS_CREDITS-1 do
    if i + 1 < free_egress_count then
      free_egress[i] := free_egress[i + 1];
    else
      undefine free_egress[i];
    end;
  end;
  free_egress_count := free_egress_count - 1;
  free_returns := free_returns + 1;
end;

rule "free egress credit returned"
  free_returns > 0
==>
begin
  assert free_egress_credits < FREE_EGRESS_CREDITS "free egress credit created";
  free_egress_credits := free_egress_credits + 1;
  free_returns := free_returns - 1;
end;

-- Firing this rule is the allocator's ready
rule "free command taken"
  free_port_valid
==>
begin
  assert frees_owed[free_port_tag] > 0 "free command without a FREED response";
  frees_owed[free_port_tag] := frees_owed[free_port_tag] - 1;
  free_port_valid := false;
  undefine free_port_tag;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function places(t : tag_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : 0..INPUT_DEPTH-1 do
    if i < input_count then
      if input_queue[i].tag = t then n := n + 1; end;
    end;
  end;
  for i : 0..CONFLICT_DEPTH-1 do
    if i < conflict_count then
      for m : member_t do
        if m <= conflict_queue[i].size then
          if conflict_queue[i].tags[m] = t then n := n + 1; end;
        end;
      end;
    end;
  end;
  for i : 0..PIPELINE_DEPTH-1 do
    if i < pipeline_count then
      for m : member_t do
        if m <= pipeline[i].size then
          if pipeline[i].tags[m] = t then n := n + 1; end;
        end;
      end;
    end;
  end;
  for i : 0..EGRESS_TOTAL-1 do
    if i < egress_count then
      if egress_buffer[i].tag = t then n := n + 1; end;
    end;
  end;
  for p : lane_t do
    if response_port[p].valid then
      if response_port[p].tag = t then n := n + 1; end;
    end;
  end;
  return n;
end;

function frees_pending(t : tag_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : 0..PIPELINE_DEPTH-1 do
    if i < pipeline_count then
      for m : member_t do
        if m <= pipeline[i].size then
          if pipeline[i].tags[m] = t & pipeline[i].freed = m then n := n + 1; end;
        end;
      end;
    end;
  end;
  for i : 0..FREE_CREDITS-1 do
    if i < free_count then
      if free_queue[i] = t then n := n + 1; end;
    end;
  end;
  for i : 0..FREE_EGRESS_CREDITS-1 do
    if i < free_egress_count then
      if free_egress[i] = t then n := n + 1; end;
    end;
  end;
  if free_port_valid then
    if free_port_tag = t then n := n + 1; end;
  end;
  return n;
end;

function booked_egress() : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : 0..PIPELINE_DEPTH-1 do
    if i < pipeline_count then
      n := n + pipeline[i].size;
    end;
  end;
  return n;
end;

function booked_free() : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : 0..PIPELINE_DEPTH-1 do
    if i < pipeline_count then
      n := n + pipeline[i].free_booked;
    end;
  end;
  return n;
end;

function input_entries(p : port_t) : 0..INPUT_DEPTH;
var n : 0..INPUT_DEPTH;
begin
  n := 0;
  for i : 0..INPUT_DEPTH-1 do
    if i < input_count then
      if input_queue[i].port = p then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every outstanding command is held in exactly one place"
  forall t : tag_t do
    (outstanding[t] -> places(t) = 1) & (!outstanding[t] -> places(t) = 0)
  end;

invariant "one free command for every FREED"
  forall t : tag_t do
    frees_owed[t] = frees_pending(t)
  end;

invariant "input credits conserved"
  forall p : port_t do
    port_credits[p] + port_returns[p] + input_entries(p) = PORT_CREDITS
  end;

invariant "egress credits conserved"
  egress_credits + egress_returns + egress_count + booked_egress() = EGRESS_TOTAL;

invariant "free queue credits conserved"
  free_credits + free_count + booked_free() = FREE_CREDITS;

invariant "free egress credits conserved"
  free_egress_credits + free_returns + free_egress_count = FREE_EGRESS_CREDITS;

-- From every state the block can drain when the ports are ready and no command is sent
liveness "drains"
  (forall t : tag_t do !outstanding[t] & frees_owed[t] = 0 end)
  & egress_returns = 0 & free_returns = 0
  & forall p : port_t do port_returns[p] = 0 end;
