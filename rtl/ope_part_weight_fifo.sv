// Weight group FIFO, with each column split into its bank mapping fields.
module ope_part_weight_fifo
  import ope_part_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          write,
  input  logic [LANES-1:0]              write_enable,
  input  logic [LANES-1:0][6:0]         write_column,
  input  logic [LANES-1:0][15:0]        write_value,
  input  logic                          write_last,

  input  logic                          pop,
  output logic                          head_valid,
  output logic [LANES-1:0]              head_enable,
  output logic [LANES-1:0][JQ_BITS-1:0] head_jq,
  output logic [LANES-1:0][JR_BITS-1:0] head_jr,
  output logic [LANES-1:0][15:0]        head_value,
  output logic                          head_last,

  output logic                          busy
);

  localparam int INDEX_BITS = $clog2(WGT_DEPTH);

  // COLUMN SPLIT
  logic [LANES-1:0][JQ_BITS-1:0] split_jq;
  logic [LANES-1:0][JR_BITS-1:0] split_jr;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      split_jq[l] = JQ_BITS'(write_column[l] / 7'(LANES));
      split_jr[l] = JR_BITS'(write_column[l] % 7'(LANES));
    end
  end

  // STORAGE
  logic [LANES-1:0]              group_enable [WGT_DEPTH];
  logic [LANES-1:0][JQ_BITS-1:0] group_jq [WGT_DEPTH];
  logic [LANES-1:0][JR_BITS-1:0] group_jr [WGT_DEPTH];
  logic [LANES-1:0][15:0]        group_value [WGT_DEPTH];
  logic                          group_last [WGT_DEPTH];

  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   count_written;

  assign count_written = count + (INDEX_BITS+1)'(write);

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return index == INDEX_BITS'(WGT_DEPTH - 1) ? '0 : index + INDEX_BITS'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= next_index(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_index(read_pointer);
      end
      count <= pop ? count_written - (INDEX_BITS+1)'(1) : count_written;
    end
  end

  for (genvar e = 0; e < WGT_DEPTH; e++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (write && write_pointer == INDEX_BITS'(e)) begin
        group_enable[e] <= write_enable;
        group_jq[e] <= split_jq;
        group_jr[e] <= split_jr;
        group_value[e] <= write_value;
        group_last[e] <= write_last;
      end
    end
  end

  // HEAD
  always_comb begin
    head_enable = '0;
    head_jq = '0;
    head_jr = '0;
    head_value = '0;
    head_last = 1'b0;
    for (int e = 0; e < WGT_DEPTH; e++) begin
      if (read_pointer == INDEX_BITS'(e)) begin
        head_enable = group_enable[e];
        head_jq = group_jq[e];
        head_jr = group_jr[e];
        head_value = group_value[e];
        head_last = group_last[e];
      end
    end
  end

  assign head_valid = count != '0;
  assign busy = count != '0;

endmodule
