-- SIZES AND RULE SWITCHES
const
  RING_MIN: 5;                   -- core cycles per ring cycle
  RING_MAX: 6;
  RING_RESET_MIN: 16;            -- ring cycles
  CORE_RESET_MIN: 16;            -- core cycles
  ANSWER_LIMIT: 5;               -- ring cycles from a take to its answer, busy ones not counted
  TOGGLE_CLEARS: true;           -- ring toggle cleared while rst and ring_reset
  TAKE_WAITS_FLAG: true;         -- no take while ring_reset is high
  ACK_FOLLOWS_FLAG: true;        -- ack copies the request while the ring flag is seen
  FLAG_WITHDRAWS: true;          -- an access that sees the ring flag is never acknowledged
  ANSWER_CHECK: true;            -- a clean request is answered by its own access

type
  node_t: enum { NODE_IDLE, NODE_WAIT, NODE_SEND };
  access_t: enum { ACCESS_IDLE, ACCESS_BUSY, ACCESS_FINISH };

  -- Register that drives a crossing. The first receiving edge after a change
  -- can still sample the old value.
  crossing_t: record
    value: boolean;
    old: boolean;
    fresh: boolean;
  end;

  sync_t: array [1..2] of boolean;

var
  phase: 0..RING_MAX;            -- core edges since the last ring edge

  -- ring side
  ring_rst: boolean;
  ring_rst_count: 0..RING_RESET_MIN;
  ring_reset: crossing_t;
  req_toggle: crossing_t;
  node: node_t;
  ack_sync: sync_t;              -- u_sync_core
  core_reset_sync: sync_t;       -- second bit of u_sync_core, release 2.1 only

  -- core side
  core_rst: boolean;
  core_rst_count: 0..CORE_RESET_MIN;
  core_reset: crossing_t;        -- release 2.1 only
  ack_toggle: crossing_t;
  req_sync: sync_t;              -- u_sync_ring
  ring_reset_sync: sync_t;
  access: access_t;
  cmd_toggle: boolean;
  withdrawn: boolean;

  -- request bookkeeping
  unserved: boolean;             -- the request fields held by the node were never started
  cmd_current: boolean;          -- the core's command came from those fields
  answer_good: boolean;          -- the last answer was performed from those fields
  clean: boolean;                -- open request taken outside resets, none since
  age: 0..ANSWER_LIMIT-1;        -- ring cycles since the take without a busy access

-- HELPERS
procedure drive(var w: crossing_t; v: boolean);
begin
  w.fresh := w.value != v;
  w.old := w.value;
  w.value := v;
end;

procedure settle(var w: crossing_t);
begin
  w.fresh := false;
  w.old := w.value;
end;

function sample(w: crossing_t; late: boolean): boolean;
begin
  return (w.fresh & late) ? w.old : w.value;
end;

-- ONE RING EDGE
-- take: a master's request reaches the node
-- send: the incoming frame is empty
-- late_ack, late_core_reset: the first flop still takes the old value
ruleset take: boolean; send: boolean; late_ack: boolean; late_core_reset: boolean;
        rst_next: boolean do
rule "ring edge"
  phase >= RING_MIN
  & (!take | (node = NODE_IDLE & !ring_rst & (!TAKE_WAITS_FLAG | !ring_reset.value)))
  & (!send | node = NODE_SEND)
  & (!late_ack | ack_toggle.fresh)
  & (!late_core_reset | core_reset.fresh)
  & (rst_next | !ring_rst | ring_rst_count >= RING_RESET_MIN)
==>
var
  complete: boolean;
  toggle_next: boolean;
begin
  phase := 0;
  complete := node = NODE_WAIT & ack_sync[2] = req_toggle.value;

  -- request toggle
  toggle_next := req_toggle.value;
  if take then
    toggle_next := !req_toggle.value;
  elsif TOGGLE_CLEARS then
    if ring_rst & ring_reset.value then
      toggle_next := false;
    end;
  elsif ring_reset.value then
    toggle_next := core_reset_sync[2] ? false : ack_sync[2];
  end;

  -- request bookkeeping
  if take then
    unserved := true;
    cmd_current := false;
    answer_good := false;
    clean := !core_rst & !rst_next;
    age := 0;
  elsif node = NODE_WAIT & !ring_rst then
    if complete then
      assert !ANSWER_CHECK | !clean | answer_good "request answered without being performed";
    elsif access != ACCESS_BUSY then
      assert age + 1 < ANSWER_LIMIT "open access not answered";
      age := age + 1;
    end;
  end;
  if rst_next then
    clean := false;
  end;

  -- access state
  if ring_rst then
    node := NODE_IDLE;
  else
    switch node
    case NODE_IDLE:
      if take then
        node := NODE_WAIT;
      end;
    case NODE_WAIT:
      if complete then
        node := NODE_SEND;
      end;
    case NODE_SEND:
      if send then
        node := NODE_IDLE;
      end;
    end;
  end;
  if node != NODE_WAIT then
    age := 0;
  end;

  -- registers and synchronizer
  drive(req_toggle, toggle_next);
  drive(ring_reset, ring_rst);
  ack_sync[2] := ack_sync[1];
  ack_sync[1] := sample(ack_toggle, late_ack);
  if !TOGGLE_CLEARS then
    core_reset_sync[2] := core_reset_sync[1];
    core_reset_sync[1] := sample(core_reset, late_core_reset);
  end;

  -- reset
  if rst_next then
    ring_rst_count := ring_rst ? (ring_rst_count < RING_RESET_MIN ? ring_rst_count + 1 : RING_RESET_MIN) : 1;
  else
    ring_rst_count := 0;
  end;
  ring_rst := rst_next;
