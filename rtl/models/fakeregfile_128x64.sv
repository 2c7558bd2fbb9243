// Simulation model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  logic [63:0] read_word_q;
  logic        early_collision_q;
  logic        collision;

  // Edge records shared by the two ports
  realtime     read_edge_time;
  realtime     read_edge_time_q;
  logic [6:0]  read_edge_address;
  realtime     write_edge_time;
  logic        write_edge_enable;
  logic [6:0]  write_edge_address;
  realtime     late_collision_time;

  // Start with records that match no edge.
  initial begin
    read_edge_time = -1.0;
    read_edge_time_q = -1.0;
    read_edge_address = '0;
    write_edge_time = -1.0;
    write_edge_enable = 1'b0;
    write_edge_address = '0;
    late_collision_time = -2.0;
  end

  // A read and a write of the same word at the same edge are a collision,
  // whichever port the simulator runs first. The port that runs second
  // detects it from the edge record of the other one.

  /* verilator lint_off BLKSEQ */

  // WRITE PORT
  always @(posedge wclk) begin
    write_edge_time = $realtime;
    write_edge_enable = wen_in;
    write_edge_address = waddr_in;
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    if (wen_in && read_edge_time == $realtime && read_edge_address == waddr_in) begin
      late_collision_time <= $realtime;
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      read_edge_time = $realtime;
      read_edge_address = raddr_in;
      read_edge_time_q <= $realtime;
      read_word_q <= memory[raddr_in];
      early_collision_q <= write_edge_enable && write_edge_time == $realtime && write_edge_address == raddr_in;
    end
  end

  /* verilator lint_on BLKSEQ */

  // Collided reads return the old word inverted, so a missing forward
  // cannot pass as good data.
  assign collision = early_collision_q || late_collision_time == read_edge_time_q;
  assign rdata_out = collision ? ~read_word_q : read_word_q;

endmodule
