// Activation beat buffer, written in arrival order and read at any index.
module ope_part_act_buffer
  import ope_part_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       write,
  input  logic [3:0]                 write_enable,
  input  logic [3:0][4:0]            write_row,
  input  logic [3:0][15:0]           write_value,
  input  logic                       write_last,
  input  logic                       write_end,

  input  logic [$clog2(ACT_DEPTH)-1:0] read_index,
  output logic [3:0]                 read_enable,
  output logic [3:0][4:0]            read_row,
  output logic [3:0][15:0]           read_value,
  output logic                       read_last,
  output logic                       read_end
);

  localparam int INDEX_BITS = $clog2(ACT_DEPTH);

  logic [3:0]       beat_enable [ACT_DEPTH];
  logic [3:0][4:0]  beat_row [ACT_DEPTH];
  logic [3:0][15:0] beat_value [ACT_DEPTH];
  logic             beat_last [ACT_DEPTH];
  logic             beat_end [ACT_DEPTH];

  logic [INDEX_BITS-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + INDEX_BITS'(1);
    end
  end

  for (genvar e = 0; e < ACT_DEPTH; e++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (write && write_pointer == INDEX_BITS'(e)) begin
        beat_enable[e] <= write_enable;
        beat_row[e] <= write_row;
        beat_value[e] <= write_value;
        beat_last[e] <= write_last;
        beat_end[e] <= write_end;
      end
    end
  end

  assign read_enable = beat_enable[read_index];
  assign read_row = beat_row[read_index];
  assign read_value = beat_value[read_index];
  assign read_last = beat_last[read_index];
  assign read_end = beat_end[read_index];

endmodule
