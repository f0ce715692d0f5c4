diff -ru a/rtl/buteo_rte.sv b/rtl/buteo_rte.sv
--- a/rtl/buteo_rte.sv
+++ b/rtl/buteo_rte.sv
@@ -379,7 +379,8 @@
     .drop_new     (lane_drop_new),
     .drop_resend  (lane_drop_resend),
     .nak_accepted (nak_accepted),
-    .event_retired(event_retired)
+    .event_retired(event_retired),
+    .queue_high   (queue_high)
   );
 
 endmodule
diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -34,7 +34,8 @@
   input  logic [LANES-1:0]  drop_new,
   input  logic [LANES-1:0]  drop_resend,
   input  logic              nak_accepted,
-  input  logic              event_retired
+  input  logic              event_retired,
+  input  logic              queue_high
 );
 
   localparam logic [6:0] ADDR_CTRL = 7'h00;
@@ -46,7 +47,9 @@
   localparam logic [6:0] ADDR_DROP_RESEND = 7'h11;
   localparam logic [6:0] ADDR_NAKS = 7'h12;
   localparam logic [6:0] ADDR_EVENTS = 7'h13;
-  localparam logic [15:0] ID_VALUE = 16'hB700 + 16'(LANES);
+  // Bits 7:4 of ID carry the metal revision.
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [15:0] ID_VALUE = 16'hB700 + {8'd0, METAL_REVISION, 4'd0} + 16'(LANES);
 
   typedef enum logic [2:0] {
     IDLE       = 3'd0,
@@ -98,6 +101,8 @@
   logic         drop_resend_clk;
   logic         nak_clk;
   logic         event_clk;
+  logic         replay_high;
+  logic         status_clear;
 
   // CROSSINGS
   sync_2ff #(.WIDTH(2)) u_sync_ring (
@@ -322,12 +327,57 @@
     end
   end
 
+  // REPLAY HIGH-WATER FLAG
+  // Sticky STATUS bit 9: set in the cycle after any cycle with the replay
+  // queue high, cleared by a STATUS write with bit 9 at 1. A set and a
+  // clear in one cycle leave it set.
+  assign status_clear = (state == EXEC) && cmd_write && (cmd_addr == ADDR_STATUS) && cmd_data[9];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      replay_high <= 1'b0;
+    end else if (queue_high) begin
+      replay_high <= 1'b1;
+    end else if (status_clear) begin
+      replay_high <= 1'b0;
+    end
+  end
+
+`ifdef FORMAL
+  // FLAG RULES
+  // Proven by formal/replay_flag.sby. The bench cannot see the cycle in
+  // which a ring access is performed, so these hold the set against a clear
+  // in one cycle and the set in the cycle after a high queue.
+  logic past_valid = 1'b0;
+
+  always_ff @(posedge clk) begin
+    past_valid <= 1'b1;
+    if (past_valid) begin
+      if ($past(rst)) begin
+        flag_reset: assert (!replay_high);
+      end else if ($past(queue_high)) begin
+        flag_set: assert (replay_high);
+      end else if ($past(status_clear)) begin
+        flag_clear: assert (!replay_high);
+      end else begin
+        flag_held: assert (replay_high == $past(replay_high));
+      end
+      if ($past(state == EXEC && !cmd_write && cmd_addr == ADDR_STATUS)) begin
+        flag_read: assert (result[9] == $past(replay_high));
+      end
+      if ($past(state == EXEC && !cmd_write && cmd_addr == ADDR_ID)) begin
+        id_read: assert (result == 16'hB710 + 16'(LANES));
+      end
+    end
+  end
+`endif
+
   // READ DATA
   always_comb begin
     read_value = '0;
     case (cmd_addr)
       ADDR_CTRL:        read_value = {15'd0, enable};
-      ADDR_STATUS:      read_value = {7'd0, link_up, 1'b0, pending_count, 2'd0, busy, health_ready};
+      ADDR_STATUS:      read_value = {6'd0, replay_high, link_up, 1'b0, pending_count, 2'd0, busy, health_ready};
       ADDR_ROUTE_DEST:  read_value = {table_upper, 5'd0, table_dest};
       ADDR_ID:          read_value = ID_VALUE;
       ADDR_DROP_NEW:    read_value = drop_new_total;
