-- SIZES AND RULE SWITCHES
const
  FLOWS: 2;
  MSGS: 3;                       -- heads per flow
  QUEUE: 3;                      -- replay queue entries
  THRESHOLD: 2;                  -- resends only at or above this fill
  EGRESS: 2;                     -- egress credits
  RANKS: 2;
  NAK_HOLD: 2;                   -- crossbar NAK bound, nak_ready-high cycles
  DRAIN_HOLD: 2;                 -- hold after the newest resend left
  DROP_MARKER: true;             -- dropped newest resend passes the egress
  OREADY_WAITS_NAK: false;       -- crossbar ties out_ready to nak_ready
  FULL_CASE: false;              -- sizes reach a full queue and egress

  HEADS: FLOWS * MSGS;

type
  flow_t: 0..FLOWS-1;
  seq_t: 0..MSGS;
  id_t: 0..HEADS-1;
  rank_t: 0..RANKS-1;
  choice_t: 0..RANKS;            -- RANKS: no usable stack
  age_t: 0..NAK_HOLD;
  hold_t: 0..DRAIN_HOLD;

  where_t: enum { SOURCE, EGRESSED, CROSSBAR, QUEUED, DELIVERED, DROPPED };
  phase_t: enum { IDLE, WAIT_RESEND, WAIT_LEAVE, HOLD };

  head_t: record
    where: where_t;
    rank: rank_t;                -- rank sent on, while at the crossbar
    body: id_t;
    age: age_t;                  -- NAK age, while at the crossbar
    exposed: boolean;            -- a NAK of its flow came in while it was open
  end;

  entry_t: record
    id: id_t;
    rank: rank_t;
    body: id_t;
    marker_only: boolean;        -- dropped newest resend, no head
  end;

  flow_state_t: record
    phase: phase_t;
    marker: id_t;
    hold: hold_t;
  end;

var
  head: array [id_t] of head_t;
  next_seq: array [flow_t] of seq_t;
  queue: array [0..QUEUE-1] of entry_t;
  queue_count: 0..QUEUE;
  egress: array [0..EGRESS-1] of entry_t;
  egress_count: 0..EGRESS;
  flow: array [flow_t] of flow_state_t;

-- HELPERS
function flow_of(id: id_t): flow_t;
begin
  return id / MSGS;
end;

function seq_of(id: id_t): seq_t;
begin
  return id % MSGS;
end;

function body_of(id: id_t): id_t;
begin
  return HEADS - 1 - id;
end;

function is_open(id: id_t): boolean;
begin
  return head[id].where = EGRESSED | head[id].where = CROSSBAR | head[id].where = QUEUED;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE-1 do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  clear_entry(queue[QUEUE - 1]);
  queue_count := queue_count - 1;
end;

procedure pop_egress();
begin
  for i: 0..EGRESS-1 do
    if i < EGRESS - 1 then
      egress[i] := egress[i + 1];
    end;
  end;
  clear_entry(egress[EGRESS - 1]);
  egress_count := egress_count - 1;
end;

procedure push_egress(id: id_t; rank: rank_t; marker_only: boolean);
begin
  assert egress_count < EGRESS "dispatch without an egress credit";
  egress[egress_count].id := id;
  egress[egress_count].marker_only := marker_only;
  if marker_only then
    undefine egress[egress_count].rank;
    undefine egress[egress_count].body;
  else
    egress[egress_count].rank := rank;
    egress[egress_count].body := head[id].body;
    head[id].where := EGRESSED;
  end;
  egress_count := egress_count + 1;
end;

procedure resolve(id: id_t; where: where_t);
begin
  head[id].where := where;
  head[id].exposed := false;
  undefine head[id].rank;
  undefine head[id].age;
  undefine head[id].body;
end;

-- newest resend of a flow has left (or its marker passed the egress)
procedure marker_left(f: flow_t);
begin
  if DRAIN_HOLD = 0 then
    flow[f].phase := IDLE;
    undefine flow[f].marker;
  else
    flow[f].phase := HOLD;
    flow[f].hold := 0;
  end;
end;

-- crossbar can still meet the NAK bound for every head it holds
function nak_bound_feasible(): boolean;
var n: 0..HEADS;
begin
  for k := 0 to NAK_HOLD do
    n := 0;
    for id: id_t do
      if head[id].where = CROSSBAR & NAK_HOLD - head[id].age <= k then
        n := n + 1;
      end;
    end;
    if n > k then
      return false;
    end;
  end;
  return true;
