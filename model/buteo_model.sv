package buteo_model;

  localparam int DESTS = 1024;
  localparam int RANKS = 4;
  localparam int EVENT_ENTRIES = 4;
  localparam int REPLAY_ENTRIES = 128;
  localparam int REPLAY_RESEND_ONLY = 96;
  localparam int NAK_HOLD = 64;
  localparam int HEALTH_CLEAR_CYCLES = 64;
  localparam int PASS_MAX_CYCLES = 16384;
  localparam int RESET_MIN_CYCLES = 16;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint LONG_AGO = -64'sh3fff_ffff_ffff_ffff;

  // SLOT AND STACK FIELDS
  localparam int HEAD_BIT = 127;
  localparam int RANK_LSB = 82;
  localparam int FLOW_LSB = 74;
  localparam int DEST_LSB = 64;
  localparam int HOPS_LSB = 48;

  // REGISTER MAP
  localparam logic [6:0] REG_CTRL = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_ROUTE_DEST = 7'h02;
  localparam logic [6:0] REG_ROUTE_CMD = 7'h03;
  localparam logic [6:0] REG_ID = 7'h04;
  localparam logic [6:0] REG_ROUTE_DATA = 7'h08;
  localparam logic [6:0] REG_DROP_NEW = 7'h10;
  localparam logic [6:0] REG_DROP_RESEND = 7'h11;
  localparam logic [6:0] REG_NAKS = 7'h12;
  localparam logic [6:0] REG_EVENTS = 7'h13;

  localparam logic [15:0] CMD_WRITE = 16'h0001;
  localparam logic [15:0] CMD_READ = 16'h0002;
  localparam int METAL_REVISION = 1;           // release 1.4
  localparam logic [15:0] ID_BASE = 16'hB700 | 16'(METAL_REVISION << 4);

  localparam logic [15:0] STATUS_READY = 16'h0001;
  localparam logic [15:0] STATUS_BUSY = 16'h0002;
  localparam logic [15:0] STATUS_PENDING = 16'h0070;
  localparam logic [15:0] STATUS_LINK_UP = 16'h0100;
  localparam logic [15:0] STATUS_REPLAY_HIGH = 16'h0200;   // write one to clear

  // RING FRAME
  typedef struct packed {
    logic [5:0]  hop;
    logic        response;
    logic        write;
    logic        done;
    logic [6:0]  address;
    logic [7:0]  reserved;
    logic [15:0] data;
  } frame_t;

  // Bits a write can change, per address
  function automatic logic [15:0] writable_bits(logic [6:0] address);
    if (address == REG_CTRL) return 16'h0001;
    if (address == REG_ROUTE_DEST) return 16'h83FF;
    if (address >= REG_ROUTE_DATA && address <= REG_ROUTE_DATA + 7) return 16'hFFFF;
    return 16'h0000;
  endfunction

  // Bits a read can return non-zero, per address
  function automatic logic [15:0] readable_bits(logic [6:0] address);
    if (address == REG_STATUS) return STATUS_READY | STATUS_BUSY | STATUS_PENDING | STATUS_LINK_UP | STATUS_REPLAY_HIGH;
    if (address == REG_ID) return 16'hFFFF;
    if (address >= REG_DROP_NEW && address <= REG_EVENTS) return 16'hFFFF;
    return writable_bits(address);
  endfunction

  function automatic bit is_used_address(logic [6:0] address);
    return address <= REG_ID || (address >= REG_ROUTE_DATA && address <= REG_EVENTS);
  endfunction

  // SLOT HELPERS
  function automatic logic [127:0] beat_slot(logic [511:0] beat, int k);
    return beat[128*k +: 128];
  endfunction

  function automatic int head_rank(logic [127:0] head);
    return int'(head[RANK_LSB +: 2]);
  endfunction

  function automatic int head_flow(logic [127:0] head);
    return int'(head[FLOW_LSB +: 8]);
  endfunction

  function automatic int head_dest(logic [127:0] head);
    return int'(head[DEST_LSB +: 10]);
  endfunction

  function automatic logic [127:0] stamp(logic [127:0] head, int rank, logic [63:0] route);
    logic [127:0] stamped;
    stamped = head;
    stamped[RANK_LSB +: 2] = 2'(rank);
    stamped[63:0] = route;
    return stamped;
  endfunction

  function automatic int stack_hops(logic [63:0] stack);
    return int'(stack[HOPS_LSB +: 4]);
  endfunction

  // A stack matches an event when it has at least len hops and its first len hops equal the prefix
  function automatic bit stack_matches(logic [63:0] stack, logic [47:0] prefix, int len);
    if (stack_hops(stack) < len) return 0;
    for (int i = 0; i < len; i++)
      if (stack[6*i +: 6] != prefix[6*i +: 6]) return 0;
    return 1;
  endfunction

  // PSEUDO-RANDOM SOURCE
  // Own generator, so that a seed gives the same stimulus in every simulator.
  class rng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next32());
    endfunction

    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function logic [63:0] next64();
      logic [63:0] value;
      value[63:32] = next32();
      value[31:0] = next32();
      return value;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next32() % 100) < percent;
    endfunction
  endclass

  // STATUS REPLAY_HIGH
  // The bench knows the cycle of a ring access only as a window and the fill of the replay
  // queue only as bounds, so the model keeps the first cycle from which the bit must read 1
  // and the first from which it may.
  class replay_high_model;
    longint must_from = NEVER;
    longint may_from = NEVER;
    longint may_high_last = LONG_AGO;   // last cycle the queue may have been high
    longint high_first = NEVER;         // queue surely high from here ...
    longint high_last = LONG_AGO;       // ... to here
    int     peak = 0;                   // most entries the queue may have held since the last clear

    // Upper bound on the queue's entries in cycle now
    function void fill_bound(longint now, int entries);
      if (entries > peak) peak = entries;
      if (entries < REPLAY_RESEND_ONLY) return;
      if (may_from == NEVER) may_from = now;
      may_high_last = now;
    endfunction

    // The queue surely holds 96 entries or more from cycle first until high_until
    function void high_from(longint first);
      high_first = first;
      high_last = NEVER;
      if (first + 1 < must_from) must_from = first + 1;
      if (first < may_from) may_from = first;
      may_high_last = first;
    endfunction

    function void high_until(longint last);
      high_last = last;
      if (last > may_high_last) may_high_last = last;
    endfunction

    // A STATUS write with bit 9 at 1, performed in some cycle of [first, last]. Where the
    // queue is surely high over the whole window the set wins whatever the cycle was.
    function void clear(longint first, longint last);
      bit set_wins = high_first <= first && high_last >= last;
      if (!set_wins) must_from = high_first <= last && high_last >= last ? last + 1 : NEVER;
      if (may_high_last < first) begin
        may_from = NEVER;
        peak = 0;
      end
    endfunction

    // The bit is 0 after a core reset, and the queue is empty
    function void core_reset();
      must_from = NEVER;
      may_from = NEVER;
      may_high_last = LONG_AGO;
      high_first = NEVER;
      high_last = LONG_AGO;
      peak = 0;
    endfunction

    // Values a read performed in some cycle of [first, last] may return: bit 0 for 0, bit 1 for 1
    function bit [1:0] allowed(longint first, longint last);
      return {may_from <= last, must_from > first};
    endfunction

    // A read that returned 1 leaves the bit set until the next clear
    function void read(longint last, bit value);
      if (value && last < must_from) must_from = last;
    endfunction
  endclass

  // ROUTE TABLE WITH HISTORY
  // A version of one table word (two stacks) becomes visible to lookups dispatched after the
  // write's cycle, which the testbench knows only as a window [first, last].
  class table_version;
    logic [63:0] stack[2];
    bit          health;
    longint      first;
    longint      last;
  endclass

  // An event is compared by lookups whose L4 is in accepted+2 or later. It keeps a stack
  // unusable when that stack was written before the event retired or was discarded.
  class link_event;
    logic [47:0] prefix;
    int          len;
    longint      accepted;
    longint      gone_first;
    longint      gone_last;
    bit          retired;
    bit          discarded;
  endclass

  class lookup_option;
    int          rank;
    logic [63:0] route;
  endclass

  class route_model;
    table_version versions[DESTS][2][$];
    link_event    events[$];
    int           min_pass_cycles;

    function new(int min_pass = 256);
      table_version first_version;
      min_pass_cycles = min_pass;
      for (int dest = 0; dest < DESTS; dest++)
        for (int half = 0; half < 2; half++) begin
          first_version = new();
          first_version.stack[0] = '0;
          first_version.stack[1] = '0;
          first_version.health = 0;
          first_version.first = LONG_AGO;
          first_version.last = LONG_AGO;
          versions[dest][half].push_back(first_version);
        end
    endfunction

    function table_version newest(int dest, int half);
      return versions[dest][half][versions[dest][half].size() - 1];
    endfunction

    function logic [127:0] current_word(int dest, bit upper);
      table_version version;
      version = newest(dest, int'(upper));
      return {version.stack[1], version.stack[0]};
    endfunction

    function logic [63:0] current_stack(int dest, int rank);
      return newest(dest, rank / 2).stack[rank % 2];
    endfunction

    function void write_word(int dest, bit upper, logic [127:0] word, longint first, longint last);
      table_version version;
      version = new();
      version.stack[0] = word[63:0];
      version.stack[1] = word[127:64];
      version.health = 1;
      version.first = first;
      version.last = last;
      versions[dest][int'(upper)].push_back(version);
      if (versions[dest][int'(upper)].size() > 16) void'(versions[dest][int'(upper)].pop_front());
    endfunction

    // A write known to have been performed before the last core reset, whose health bits
    // that reset cleared
    function void keep_word(int dest, bit upper, logic [127:0] word);
      table_version version;
      version = newest(dest, int'(upper));
      version.stack[0] = word[63:0];
      version.stack[1] = word[127:64];
    endfunction

    // Core reset keeps the stacks and clears every health bit
    function void core_reset(longint now);
      table_version version;
      table_version previous;
      for (int dest = 0; dest < DESTS; dest++)
        for (int half = 0; half < 2; half++) begin
          previous = newest(dest, half);
          version = new();
          version.stack = previous.stack;
          version.health = 0;
          version.first = now;
          version.last = now;
          versions[dest][half].delete();
          versions[dest][half].push_back(version);
        end
      foreach (events[i])
        if (!events[i].retired && !events[i].discarded) begin
          events[i].discarded = 1;
          events[i].gone_first = now;
          events[i].gone_last = now;
        end
    endfunction

    function link_event accept_event(logic [47:0] prefix, int len, longint now);
      link_event item;
      item = new();
      item.prefix = prefix;
      item.len = len;
      item.accepted = now;
      item.gone_first = now + min_pass_cycles;
      item.gone_last = NEVER;
      item.retired = 0;
      item.discarded = 0;
      events.push_back(item);
      if (events.size() > 64) void'(events.pop_front());
      return item;
    endfunction

    // The testbench learned at time now that the event has retired
    function void event_retired(link_event item, longint now);
      item.retired = 1;
      if (now < item.gone_last) item.gone_last = now;
    endfunction

    // Number of events that may still be pending
    function int pending_events();
      int count = 0;
      foreach (events[i])
        if (!events[i].retired && !events[i].discarded) count++;
      return count;
    endfunction

    // Usable values a stack may have for a lookup whose L4 lies in [l4_first, l4_last]:
    // bit 0 set when unusable is possible, bit 1 set when usable is possible.
    function bit [1:0] usable_values(logic [63:0] stack, bit health, longint written_first,
                                     longint written_last, longint l4_first, longint l4_last);
      bit maybe_hit = 0;
      if (stack_hops(stack) == 0 || stack_hops(stack) > 8 || !health) return 2'b01;
      foreach (events[i]) begin
        bit compare_sure;
        bit compare_maybe;
        bit applies_sure;
        bit applies_maybe;
        if (!stack_matches(stack, events[i].prefix, events[i].len)) continue;
        compare_sure = l4_first >= events[i].accepted + 2;
        compare_maybe = l4_last >= events[i].accepted + 2;
        applies_sure = written_last < events[i].gone_first;
        applies_maybe = written_first <= events[i].gone_last;
        if (compare_sure && applies_sure) return 2'b01;
        if (compare_maybe && applies_maybe) maybe_hit = 1;
      end
      return maybe_hit ? 2'b11 : 2'b10;
    endfunction

    // Outcomes allowed for a lookup of dest from rank min_rank up, dispatched in
    // [dispatch_first, dispatch_last] with its L4 three cycles later.
    function void lookup(int dest, int min_rank, longint dispatch_first, longint dispatch_last,
                         ref lookup_option options[$], output bit drop_allowed);
      bit drop_possible_so_far = 1;
      options.delete();
      for (int rank = min_rank; rank < RANKS; rank++) begin
        bit can_skip = 0;
        int half = rank / 2;
        int count = versions[dest][half].size();
        if (!drop_possible_so_far) break;
        for (int index = 0; index < count; index++) begin
          table_version version = versions[dest][half][index];
          bit [1:0] values;
          if (index > 0 && version.first >= dispatch_last) continue;
          if (index + 1 < count && versions[dest][half][index + 1].last < dispatch_first) continue;
          values = usable_values(version.stack[rank % 2], version.health, version.first,
                                 version.last, dispatch_first + 3, dispatch_last + 3);
          if (values[1]) begin
            lookup_option option = new();
            option.rank = rank;
            option.route = version.stack[rank % 2];
            options.push_back(option);
          end
          if (values[0]) can_skip = 1;
        end
        drop_possible_so_far = can_skip;
      end
      drop_allowed = drop_possible_so_far;
    endfunction
  endclass

endpackage
