// Multiplier array of four activations by LANES weights, with the bank mapping.
module ope_part_array
  import ope_part_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Issue
  input  logic                       issue,
  input  logic [3:0]                 act_enable,
  input  logic [3:0][4:0]            act_row,
  input  logic [3:0][15:0]           act_value,
  input  logic [LANES-1:0]           wgt_enable,
  input  logic [LANES-1:0][JQ_BITS-1:0] wgt_jq,
  input  logic [LANES-1:0][JR_BITS-1:0] wgt_jr,
  input  logic [LANES-1:0][15:0]     wgt_value,
  input  logic [STEP_BITS-1:0]       issue_step,
  input  logic                       issue_step_last,
  input  logic                       negate,

  // Products into the skid queues
  output logic [REQUESTERS-1:0]      push_valid,
  output logic [BANKS-1:0]           push_bank [REQUESTERS],
  output logic [ENTRY_BITS-1:0]      push_entry [REQUESTERS],

  // Counts for the step rule
  output logic [4:0]                 bank_increment [BANKS],
  output logic [STEP_BITS-1:0]       increment_step,
  output logic                       step_counted,

  output logic [1:0]                 in_flight [REQUESTERS],
  output logic                       busy
);

  // OPERAND REGISTERS
  logic [REQUESTERS-1:0]         op_valid;
  logic                          op_issue;
  logic                          op_step_last;
  logic [STEP_BITS-1:0]          op_step;
  logic [3:0][4:0]               op_row;
  logic [LANES-1:0][JQ_BITS-1:0] op_jq;
  logic [LANES-1:0][JR_BITS-1:0] op_jr;
  logic [15:0]                   op_act_value [REQUESTERS];    // one copy per multiplier
  logic [15:0]                   op_wgt_value [REQUESTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
      op_issue <= 1'b0;
      op_step <= '0;
      op_step_last <= 1'b0;
    end else begin
      op_issue <= issue;
      if (issue) begin
        op_step <= issue_step;
        op_step_last <= issue_step_last;
      end
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < LANES; l++) begin
          op_valid[k*LANES+l] <= issue && act_enable[k] && wgt_enable[l];
        end
      end
    end
  end

  // The operands load in every cycle, as only valid products are read, so
  // that the late issue decision drives no enables. Each multiplier has its
  // own copy to keep the partial product fan-out low.
  always_ff @(posedge clk) begin
    op_row <= act_row;
    op_jq <= wgt_jq;
    op_jr <= wgt_jr;
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < LANES; l++) begin
        op_act_value[k*LANES+l] <= act_value[k];
        op_wgt_value[k*LANES+l] <= wgt_value[l];
      end
    end
  end

  // M1 BANK MAPPING
  logic [REQUESTERS-1:0]   m1_valid;
  logic                    m1_issue;
  logic                    m1_step_last;
  logic [STEP_BITS-1:0]    m1_step;
  logic [BANKS-1:0]        m1_bank [REQUESTERS];
  logic [ADDRESS_BITS-1:0] m1_address [REQUESTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= '0;
      m1_issue <= 1'b0;
      m1_step <= '0;
      m1_step_last <= 1'b0;
    end else begin
      m1_valid <= op_valid;
      m1_issue <= op_issue;
      m1_step <= op_step;
      m1_step_last <= op_step_last;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_row
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      localparam int R = k * LANES + l;

      logic [31:0] product;

      ope_part_multiplier u_multiplier (
        .clk     (clk),
        .a       (op_act_value[R]),
        .b       (op_wgt_value[R]),
        .negate  (negate),
        .product (product)
      );

      always_ff @(posedge clk) begin
        m1_bank[R] <= BANKS'(1) << bank_of(op_row[k], op_jq[l][1:0], op_jr[l]);
        m1_address[R] <= {op_row[k][4:2], op_jq[l]};
      end

      // M2 PRODUCT
      assign push_valid[R] = m1_valid[R];
      assign push_bank[R] = m1_bank[R];
      assign push_entry[R] = {m1_step, product, m1_address[R]};
      assign in_flight[R] = {1'b0, op_valid[R]} + {1'b0, m1_valid[R]};
    end
  end

  // STEP COUNTS
  // The counts reach the bank counters one cycle after the products reach
  // the queues. Grants are counted one cycle late as well, and the step is
  // marked complete only with its last count, so no bank can switch early.
  logic [4:0] product_count [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      product_count[b] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        product_count[b] = product_count[b] + 5'(m1_valid[r] && m1_bank[r][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_step <= '0;
      step_counted <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        bank_increment[b] <= '0;
      end
    end else begin
      increment_step <= m1_step;
      step_counted <= m1_issue && m1_step_last;
      bank_increment <= product_count;
    end
  end

  assign busy = op_issue || m1_issue || step_counted;

endmodule