end;

-- every head in exactly one place
function ownership_ok(): boolean;
var
  in_queue: array [id_t] of 0..QUEUE;
  in_egress: array [id_t] of 0..EGRESS;
begin
  for id: id_t do
    in_queue[id] := 0;
    in_egress[id] := 0;
  end;
  for i := 0 to QUEUE - 1 do
    if i < queue_count then
      in_queue[queue[i].id] := in_queue[queue[i].id] + 1;
    end;
  end;
  for i := 0 to EGRESS - 1 do
    if i < egress_count then
      if !egress[i].marker_only then
        in_egress[egress[i].id] := in_egress[egress[i].id] + 1;
      end;
    end;
  end;
  for id: id_t do
    if (head[id].where = SOURCE) != (seq_of(id) >= next_seq[flow_of(id)])
       | in_queue[id] != (head[id].where = QUEUED ? 1 : 0)
       | in_egress[id] != (head[id].where = EGRESSED ? 1 : 0) then
      return false;
    end;
  end;
  return true;
end;

-- dispatch action that the start-of-cycle state allows
function action_allowed(action: 0..FLOWS+1; lane_rank: choice_t): boolean;
var g: flow_t;
begin
  if action = 0 then
    return true;
  elsif egress_count = EGRESS then
    return false;
  elsif action = 1 then
    return queue_count > 0 & lane_rank > queue[0].rank;
  else
    g := action - 2;
    return lane_rank = 0 & next_seq[g] < MSGS & flow[g].phase = IDLE
           & queue_count < THRESHOLD;
  end;
end;

-- ONE CORE CYCLE
-- out_ready, NAK verdict, presented NAK, dispatch action and lane rank choice
-- are free inputs of the cycle.
ruleset out_ready: boolean; verdict_nak: boolean; nak_pick: 0..HEADS;
        action: 0..FLOWS+1; lane_rank: choice_t do
rule "cycle"
  (out_ready | !verdict_nak)
  & (action != 0 | lane_rank = 0)
  & (nak_pick = 0 | (queue_count < QUEUE & head[nak_pick - 1].where = CROSSBAR))
  & action_allowed(action, lane_rank)
  & !(OREADY_WAITS_NAK & out_ready & queue_count = QUEUE
      & exists id: id_t do head[id].where = CROSSBAR end)
==>
var
  nak_ready: boolean;
  queue_start: 0..QUEUE;
  egress_start: 0..EGRESS;
  phase_start: array [flow_t] of phase_t;
  nak_id: id_t;
  nak_flow: 0..FLOWS;            -- FLOWS: no NAK this cycle
  e: entry_t;
  f: flow_t;
  g: flow_t;
  id: id_t;
