-- SIZES AND RULE SWITCHES
const
  LANES: 2;
  DESTS: 2;                      -- both in one health word
  RANKS: 2;
  HOPS: 2;                       -- first-hop values of a used stack
  EVENTS: 2;                     -- events over the run, one table entry each
  WRITES: 1;                     -- route writes over the run
  WRITE_WAITS_SCAN: true;        -- no route write while a scan read or clear is open
  SCAN_WAITS_WRITE: true;        -- no scan read until the write's health is written
  STALE_CLEAR_CHECK: true;       -- a clear never lands on newer stacks
  EVENT_DELAY: 1;                -- cycles from accept to the lane copies
  EVENT_LATENCY: 2;              -- lookups with L4 in n+2 or later compare
  MAX_AGE: 1;                    -- max(EVENT_DELAY, EVENT_LATENCY - 1)

type
  lane_t: 0..LANES-1;
  dest_t: 0..DESTS-1;
  rank_t: 0..RANKS-1;
  hop_t: 1..HOPS;
  event_t: 0..EVENTS-1;
  version_t: 0..WRITES;          -- route writes performed on one dest
  stage_t: 2..4;                 -- L2, L3, L4

  kind_t: enum { EMPTY, LOOKUP, SCAN, WRITE };
  status_t: enum { FREE, PENDING, RETIRED };

  stacks_t: array [rank_t] of hop_t;
  bits_t: array [rank_t] of boolean;
  mask_t: array [rank_t] of array [event_t] of boolean;

  op_t: record
    kind: kind_t;
    dest: dest_t;
    stacks: stacks_t;            -- read in L2, written by WRITE
    health: bits_t;              -- read in L2, forwarded up to L4
    health_from: array [rank_t] of version_t;
    match: bits_t;               -- pending-event compare in L3
    closes: array [event_t] of boolean;  -- SCAN ends these passes
    seen: mask_t;                -- events its stacks matched while present
    version: version_t;          -- stacks read
  end;

  event_state_t: record
    status: status_t;
    hop: hop_t;
    age: 0..MAX_AGE;             -- cycles since accept, saturating
    remaining: 0..DESTS;         -- scan reads still owed
  end;

var
  route: array [dest_t] of stacks_t;
  health: array [lane_t] of array [dest_t] of bits_t;
  seen: array [dest_t] of mask_t;
  version: array [dest_t] of version_t;
  health_version: array [lane_t] of array [dest_t] of array [rank_t] of version_t;
  pipe: array [lane_t] of array [stage_t] of op_t;
  clear_valid: boolean;          -- scanner clear register
  clear_dest: dest_t;
  clear_bits: bits_t;
  clear_version: version_t;
  clear_closes: array [event_t] of boolean;
  event: array [event_t] of event_state_t;
  scan_pos: dest_t;
  write_staged: boolean;         -- ring holding register full
  write_dest: dest_t;
  write_stacks: stacks_t;
  writes_left: 0..WRITES;

-- HELPERS
function matches(hop: hop_t; e: event_t): boolean;
begin
  return event[e].status = PENDING & event[e].hop = hop;
end;

-- events in the lane copies
function visible(e: event_t): boolean;
begin
  return event[e].status = PENDING & event[e].age >= EVENT_DELAY - 1;
end;

function scan_open(): boolean;
begin
  return clear_valid
    | exists l: lane_t do exists s: stage_t do pipe[l][s].kind = SCAN end end;
end;

function write_open(): boolean;
begin
  return exists s: stage_t do pipe[0][s].kind = WRITE end;
end;

function scan_wanted(): boolean;
begin
  return exists e: event_t do event[e].status = PENDING & event[e].remaining > 0 end;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := EMPTY;
end;

-- ONE CORE CYCLE
-- lane_op: 0 idle, 1+d lookup of d, DESTS+1 scan read
-- write_go: dispatch the staged route write in every lane
-- accept: 0 none, 1+h event with first hop h
-- stage: 0 none, else a new ring write (dest, two stacks)
ruleset op0: 0..DESTS+1; op1: 0..DESTS+1; write_go: boolean; accept: 0..HOPS;
        stage: 0..DESTS*HOPS*HOPS do
rule "cycle"
  (LANES > 1 | op1 = 0)
  & !(op0 = DESTS+1 & op1 = DESTS+1)
  & (!write_go | (op0 = 0 & op1 = 0 & write_staged
                  & !(WRITE_WAITS_SCAN & scan_open())))
  & ((op0 != DESTS+1 & op1 != DESTS+1)
     | (scan_wanted() & !(SCAN_WAITS_WRITE & write_open())))
  & (accept = 0 | exists e: event_t do event[e].status = FREE end)
  & (stage = 0 | (!write_staged & writes_left > 0))
