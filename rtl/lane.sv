// One lookup lane with its own route table, health copy and pending-event compare.
module lane
  import buteo_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  lane_op_t            op_in,
  input  event_t [EVENTS-1:0] ev_table,
  input  event_t              ev_pin,
  input  logic [1:0]          ev_pin_index,
  input  health_write_t       health_write,
  output lane_out_t           head_out,
  output logic                drop_new,
  output logic                drop_resend,
  output logic                scan_valid,
  output logic [9:0]          scan_dest,
  output logic [3:0]          scan_match,
  output logic                read_valid,
  output logic [127:0]        read_data,
  output logic                write_done
);

  localparam int STACKS = 4;
  localparam int HOPS = 8;
  localparam int BANKS = 4;
  localparam int MACROS = 2 * BANKS;
  localparam int SETS = EVENTS + 1;     // table entries and the pin register

  // Four health bits of one destination, picked by a one-hot select
  function automatic logic [3:0] nibble(input logic [63:0] word, input logic [15:0] select);
    nibble = 4'b0000;
    for (int k = 0; k < 16; k++) begin
      nibble = nibble | ({4{select[k]}} & word[4 * k +: 4]);
    end
  endfunction

  // L5 registers, declared early for the health write path
  logic       own_valid;
  logic [9:0] l5_dest;
  logic       l5_upper;
  logic [1:0] own_bits;
  logic       l5_parity;

  // EVENT COPY
  logic [EVENTS-1:0][47:0] copy_prefix;
  logic [EVENTS-1:0][3:0]  copy_len;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event_copy
    logic        load;
    logic        event_clk;
    logic [47:0] prefix_q;
    logic [3:0]  len_q;

    assign load = ev_pin.valid && int'(ev_pin_index) == e;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (load),
      .test_en  (test_en),
      .gated_clk(event_clk)
    );

    always_ff @(posedge event_clk) begin
      prefix_q <= ev_pin.prefix;
      len_q <= ev_pin.len;
    end

    assign copy_prefix[e] = prefix_q;
    assign copy_len[e] = len_q;
  end

  // L2 ADDRESS REGISTER
  op_e               l2_op;
  logic [MACROS-1:0] l2_macro_enable;
  logic              l2_health_read;
  logic              l2_write;
  logic              l2_upper;
  logic [9:0]        l2_dest;
  logic [127:0]      l2_data;
  logic [15:0]       l2_nibble;
  logic              l2_parity;
  logic              write_parity;
  logic              l2_clk;
  logic [MACROS-1:0] macro_enable;
  logic              op_is_write;

  assign op_is_write = op_in.op == OP_WRITE;

  // A lookup, resend or scan reads both macros of its bank, a write or read only one.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic bank_hit;
      logic half_hit;
      bank_hit = int'(op_in.dest[9:8]) == m / 2;
      half_hit = int'(op_in.upper) == m % 2;
      case (op_in.op)
        OP_LOOKUP, OP_RESEND, OP_SCAN: macro_enable[m] = bank_hit;
        OP_WRITE, OP_READ:             macro_enable[m] = bank_hit && half_hit;
        default:                       macro_enable[m] = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_op <= OP_NONE;
      l2_macro_enable <= '0;
      l2_health_read <= 1'b0;
      write_parity <= 1'b0;
    end else begin
      l2_op <= op_in.op;
      l2_macro_enable <= macro_enable;
      l2_health_read <= op_in.op == OP_LOOKUP || op_in.op == OP_RESEND;
      write_parity <= write_parity ^ op_is_write;
    end
  end

  clock_gate u_l2_gate (
    .clk      (clk),
    .enable   (op_in.op != OP_NONE),
    .test_en  (test_en),
    .gated_clk(l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_write <= op_is_write;
    l2_upper <= op_in.upper;
    l2_dest <= op_in.dest;
    l2_data <= op_in.data;
    l2_nibble <= 16'b1 << op_in.dest[3:0];
    l2_parity <= write_parity ^ op_is_write;
  end

  // ROUTE TABLE
  logic [MACROS-1:0][127:0] route_rdata;

  for (genvar m = 0; m < MACROS; m++) begin : g_route
    sram_route u_route (
      .clk   (clk),
      .enable(l2_macro_enable[m]),
      .write (l2_write),
      .addr  (l2_dest[7:0]),
      .wdata (l2_data),
      .rdata (route_rdata[m])
    );
  end

  // NEW HEALTH WRITE
  // The lane's own route-write result and the scanner's broadcast never coincide.
  logic        new_valid;
  logic [5:0]  new_addr;
  logic [63:0] new_mask;
  logic [63:0] new_data;
  logic [63:0] own_mask;
  logic [63:0] own_data;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      own_mask[k] = k / 4 == int'(l5_dest[3:0]) && (k / 2) % 2 == int'(l5_upper);
      own_data[k] = own_bits[k % 2];
    end
  end

  assign new_valid = own_valid || health_write.valid;
  assign new_addr = own_valid ? l5_dest[9:4] : health_write.addr;
  assign new_mask = own_valid ? own_mask : health_write.mask;
  assign new_data = own_valid ? own_data : health_write.data;

  // HEALTH WRITE STAGE
  // The broadcast is registered beside the macro, so that the write port is fed from local flops.
  logic        staged_valid;
  logic [5:0]  staged_addr;
  logic [63:0] staged_mask;
  logic [63:0] staged_data;
  logic        staged_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= new_valid;
    end
  end

  clock_gate u_staged_gate (
    .clk      (clk),
    .enable   (new_valid),
    .test_en  (test_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_addr <= new_addr;
    staged_mask <= new_mask;
    staged_data <= new_data;
  end

  // HEALTH WRITE BUFFER
  // The macro's read data is undefined when the same word is written in the read cycle,
  // so a write that would meet the lookup's read is held one entry deep and forwarded.
  // Two writes of one word merge. Of two different words at most one meets the read.
  logic        held_valid;
  logic [5:0]  held_addr;
  logic [63:0] held_mask;
  logic [63:0] held_data;
  logic        merge;
  logic        first_valid;
  logic [5:0]  first_addr;
  logic [63:0] first_mask;
  logic [63:0] first_data;
  logic        second_valid;
  logic        first_blocked;
  logic        health_write_enable;
  logic [5:0]  health_write_addr;
  logic [63:0] health_write_mask;
  logic [63:0] health_write_data;
  logic        hold_valid;
  logic [5:0]  hold_addr;
  logic [63:0] hold_mask;
  logic [63:0] hold_data;
  logic        held_clk;

  assign merge = held_valid && staged_valid && held_addr == staged_addr;

  assign first_valid = held_valid || staged_valid;
  assign first_addr = held_valid ? held_addr : staged_addr;
  assign first_mask = held_valid ? (merge ? held_mask | staged_mask : held_mask) : staged_mask;
  assign first_data = held_valid ? (merge ? (staged_mask & staged_data) | (~staged_mask & held_data) : held_data) : staged_data;
  assign second_valid = held_valid && staged_valid && !merge;
  assign first_blocked = l2_health_read && first_valid && first_addr == l2_dest[9:4];

  assign health_write_enable = first_blocked ? second_valid : first_valid;
  assign health_write_addr = first_blocked ? staged_addr : first_addr;
  assign health_write_mask = first_blocked ? staged_mask : first_mask;
  assign health_write_data = first_blocked ? staged_data : first_data;

  assign hold_valid = first_blocked || second_valid;
  assign hold_addr = first_blocked ? first_addr : staged_addr;
  assign hold_mask = first_blocked ? first_mask : staged_mask;
  assign hold_data = first_blocked ? first_data : staged_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= hold_valid;
    end
  end

  clock_gate u_held_gate (
    .clk      (clk),
    .enable   (hold_valid),
    .test_en  (test_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr <= hold_addr;
    held_mask <= hold_mask;
    held_data <= hold_data;
  end

  // HEALTH COPY
  logic [63:0] health_rdata;

  sram_regfile #(
    .DEPTH (64),
    .ADDR_W(6)
  ) u_health (
    .write_clk   (clk),
    .write_enable(health_write_enable),
    .write_addr  (health_write_addr),
    .write_data  (health_write_data),
    .write_mask  (health_write_mask),
    .read_clk    (clk),
    .read_enable (l2_health_read),
    .read_addr   (l2_dest[9:4]),
    .read_data   (health_rdata)
  );

  // EARLY FORWARD
  // Held, staged and newly presented writes are all missing from the read data.
  logic       held_hit;
  logic       staged_hit;
  logic       new_hit;
  logic [3:0] held_nibble_mask;
  logic [3:0] held_nibble_data;
  logic [3:0] staged_nibble_mask;
  logic [3:0] staged_nibble_data;
  logic [3:0] new_nibble_mask;
  logic [3:0] new_nibble_data;
  logic [3:0] older_data;
  logic [3:0] forward_mask;
  logic [3:0] forward_data;

  assign held_hit = held_valid && held_addr == l2_dest[9:4];
  assign staged_hit = staged_valid && staged_addr == l2_dest[9:4];
  assign new_hit = new_valid && new_addr == l2_dest[9:4];
  assign held_nibble_mask = held_hit ? nibble(held_mask, l2_nibble) : 4'b0000;
  assign held_nibble_data = nibble(held_data, l2_nibble);
  assign staged_nibble_mask = staged_hit ? nibble(staged_mask, l2_nibble) : 4'b0000;
  assign staged_nibble_data = nibble(staged_data, l2_nibble);
  assign new_nibble_mask = new_hit ? nibble(new_mask, l2_nibble) : 4'b0000;
  assign new_nibble_data = nibble(new_data, l2_nibble);
  assign older_data = (staged_nibble_mask & staged_nibble_data) | (~staged_nibble_mask & held_nibble_data);
  assign forward_mask = held_nibble_mask | staged_nibble_mask | new_nibble_mask;
  assign forward_data = (new_nibble_mask & new_nibble_data) | (~new_nibble_mask & older_data);

  // L3 REGISTERS
  op_e          l3_op;
  logic         l3_upper;
  logic [9:0]   l3_dest;
  logic [127:0] l3_data;
  logic [15:0]  l3_nibble;
  logic [3:0]   l3_bank_select;
  logic         l3_write_select;
  logic [3:0]   l3_allowed;
  logic [3:0]   l3_forward_mask;
  logic [3:0]   l3_forward_data;
  logic         l3_parity;
  logic         l3_clk;
  logic [3:0]   bank_select;
  logic [3:0]   allowed;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = l2_op != OP_WRITE && int'(l2_dest[9:8]) == b;
    end
  end

  // A resend may take only ranks above the one it was sent on.
  always_comb begin
    for (int r = 0; r < STACKS; r++) begin
      allowed[r] = l2_op != OP_RESEND || r > int'(l2_data[RANK_LSB +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_op <= OP_NONE;
    end else begin
      l3_op <= l2_op;
    end
  end

  clock_gate u_l3_gate (
    .clk      (clk),
    .enable   (l2_op != OP_NONE),
    .test_en  (test_en),
    .gated_clk(l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_upper <= l2_upper;
    l3_dest <= l2_dest;
    l3_data <= l2_data;
    l3_nibble <= l2_nibble;
    l3_bank_select <= bank_select;
    l3_write_select <= l2_op == OP_WRITE;
    l3_allowed <= allowed;
    l3_forward_mask <= forward_mask;
    l3_forward_data <= forward_data;
    l3_parity <= l2_parity;
  end

  // BANK SELECT
  // A route write is compared in place of the read data, its two stacks in both pairs.
  logic [255:0]             bank_word;
  logic [STACKS-1:0][63:0]  stack;
  logic [STACKS-1:0][3:0]   hops;

  always_comb begin
    bank_word = {256{l3_write_select}} & {l3_data, l3_data};
    for (int b = 0; b < BANKS; b++) begin
      bank_word = bank_word | ({256{l3_bank_select[b]}} & {route_rdata[2 * b + 1], route_rdata[2 * b]});
    end
  end

  always_comb begin
    for (int s = 0; s < STACKS; s++) begin
      stack[s] = bank_word[64 * s +: 64];
      hops[s] = stack[s][HOPS_LSB +: 4];
    end
  end

  // PENDING EVENTS
  // The stacks are compared against the four table entries and, as a fifth set, against
  // the event pin register. The pin's entry is still free in the table while the pin holds
  // it, so no entry select sits in front of the comparators.
  logic [SETS-1:0]           event_valid;
  logic [SETS-1:0][47:0]     event_prefix;
  logic [SETS-1:0][3:0]      event_len;
  logic [SETS-1:0][HOPS-1:0] event_need;

  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      event_valid[e] = ev_table[e].valid;
      event_prefix[e] = copy_prefix[e];
      event_len[e] = copy_len[e];
    end
    event_valid[EVENTS] = ev_pin.valid;
    event_prefix[EVENTS] = ev_pin.prefix;
    event_len[EVENTS] = ev_pin.len;
    for (int e = 0; e < SETS; e++) begin
      for (int i = 0; i < HOPS; i++) begin
        event_need[e][i] = i < int'(event_len[e]);
      end
    end
  end

  // PER-HOP EQUALITY
  logic [STACKS-1:0][SETS-1:0][HOPS-1:0] hop_ok;
  logic [STACKS-1:0][SETS-1:0]           deep;
  logic [STACKS-1:0]                     base;

  always_comb begin
    for (int s = 0; s < STACKS; s++) begin
      for (int e = 0; e < SETS; e++) begin
        for (int i = 0; i < HOPS; i++) begin
          hop_ok[s][e][i] = stack[s][6 * i +: 6] == event_prefix[e][6 * i +: 6] || !event_need[e][i];
        end
        deep[s][e] = event_valid[e] && hops[s] >= event_len[e];
      end
      base[s] = hops[s] != 4'd0 && l3_allowed[s];
    end
  end

  // LATE FORWARD
  // A write presented in the lookup's L3 cycle is still applied, one presented in L4 is not.
  logic [3:0] health_nibble;
  logic [3:0] health_early;
  logic       late_hit;
  logic [3:0] late_mask;
  logic [3:0] late_data;
  logic [3:0] health_late;
  logic [3:0] own_patch;

  assign health_nibble = nibble(health_rdata, l3_nibble);
  assign health_early = (l3_forward_mask & l3_forward_data) | (~l3_forward_mask & health_nibble);
  assign late_hit = new_valid && new_addr == l3_dest[9:4];
  assign late_mask = late_hit ? nibble(new_mask, l3_nibble) : 4'b0000;
  assign late_data = nibble(new_data, l3_nibble);
  assign health_late = (late_mask & late_data) | (~late_mask & health_early);

  // L4 registers, declared early for the own-write patch
  op_e          l4_op;
  logic         l4_upper;
  logic [9:0]   l4_dest;

  // The op right behind a route write takes that write's health bits in its own L4,
  // because they are presented from L5 one cycle after the write's L4.
  always_comb begin
    for (int r = 0; r < STACKS; r++) begin
      own_patch[r] = l4_op == OP_WRITE && l4_dest == l3_dest && r / 2 == int'(l4_upper);
    end
  end

  // L4 REGISTERS
  logic [61:0]                             l4_head;         // head without the rank and route fields
  logic [STACKS-1:0][63:0]                 l4_stack;
  logic [STACKS-1:0][SETS-1:0][HOPS-1:0]   l4_hop_ok;
  logic [STACKS-1:0][SETS-1:0]             l4_deep;
  logic [STACKS-1:0]                       l4_base;
  logic [3:0]                              l4_health;
  logic [3:0]                              l4_own_patch;
  logic                                    l4_parity;
  logic                                    l4_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      l4_op <= OP_NONE;
    end else begin
      l4_op <= l3_op;
    end
  end

  clock_gate u_l4_gate (
    .clk      (clk),
    .enable   (l3_op != OP_NONE),
    .test_en  (test_en),
    .gated_clk(l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_upper <= l3_upper;
    l4_dest <= l3_dest;
    l4_head <= {l3_data[127:84], l3_data[81:64]};
    l4_stack <= stack;
    l4_hop_ok <= hop_ok;
    l4_deep <= deep;
    l4_base <= base;
    l4_health <= health_late;
    l4_own_patch <= own_patch;
    l4_parity <= l3_parity;
  end

  // PREFIX REDUCTION
  logic [STACKS-1:0] matched;

  always_comb begin
    for (int s = 0; s < STACKS; s++) begin
      matched[s] = 1'b0;
      for (int e = 0; e < SETS; e++) begin
        matched[s] = matched[s] || (l4_deep[s][e] && &l4_hop_ok[s][e]);
      end
    end
  end

  // RANK SELECT
  logic              head_op;
  logic              read_op;
  logic [3:0]        health_used;
  logic [STACKS-1:0] usable;
  logic [STACKS-1:0] pick;
  logic              found;
  logic [1:0]        rank;
  logic [STACKS-1:0] select;
  logic [63:0]       route;
  logic [127:0]      slot;
  logic [1:0]        write_bits;

  assign head_op = l4_op == OP_LOOKUP || l4_op == OP_RESEND;
  assign read_op = l4_op == OP_READ;

  always_comb begin
    for (int s = 0; s < STACKS; s++) begin
      health_used[s] = l4_own_patch[s] ? own_bits[s % 2] : l4_health[s];
      usable[s] = l4_base[s] && !matched[s] && health_used[s];
    end
  end

  assign pick[0] = usable[0];
  assign pick[1] = usable[1] && !usable[0];
  assign pick[2] = usable[2] && !usable[1] && !usable[0];
  assign pick[3] = usable[3] && !usable[2] && !usable[1] && !usable[0];
  assign found = |usable;
  assign rank[0] = pick[1] || pick[3];
  assign rank[1] = pick[2] || pick[3];

  // A read returns the lower stack of its pair through the same select.
  always_comb begin
    for (int s = 0; s < STACKS; s++) begin
      select[s] = (head_op && pick[s]) || (read_op && s == 2 * int'(l4_upper));
    end
  end

  always_comb begin
    route = '0;
    for (int s = 0; s < STACKS; s++) begin
      route = route | ({64{select[s]}} & l4_stack[s]);
    end
  end

  // STAMP
  assign slot[63:0] = route;
  assign slot[127:64] = read_op ? (l4_upper ? l4_stack[3] : l4_stack[1]) : {l4_head[61:18], rank, l4_head[17:0]};

  assign write_bits[0] = l4_upper ? l4_base[2] && !matched[2] : l4_base[0] && !matched[0];
  assign write_bits[1] = l4_upper ? l4_base[3] && !matched[3] : l4_base[1] && !matched[1];

  // L5 REGISTERS
  logic         head_valid;
  logic [127:0] l5_slot;
  logic [3:0]   l5_scan_match;
  logic         l5_slot_clk;
  logic         l5_dest_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      drop_new <= 1'b0;
      drop_resend <= 1'b0;
      scan_valid <= 1'b0;
      read_valid <= 1'b0;
      own_valid <= 1'b0;
    end else begin
      head_valid <= head_op && found;
      drop_new <= l4_op == OP_LOOKUP && !found;
      drop_resend <= l4_op == OP_RESEND && !found;
      scan_valid <= l4_op == OP_SCAN;
      read_valid <= read_op;
      own_valid <= l4_op == OP_WRITE;
    end
  end

  clock_gate u_l5_slot_gate (
    .clk      (clk),
    .enable   (head_op || read_op),
    .test_en  (test_en),
    .gated_clk(l5_slot_clk)
  );

  always_ff @(posedge l5_slot_clk) begin
    l5_slot <= slot;
  end

  clock_gate u_l5_dest_gate (
    .clk      (clk),
    .enable   (l4_op == OP_SCAN || l4_op == OP_WRITE),
    .test_en  (test_en),
    .gated_clk(l5_dest_clk)
  );

  always_ff @(posedge l5_dest_clk) begin
    l5_dest <= l4_dest;
    l5_upper <= l4_upper;
    l5_scan_match <= l4_base & matched;
    own_bits <= write_bits;
    l5_parity <= l4_parity;
  end

  // OUTPUTS
  assign head_out.valid = head_valid;
  assign head_out.slot = l5_slot;
  assign read_data = l5_slot;
  assign scan_dest = l5_dest;
  assign scan_match = l5_scan_match;
  assign write_done = own_valid;

  // CHECKS
  // The parity bits count route writes, so a lookup that takes a route write's health bits
  // can be shown to have been dispatched after that write.
  // The checks start after the first reset, because flops power up at random.
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed === 1'b1) begin
      assert (!(own_valid && health_write.valid))
        else $error("lane %0d: route write health bits and a scanner health write in one cycle", LANE);
      assert (!(health_write_enable && l2_health_read && health_write_addr == l2_dest[9:4]))
        else $error("lane %0d: health word read and written in one cycle", LANE);
      assert (!(l2_health_read && own_valid && new_hit && l2_parity != l5_parity))
        else $error("lane %0d: lookup dispatched before a route write sees its health bits in L2", LANE);
      assert (!((l3_op == OP_LOOKUP || l3_op == OP_RESEND) && own_valid && late_hit && l3_parity != l5_parity))
        else $error("lane %0d: lookup dispatched before a route write sees its health bits in L3", LANE);
      assert (!(head_op && |l4_own_patch && (!own_valid || l4_parity != l5_parity)))
        else $error("lane %0d: lookup dispatched before a route write sees its health bits in L4", LANE);
      for (int e = 0; e < EVENTS; e++) begin
        assert (!ev_table[e].valid || (copy_prefix[e] == ev_table[e].prefix && copy_len[e] == ev_table[e].len))
          else $error("lane %0d: event copy %0d differs from the event table", LANE, e);
      end
    end
  end

  // PIPELINE TIMING
  scan_result_l5: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    scan_valid == ($past(op_in.op == OP_SCAN, 4)
      && !($past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4))))
    else $error("lane %0d: scan result not four cycles after its op", LANE);

  write_bits_l5: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    own_valid == ($past(op_in.op == OP_WRITE, 4)
      && !($past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4))))
    else $error("lane %0d: route write health bits not four cycles after its op", LANE);

  // A scanner clear that met a route write still in the pipe would be overwritten by its bits.
  clear_not_in_write: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    !(health_write.valid && (l2_op == OP_WRITE || l3_op == OP_WRITE || l4_op == OP_WRITE || own_valid)))
    else $error("lane %0d: scanner clear while a route write is in L2 to L5", LANE);

  // HEALTH FORWARD
  late_clear_unusable: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    !$past((l3_op == OP_LOOKUP || l3_op == OP_RESEND) && late_mask[3] && !late_data[3] && !rst)
      || !l4_base[3] || matched[3])
    else $error("lane %0d: late rank-3 clear on a usable stack", LANE);

endmodule
