// Shared types of the core pipeline.
package buteo_pkg;

  localparam int SLOT_W = 128;
  localparam int BEAT_W = 512;
  localparam int SLOTS = 4;
  localparam int EVENTS = 4;
  localparam int DEST_W = 10;
  localparam int FLOW_W = 8;

  // SLOT FIELDS
  localparam int HEAD_BIT = 127;
  localparam int RANK_LSB = 82;
  localparam int FLOW_LSB = 74;
  localparam int DEST_LSB = 64;

  // STACK FIELDS
  localparam int HOPS_LSB = 48;
  localparam int GEN_LSB = 52;

  typedef enum logic [2:0] {
    OP_NONE   = 3'd0,
    OP_LOOKUP = 3'd1,
    OP_RESEND = 3'd2,
    OP_SCAN   = 3'd3,
    OP_WRITE  = 3'd4,
    OP_READ   = 3'd5
  } op_e;

  // One lane operation, as held in the L1 lane input register.
  // LOOKUP, RESEND: data is the head, dest its destination.
  // WRITE: data holds two stacks, the lower rank in bits 63:0.
  // SCAN, READ: dest only. WRITE, READ: upper selects ranks 2 and 3.
  typedef struct packed {
    op_e                op;
    logic               upper;
    logic [DEST_W-1:0]  dest;
    logic [SLOT_W-1:0]  data;
  } lane_op_t;

  // Stamped head leaving a lane (L5)
  typedef struct packed {
    logic               valid;
    logic [SLOT_W-1:0]  slot;
  } lane_out_t;

  // Health write, broadcast to every lane's copy
  typedef struct packed {
    logic               valid;
    logic [5:0]         addr;
    logic [63:0]        mask;
    logic [63:0]        data;
  } health_write_t;

  // Pending link-down event
  typedef struct packed {
    logic               valid;
    logic [47:0]        prefix;
    logic [3:0]         len;
  } event_t;

  // DRAIN LOOKUP
  // Drain bit of one flow, selected by the low flow bits within groups of 16 first, then
  // among the groups.
  function automatic logic drain_of(input logic [FLOW_W-1:0] flow, input logic [255:0] drain);
    logic [15:0] group;
    for (int h = 0; h < 16; h++) begin
      group[h] = drain[16 * h + int'(flow[3:0])];
    end
    return group[flow[7:4]];
  endfunction

endpackage