end;
end;

-- ONE CORE EDGE
-- late_req, late_flag: the first flop still takes the old value
-- finish: a busy access reaches FINISH
ruleset late_req: boolean; late_flag: boolean; finish: boolean; rst_next: boolean do
rule "core edge"
  phase < RING_MAX
  & (!late_req | req_toggle.fresh)
  & (!late_flag | ring_reset.fresh)
  & (!finish | access = ACCESS_BUSY)
  & (rst_next | !core_rst | core_rst_count >= CORE_RESET_MIN)
==>
var
  pending: boolean;
  start: boolean;
  acknowledge: boolean;
  ack_next: boolean;
begin
  phase := phase + 1;
  pending := req_sync[2] != ack_toggle.value & !ring_reset_sync[2];
  start := access = ACCESS_IDLE & pending & !core_rst;
  if FLAG_WITHDRAWS then
    acknowledge := access = ACCESS_FINISH & !ring_reset_sync[2] & !withdrawn;
  else
    acknowledge := access = ACCESS_FINISH & !ring_reset_sync[2] & req_sync[2] = cmd_toggle;
  end;

  -- acknowledge toggle
  ack_next := ack_toggle.value;
  if ACK_FOLLOWS_FLAG then
    if core_rst | ring_reset_sync[2] then
      ack_next := req_sync[2];
    elsif acknowledge then
      ack_next := cmd_toggle;
    end;
  else
    if core_rst then
      ack_next := ring_reset_sync[2] ? false : req_sync[2];
    elsif acknowledge then
      ack_next := cmd_toggle;
    end;
  end;

  -- request bookkeeping
  if start then
    assert unserved "access started without an outstanding request";
    unserved := false;
    cmd_current := true;
  end;
  if ack_next != ack_toggle.value then
    answer_good := cmd_current & access = ACCESS_FINISH;
  end;
  if rst_next then
    clean := false;
  end;

  -- access state
  if start then
    cmd_toggle := req_sync[2];
  end;
  if core_rst | start then
    withdrawn := false;
  elsif ring_reset_sync[2] then
    withdrawn := true;
  end;
  if core_rst then
    access := ACCESS_IDLE;
  else
    switch access
    case ACCESS_IDLE:
      if start then
        access := ACCESS_BUSY;
      end;
    case ACCESS_BUSY:
      if finish then
        access := ACCESS_FINISH;
      end;
    case ACCESS_FINISH:
      access := ACCESS_IDLE;
    end;
  end;

  -- registers and synchronizer
  drive(ack_toggle, ack_next);
  if !TOGGLE_CLEARS then
    drive(core_reset, core_rst);
  end;
  req_sync[2] := req_sync[1];
  req_sync[1] := sample(req_toggle, late_req);
  ring_reset_sync[2] := ring_reset_sync[1];
  ring_reset_sync[1] := sample(ring_reset, late_flag);
  settle(req_toggle);
  settle(ring_reset);

  -- reset
  if rst_next then
    core_rst_count := core_rst ? (core_rst_count < CORE_RESET_MIN ? core_rst_count + 1 : CORE_RESET_MIN) : 1;
  else
    core_rst_count := 0;
  end;
  core_rst := rst_next;
end;
end;

-- POWER-UP
-- Both resets are asserted. Registers without a reset start at any value.
ruleset start_phase: 0..RING_MAX; toggle: boolean; flag: boolean; ack: boolean;
        cmd: boolean; withdraw: boolean; ring_stages: 0..15; core_stages: 0..3 do
startstate
begin
  phase := start_phase;

  ring_rst := true;
  ring_rst_count := 1;
  ring_reset.value := flag;
  settle(ring_reset);
  req_toggle.value := toggle;
  settle(req_toggle);
  node := NODE_IDLE;
  ack_sync[1] := core_stages % 2 = 1;
  ack_sync[2] := core_stages / 2 = 1;
  core_reset_sync[1] := false;
  core_reset_sync[2] := false;

  core_rst := true;
  core_rst_count := 1;
  core_reset.value := false;
  settle(core_reset);
  ack_toggle.value := ack;
  settle(ack_toggle);
  req_sync[1] := ring_stages % 2 = 1;
  req_sync[2] := (ring_stages / 2) % 2 = 1;
  ring_reset_sync[1] := (ring_stages / 4) % 2 = 1;
  ring_reset_sync[2] := ring_stages / 8 = 1;
  access := ACCESS_IDLE;
  cmd_toggle := cmd;
  withdrawn := withdraw;

  unserved := false;
  cmd_current := false;
  answer_good := false;
  clean := false;
  age := 0;
end;
end;

-- COVERS
cover "clean request answered" node = NODE_SEND & clean;
cover "access open at a core reset" access != ACCESS_IDLE & core_rst;
cover "request dropped after the core took it" ring_rst & !unserved & cmd_current & access = ACCESS_BUSY;
cover "both resets released with the ring flag seen" !ring_rst & !core_rst & ring_reset_sync[2];
cover "withdrawn access finishes under a new request" access = ACCESS_FINISH & withdrawn & node = NODE_WAIT & clean;
