// Behavioural model of the 128x64 two-clock register file macro.
module fakeregfile_128x64 (
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rclk,
  ren_in,
  raddr_in,
  rdata_out
);

  input wclk;
  input wen_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  input rclk;
  input ren_in;
  input [6:0] raddr_in;
  output [63:0] rdata_out;

  reg [63:0] mem [0:127];
  reg [63:0] read_word;

  // COLLISIONS
  // The macro's views give no result for a read of a word that is written at the same
  // edge, so such a read returns unknowns. Either port's edge may be taken first, so each
  // port compares its access with the other's last one. The flags that reach rdata_out
  // change with the read data, after the edge.
  reg       read_seen;
  realtime  read_time;
  reg [6:0] read_addr;
  reg       write_seen;
  realtime  write_time;
  reg [6:0] write_addr;
  reg       read_collided;
  reg       write_collided;
  realtime  collision_time;
  realtime  data_time;

  initial begin
    read_seen = 1'b0;
    write_seen = 1'b0;
    read_collided = 1'b0;
    write_collided = 1'b0;
  end

  // Write port, per-bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_seen && read_time == $realtime && read_addr == waddr_in) begin
        write_collided <= 1'b1;
        collision_time <= $realtime;
      end
      write_seen = 1'b1;
      write_time = $realtime;
      write_addr = waddr_in;
    end
  end

  // Read port, data defined only in the cycle after an enabled read
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= mem[raddr_in];
      read_collided <= write_seen && write_time == $realtime && write_addr == raddr_in;
      data_time <= $realtime;
      read_seen = 1'b1;
      read_time = $realtime;
      read_addr = raddr_in;
    end else begin
      read_word <= {64{1'bx}};
      read_collided <= 1'b0;
    end
  end

  assign rdata_out = read_collided || (write_collided && collision_time == data_time) ? {64{1'bx}} : read_word;

endmodule