==>
var
  hwrite: boolean;               -- route write health write
  hwrite_dest: dest_t;
  hwrite_bits: bits_t;
  hwrite_version: version_t;
  l4: op_t;
  op: op_t;
  sel: 0..RANKS;
  new_event: event_t;
  new_clear_valid: boolean;
  new_clear_dest: dest_t;
  new_clear_bits: bits_t;
  new_clear_closes: array [event_t] of boolean;
  new_clear_version: version_t;
  lane_op: 0..DESTS+1;
  code: 0..DESTS*HOPS*HOPS;
begin
  -- HEALTH WRITES OF THIS CYCLE
  hwrite := false;
  if pipe[0][4].kind = WRITE then
    hwrite := true;
    hwrite_dest := pipe[0][4].dest;
    hwrite_version := pipe[0][4].version;
    for r: rank_t do
      hwrite_bits[r] := !pipe[0][4].match[r];
    end;
  end;
  assert !(hwrite & clear_valid) "scan clear and route write health write in one cycle";

  -- L4: rank select, scan match, route write health
  new_clear_valid := false;
  for l: lane_t do
    l4 := pipe[l][4];
    switch l4.kind
    case LOOKUP:
      sel := RANKS;
      for r := RANKS - 1 to 0 by -1 do
        if l4.health[r] & !l4.match[r] then
          sel := r;
        end;
      end;
      for r: rank_t do
        assert l4.health_from[r] = l4.version
          "lookup uses health bits of other stacks than it read";
      end;
      if sel < RANKS then
        for e: event_t do
          assert !(l4.seen[sel][e]
                   & (event[e].status = RETIRED | event[e].age >= EVENT_LATENCY - 1))
            "lookup uses a stack that a pending event matches";
        end;
      end;
    case SCAN:
      assert !new_clear_valid "two scan clears in one cycle";
      new_clear_valid := true;
      new_clear_dest := l4.dest;
      new_clear_bits := l4.match;
      new_clear_closes := l4.closes;
      new_clear_version := l4.version;
    case WRITE, EMPTY:
    end;
  end;

  -- SCAN CLEAR AND RETIREMENT
  if clear_valid then
    for r: rank_t do
      assert !STALE_CLEAR_CHECK | !clear_bits[r] | clear_version = version[clear_dest]
        "scan clear computed from old stacks disables new ones";
    end;
    for l: lane_t do
      for r: rank_t do
        if clear_bits[r] then
          health[l][clear_dest][r] := false;
        end;
      end;
    end;
    for e: event_t do
      if clear_closes[e] then
        assert event[e].status = PENDING "pass ends for an event that is not pending";
        event[e].status := RETIRED;
        undefine event[e].age;
        undefine event[e].remaining;
      end;
    end;
  end;
  if hwrite then
    for l: lane_t do
      health[l][hwrite_dest] := hwrite_bits;
      for r: rank_t do
        health_version[l][hwrite_dest][r] := hwrite_version;
      end;
    end;
  end;

  -- L3 TO L4: hop compare against the lane copy, health forwarding
  for l: lane_t do
    op := pipe[l][3];
    if op.kind != EMPTY then
      for r: rank_t do
        op.match[r] := exists e: event_t do visible(e) & event[e].hop = op.stacks[r] end;
      end;
      if op.kind = LOOKUP then
        if clear_valid & clear_dest = op.dest then
          for r: rank_t do
            if clear_bits[r] then op.health[r] := false; end;
          end;
        end;
        if hwrite & hwrite_dest = op.dest then
          op.health := hwrite_bits;
          for r: rank_t do
            op.health_from[r] := hwrite_version;
          end;
        end;
      end;
    end;
    pipe[l][4] := op;
  end;

  -- route table write in L2
  if pipe[0][2].kind = WRITE then
    route[pipe[0][2].dest] := pipe[0][2].stacks;
    version[pipe[0][2].dest] := version[pipe[0][2].dest] + 1;
    for l: lane_t do
      pipe[l][2].version := version[pipe[0][2].dest];
    end;
    for r: rank_t do
      for e: event_t do
        seen[pipe[0][2].dest][r][e] := matches(pipe[0][2].stacks[r], e);
      end;
    end;
  end;

  -- L2 TO L3: route and health read, same-cycle health write forwarded
  for l: lane_t do
    op := pipe[l][2];
    if op.kind = LOOKUP | op.kind = SCAN then
      op.stacks := route[op.dest];
      op.version := version[op.dest];
      if op.kind = LOOKUP then
        op.seen := seen[op.dest];
        op.health := health[l][op.dest];
        op.health_from := health_version[l][op.dest];
      end;
    end;
    pipe[l][3] := op;
  end;

  -- L1 TO L2: dispatch
  for l: lane_t do
    clear_op(pipe[l][2]);
    lane_op := (l = 0 ? op0 : op1);
    if write_go then
      pipe[l][2].kind := WRITE;
      pipe[l][2].dest := write_dest;
      pipe[l][2].stacks := write_stacks;
    elsif lane_op >= 1 & lane_op <= DESTS then
      pipe[l][2].kind := LOOKUP;
      pipe[l][2].dest := lane_op - 1;
    elsif lane_op = DESTS + 1 then
      pipe[l][2].kind := SCAN;
      pipe[l][2].dest := scan_pos;
      for e: event_t do
        pipe[l][2].closes[e] := false;
        if event[e].status = PENDING & event[e].remaining > 0 then
          event[e].remaining := event[e].remaining - 1;
          pipe[l][2].closes[e] := event[e].remaining = 0;
        end;
      end;
      scan_pos := (scan_pos + 1) % DESTS;
    end;
  end;
  if write_go then
    write_staged := false;
    undefine write_dest;
    undefine write_stacks;
  end;

  -- event ages and accept
  for e: event_t do
    if event[e].status = PENDING & event[e].age < MAX_AGE then
      event[e].age := event[e].age + 1;
    end;
  end;
  if accept > 0 then
    new_event := 0;
    for e := EVENTS - 1 to 0 by -1 do
      if event[e].status = FREE then new_event := e; end;
    end;
    event[new_event].status := PENDING;
    event[new_event].hop := accept;
    event[new_event].age := 0;
    event[new_event].remaining := DESTS;
    for d: dest_t do
      for r: rank_t do
        if route[d][r] = accept then seen[d][r][new_event] := true; end;
      end;
    end;
    for l: lane_t do
      for s: stage_t do
        if pipe[l][s].kind = LOOKUP & s > 2 then
          for r: rank_t do
            if pipe[l][s].stacks[r] = accept then
              pipe[l][s].seen[r][new_event] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- ring stages a route write
  if stage > 0 then
    code := stage - 1;
    write_staged := true;
    write_dest := code % DESTS;
    write_stacks[0] := (code / DESTS) % HOPS + 1;
    write_stacks[1] := (code / (DESTS * HOPS)) % HOPS + 1;
    writes_left := writes_left - 1;
  end;

  -- scanner clear register
  clear_valid := new_clear_valid;
  if new_clear_valid then
    clear_dest := new_clear_dest;
    clear_bits := new_clear_bits;
    clear_closes := new_clear_closes;
    clear_version := new_clear_version;
  else
    undefine clear_dest;
    undefine clear_bits;
    undefine clear_closes;
    undefine clear_version;
  end;