begin
  -- start-of-cycle view
  nak_ready := queue_count < QUEUE;
  queue_start := queue_count;
  egress_start := egress_count;
  for k: flow_t do
    phase_start[k] := flow[k].phase;
  end;
  nak_flow := FLOWS;
  if nak_pick > 0 then
    nak_id := nak_pick - 1;
    nak_flow := flow_of(nak_id);
  end;

  -- hold count
  for k: flow_t do
    if phase_start[k] = HOLD & nak_ready & nak_flow != k then
      if flow[k].hold + 1 >= DRAIN_HOLD then
        flow[k].phase := IDLE;
        undefine flow[k].marker;
        undefine flow[k].hold;
      else
        flow[k].hold := flow[k].hold + 1;
      end;
    end;
  end;

  -- NAK ages at the crossbar
  for k: id_t do
    if head[k].where = CROSSBAR & nak_ready & !(nak_pick > 0 & nak_id = k) then
      head[k].age := head[k].age + 1;
    end;
  end;

  -- egress
  if egress_start > 0 then
    e := egress[0];
    f := flow_of(e.id);
    if e.marker_only then
      pop_egress();
      if flow[f].phase = WAIT_LEAVE & flow[f].marker = e.id then
        marker_left(f);
      end;
    elsif out_ready then
      assert head[e.id].where = EGRESSED "head leaves that egress does not hold";
      assert e.body = body_of(e.id) "head data changed on the way out";
      pop_egress();
      if verdict_nak then
        head[e.id].where := CROSSBAR;
        head[e.id].rank := e.rank;
        head[e.id].age := 0;
      else
        resolve(e.id, DELIVERED);
      end;
      if flow[f].phase = WAIT_LEAVE & flow[f].marker = e.id then
        marker_left(f);
      end;
    end;
  end;

  -- dispatch
  if action = 1 then
    -- resend from the queue head
    if queue_start > 0 & egress_start < EGRESS then
      e := queue[0];
      f := flow_of(e.id);
      assert head[e.id].where = QUEUED "queue entry for a head the queue does not own";
      assert e.body = body_of(e.id) "queue entry data changed";
      if lane_rank > e.rank then
        pop_queue();
        switch flow[f].phase
        case WAIT_RESEND:
          if flow[f].marker = e.id then
            flow[f].phase := WAIT_LEAVE;
          end;
        else
          error "resend of a flow that is not waiting for its resend";
        end;
        if lane_rank = RANKS then
          resolve(e.id, DROPPED);
          if flow[f].phase = WAIT_LEAVE & flow[f].marker = e.id then
            if DROP_MARKER then
              push_egress(e.id, 0, true);
            else
              marker_left(f);
            end;
          end;
        else
          push_egress(e.id, lane_rank, false);
        end;
      end;
    end;
  elsif action >= 2 then
    -- new head of flow g
    g := action - 2;
    if next_seq[g] < MSGS & phase_start[g] = IDLE & queue_start < THRESHOLD
       & egress_start < EGRESS then
      id := g * MSGS + next_seq[g];
      assert head[id].where = SOURCE "new head already sent";
      for k: id_t do
        if flow_of(k) = g & seq_of(k) < seq_of(id) then
          assert !head[k].exposed "new head overtakes an older head of its flow that was NAKed";
        end;
      end;
      next_seq[g] := next_seq[g] + 1;
      head[id].body := body_of(id);
      push_egress(id, 0, false);
    end;
  end;

  -- NAK intake
  if nak_pick > 0 then
    assert nak_ready "NAK taken while nak_ready is low";
    assert head[nak_id].where = CROSSBAR "NAK of a head the crossbar does not hold";
    f := nak_flow;
    queue[queue_count].id := nak_id;
    queue[queue_count].rank := head[nak_id].rank;
    queue[queue_count].body := head[nak_id].body;
    queue[queue_count].marker_only := false;
    queue_count := queue_count + 1;
    head[nak_id].where := QUEUED;
    undefine head[nak_id].rank;
    undefine head[nak_id].age;
    switch flow[f].phase
    case IDLE, WAIT_RESEND, WAIT_LEAVE, HOLD:
      flow[f].phase := WAIT_RESEND;
      flow[f].marker := nak_id;
      undefine flow[f].hold;
    end;
    for k: id_t do
      if flow_of(k) = f & is_open(k) then
        head[k].exposed := true;
      end;
    end;
  end;
end;
end;

startstate
begin
  for id: id_t do
    undefine head[id];
    head[id].where := SOURCE;
    head[id].exposed := false;
  end;
  for k: flow_t do
    next_seq[k] := 0;
    flow[k].phase := IDLE;
    undefine flow[k].marker;
    undefine flow[k].hold;
  end;
  undefine queue;
  queue_count := 0;
  undefine egress;
  egress_count := 0;
end;

-- PROPERTIES
assume "crossbar presents every NAK within NAK_HOLD" nak_bound_feasible();

invariant "ownership" ownership_ok();

invariant "data"
  (forall i: 0..QUEUE-1 do
     i < queue_count -> queue[i].body = body_of(queue[i].id)
   end)
  & (forall id: id_t do
       head[id].where = CROSSBAR -> head[id].body = body_of(id)
     end);

invariant "queued flows are draining with the newest entry as marker"
  forall i: 0..QUEUE-1 do
    i < queue_count ->
      (flow[flow_of(queue[i].id)].phase = WAIT_RESEND
       & forall j: 0..QUEUE-1 do
           (i < j & j < queue_count & flow_of(queue[j].id) = flow_of(queue[i].id))
             -> flow[flow_of(queue[i].id)].marker != queue[i].id
         end)
  end;

liveness "every head is delivered or dropped"
  forall id: id_t do
    head[id].where = DELIVERED | head[id].where = DROPPED
  end;

cover "resend out while an older head of its flow waits for its NAK"
  head[0].where = EGRESSED & egress[0].id = 0 & egress[0].rank = 1
  & head[1].where = CROSSBAR & head[1].rank = 0 & next_seq[0] = 2;

cover "full queue and full egress while the crossbar holds a NAK"
  !FULL_CASE | queue_count = QUEUE & egress_count = EGRESS
  & exists id: id_t do head[id].where = CROSSBAR end;
