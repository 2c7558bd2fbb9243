// Bank pipeline from crossbar transfer to write, with the word forwards.
module ope_part_bank_pipe
  import ope_part_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Crossbar transfer (XR)
  input  logic                    transfer_valid,
  input  logic [ADDRESS_BITS-1:0] transfer_address,
  input  logic [31:0]             transfer_value,
  input  logic [STEP_BITS-1:0]    transfer_step,

  // Drain and clear
  input  logic                    drain_read,
  input  logic [6:0]              drain_word,
  input  logic                    clear_write,
  input  logic [6:0]              clear_word,
  output logic [63:0]             word,

  // Bank memory
  output logic                    read_enable,
  output logic [6:0]              read_address,
  input  logic [63:0]             read_data,
  output logic                    write_enable,
  output logic [6:0]              write_address,
  output logic [63:0]             write_data,

  output logic                    busy
);

  // XR READ REQUEST
  assign read_enable = transfer_valid || drain_read;
  assign read_address = drain_read ? drain_word : transfer_address[ADDRESS_BITS-1:1];

  logic                    x_valid;
  logic                    x_drain;
  logic [ADDRESS_BITS-1:0] x_address;
  logic [31:0]             x_value;
  logic [STEP_BITS-1:0]    x_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_drain <= 1'b0;
    end else begin
      x_valid <= transfer_valid;
      x_drain <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    x_address <= transfer_address;
    x_value <= transfer_value;
    x_step <= transfer_step;
  end

  // ADDER STAGES AND WRITE STAGE STATE
  localparam int ADDER_STAGES = 4;

  logic [ADDER_STAGES:0]   stage_valid;
  logic [ADDRESS_BITS-1:0] stage_address [ADDER_STAGES+1];
  logic [31:0]             stage_neighbour [ADDER_STAGES+1];
  logic [STEP_BITS-1:0]    stage_step [ADDER_STAGES+1];

  logic                    w_valid;
  logic [ADDRESS_BITS-1:0] w_address;
  logic [31:0]             w_own;
  logic [31:0]             w_neighbour;
  logic [63:0]             w_word;

  assign w_word = w_address[0] ? {w_own, w_neighbour} : {w_neighbour, w_own};

  logic        last_valid;
  logic [6:0]  last_word;
  logic [63:0] last_data;

  // Half of the written word that is the neighbour of an operation at half h
  function automatic logic [31:0] neighbour_half(input logic [63:0] data, input logic half);
    return half ? data[31:0] : data[63:32];
  endfunction

  function automatic logic same_word(input logic [ADDRESS_BITS-2:0] other);
    return w_valid && w_address[ADDRESS_BITS-1:1] == other;
  endfunction

  // D READ DATA AND WORD FORWARDS
  // The read of an operation granted six cycles after a write to the same
  // word shares its clock edge with that write, so the macro's data is
  // replaced by the word written in the previous cycle.
  logic [63:0] read_word;

  always_comb begin
    if (same_word(x_address[ADDRESS_BITS-1:1]) && x_valid) begin
      read_word = w_word;
    end else if (x_valid && last_valid && last_word == x_address[ADDRESS_BITS-1:1]) begin
      read_word = last_data;
    end else begin
      read_word = read_data;
    end
  end

  logic                    d_valid;
  logic                    d_forward;    // the operation in W next cycle has the same address
  logic [ADDRESS_BITS-1:0] d_address;
  logic [31:0]             d_value;
  logic [STEP_BITS-1:0]    d_step;
  logic [63:0]             d_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_forward <= stage_valid[ADDER_STAGES-1] && stage_address[ADDER_STAGES-1] == x_address;
    d_address <= x_address;
    d_value <= x_value;
    d_step <= x_step;
    if (x_valid || x_drain) begin
      d_word <= read_word;
    end
  end

  assign word = d_word;

  // A1 OWN SUM FORWARD
  logic [31:0] own_sum;
  logic [31:0] d_neighbour;

  assign own_sum = d_forward ? w_own : (d_address[0] ? d_word[63:32] : d_word[31:0]);
  assign d_neighbour = d_address[0] ? d_word[31:0] : d_word[63:32];

  ope_part_adder u_adder (
    .clk (clk),
    .a   (own_sum),
    .b   (d_value),
    .sum (w_own)
  );

  // A1 TO A4 NEIGHBOUR REFRESH
  assign stage_valid[0] = d_valid;
  assign stage_address[0] = d_address;
  assign stage_neighbour[0] = d_neighbour;
  assign stage_step[0] = d_step;

  for (genvar s = 0; s < ADDER_STAGES; s++) begin : gen_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s+1] <= 1'b0;
      end else begin
        stage_valid[s+1] <= stage_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      stage_address[s+1] <= stage_address[s];
      stage_step[s+1] <= stage_step[s];
      if (same_word(stage_address[s][ADDRESS_BITS-1:1])) begin
        stage_neighbour[s+1] <= neighbour_half(w_word, stage_address[s][0]);
      end else begin
        stage_neighbour[s+1] <= stage_neighbour[s];
      end
    end
  end

  assign w_valid = stage_valid[ADDER_STAGES];
  assign w_address = stage_address[ADDER_STAGES];
  assign w_neighbour = stage_neighbour[ADDER_STAGES];

  // W WRITE
  assign write_enable = w_valid || clear_write;
  assign write_address = clear_write ? clear_word : w_address[ADDRESS_BITS-1:1];
  assign write_data = clear_write ? 64'd0 : w_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_word <= w_address[ADDRESS_BITS-1:1];
    last_data <= w_word;
  end

  assign busy = transfer_valid || x_valid || x_drain || d_valid || (|stage_valid) || last_valid;

  // HAZARD CHECKS
`ifndef SYNTHESIS
  // The checks judge state that only a reset defines, so in simulation they
  // start once the reset has been seen for six clock edges in a row: before
  // it, from a random start, every register may hold anything, and a reset
  // passes through up to six registers on its way here, whose random start
  // values can make a false pulse of five edges at most. Synthesis reads none
  // of this.
  bit reset_seen = 1'b0;
  int unsigned reset_edges = 0;
  always_ff @(posedge clk) begin
    reset_edges <= (!rst_n) ? reset_edges + 1 : 0;
    if (reset_edges >= 6) begin
      reset_seen <= 1'b1;
    end
  end

  // Operations granted one to three cycles apart never share an address,
  // and a repeat address at four to six cycles belongs to a later step.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && transfer_valid) begin
      assert (!(x_valid && x_address == transfer_address));
      assert (!(d_valid && d_address == transfer_address));
      assert (!(stage_valid[1] && stage_address[1] == transfer_address));
      for (int s = 2; s <= ADDER_STAGES; s++) begin
        if (stage_valid[s] && stage_address[s] == transfer_address) begin
          assert (transfer_step - stage_step[s] inside {2'd1, 2'd2});
        end
      end
    end
    if (reset_seen && rst_n) begin
      assert (!(w_valid && clear_write));
      assert (!(transfer_valid && drain_read));
    end
  end
`endif

endmodule