end;
end;

startstate
begin
  for d: dest_t do
    for r: rank_t do
      route[d][r] := (d + r) % HOPS + 1;
      version[d] := 0;
      for e: event_t do seen[d][r][e] := false; end;
      for l: lane_t do
        health[l][d][r] := true;
        health_version[l][d][r] := 0;
      end;
    end;
  end;
  for l: lane_t do
    for s: stage_t do clear_op(pipe[l][s]); end;
  end;
  clear_valid := false;
  undefine clear_dest;
  undefine clear_bits;
  undefine clear_closes;
  undefine clear_version;
  for e: event_t do
    undefine event[e];
    event[e].status := FREE;
  end;
  scan_pos := 0;
  write_staged := false;
  undefine write_dest;
  undefine write_stacks;
  writes_left := WRITES;
end;

-- PROPERTIES
invariant "health copies equal"
  forall l: lane_t do health[l] = health[0] end;

invariant "a retired event leaves no healthy stack that it matched"
  forall d: dest_t do forall r: rank_t do forall e: event_t do
    (event[e].status = RETIRED & seen[d][r][e]) -> !health[0][d][r]
  end end end;

liveness "every event retires and every route write is performed"
  !write_staged & !write_open()
  & forall e: event_t do event[e].status != PENDING end;

cover "lookup in L4 while a route write of its dest is in L3"
  exists l: lane_t do
    pipe[l][4].kind = LOOKUP & pipe[0][3].kind = WRITE & pipe[0][3].dest = pipe[l][4].dest
  end;

cover "lookup reads new stacks before their health is written"
  exists l: lane_t do
    pipe[l][3].kind = LOOKUP & pipe[0][4].kind = WRITE & pipe[0][4].dest = pipe[l][3].dest
  end;

cover "lookup in L4 with an event one cycle old"
  exists e: event_t do event[e].status = PENDING & event[e].age = 0 end
  & exists l: lane_t do pipe[l][4].kind = LOOKUP end;

cover "event retired"
  exists e: event_t do event[e].status = RETIRED end;
