// Register stages between a feeder and its partition, with the root gate enable.
module ope_spine
  import ope_pkg::*;
  import ope_distribution_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // FEEDER SIDE
  input  logic                                feed_cfg_valid,
  input  logic                                feed_cfg_negate,
  input  logic                                feed_cfg_relu,
  input  logic                                feed_act_valid,
  input  logic [ACT_ENTRIES-1:0]              feed_act_enable,
  input  logic [ROW_BITS*ACT_ENTRIES-1:0]     feed_act_row,
  input  logic [16*ACT_ENTRIES-1:0]           feed_act_value,
  input  logic                                feed_act_last,
  input  logic                                feed_act_end,
  input  logic                                feed_wgt_valid,
  input  logic [WEIGHT_LANES-1:0]             feed_wgt_enable,
  input  logic [COLUMN_BITS*WEIGHT_LANES-1:0] feed_wgt_column,
  input  logic [16*WEIGHT_LANES-1:0]          feed_wgt_value,
  input  logic                                feed_wgt_last,
  input  logic                                feed_in_flight,
  output logic                                link_ready,
  output logic                                link_cfg_credit,
  output logic                                link_act_credit,
  output logic                                link_wgt_credit,

  // PARTITION SIDE
  output logic                                part_rst_n,
  output logic                                cfg_valid,
  output logic                                cfg_negate,
  output logic                                cfg_relu,
  input  logic                                cfg_credit,
  output logic                                act_valid,
  output logic [ACT_ENTRIES-1:0]              act_enable,
  output logic [ROW_BITS*ACT_ENTRIES-1:0]     act_row,
  output logic [16*ACT_ENTRIES-1:0]           act_value,
  output logic                                act_last,
  output logic                                act_end,
  input  logic                                act_credit,
  output logic                                wgt_valid,
  output logic [WEIGHT_LANES-1:0]             wgt_enable,
  output logic [COLUMN_BITS*WEIGHT_LANES-1:0] wgt_column,
  output logic [16*WEIGHT_LANES-1:0]          wgt_value,
  output logic                                wgt_last,
  input  logic                                wgt_credit,
  input  logic                                sts_ready,
  input  logic                                sts_busy,

  // ROOT GATE
  output logic                                root_enable   // for the enable register at the gate
);

  localparam int STAGES = 2;
  localparam int CFG_BITS = 2;
  localparam int ACT_BITS = ACT_ENTRIES * (1 + ROW_BITS + 16) + 2;
  localparam int WGT_BITS = WEIGHT_LANES * (1 + COLUMN_BITS + 16) + 1;
  localparam int BACK_BITS = 5;

  // FORWARD STAGES
  logic [STAGES-1:0]                reset_q;
  logic [STAGES-1:0]                cfg_valid_q;
  logic [STAGES-1:0]                act_valid_q;
  logic [STAGES-1:0]                wgt_valid_q;
  logic [STAGES-1:0][CFG_BITS-1:0]  cfg_q;
  logic [STAGES-1:0][ACT_BITS-1:0]  act_q;
  logic [STAGES-1:0][WGT_BITS-1:0]  wgt_q;
  logic [CFG_BITS-1:0]              cfg_in;
  logic [ACT_BITS-1:0]              act_in;
  logic [WGT_BITS-1:0]              wgt_in;

  assign cfg_in = {feed_cfg_negate, feed_cfg_relu};
  assign act_in = {feed_act_enable, feed_act_row, feed_act_value, feed_act_last, feed_act_end};
  assign wgt_in = {feed_wgt_enable, feed_wgt_column, feed_wgt_value, feed_wgt_last};

  // The reset stages carry the core reset itself, so they have no reset.
  always_ff @(posedge clk) begin
    reset_q[0] <= rst_n;
    reset_q[1] <= reset_q[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= '0;
      act_valid_q <= '0;
      wgt_valid_q <= '0;
    end else begin
      cfg_valid_q <= {cfg_valid_q[0], feed_cfg_valid};
      act_valid_q <= {act_valid_q[0], feed_act_valid};
      wgt_valid_q <= {wgt_valid_q[0], feed_wgt_valid};
    end
  end

  // Payloads load only with their valid, so idle links do not toggle.
  always_ff @(posedge clk) begin
    if (feed_cfg_valid) begin
      cfg_q[0] <= cfg_in;
    end
    if (cfg_valid_q[0]) begin
      cfg_q[1] <= cfg_q[0];
    end
    if (feed_act_valid) begin
      act_q[0] <= act_in;
    end
    if (act_valid_q[0]) begin
      act_q[1] <= act_q[0];
    end
    if (feed_wgt_valid) begin
      wgt_q[0] <= wgt_in;
    end
    if (wgt_valid_q[0]) begin
      wgt_q[1] <= wgt_q[0];
    end
  end

  assign part_rst_n = reset_q[1];
  assign cfg_valid = cfg_valid_q[1];
  assign {cfg_negate, cfg_relu} = cfg_q[1];
  assign act_valid = act_valid_q[1];
  assign {act_enable, act_row, act_value, act_last, act_end} = act_q[1];
  assign wgt_valid = wgt_valid_q[1];
  assign {wgt_enable, wgt_column, wgt_value, wgt_last} = wgt_q[1];

  // RETURN STAGES
  logic [STAGES-1:0][BACK_BITS-1:0] back_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_q <= '0;
    end else begin
      back_q[0] <= {cfg_credit, act_credit, wgt_credit, sts_ready, sts_busy};
      back_q[1] <= back_q[0];
    end
  end

  logic link_busy;

  assign {link_cfg_credit, link_act_credit, link_wgt_credit, link_ready, link_busy} = back_q[1];

  // ROOT GATE ENABLE
  // A beat in the first stage reaches the partition port in the next cycle.
  // The feeder's output is a register too, and a beat there also enables the
  // gate, one cycle before it is needed. The hold covers the round trip until
  // the partition's sts_busy is seen here. The enable also stays high until
  // sts_ready is seen, so that the bank clear after a reset always has its
  // clock.
  logic [3:0] hold_q;
  logic       feeder_beat;
  logic       first_stage_beat;
  logic       last_stage_beat;

  assign feeder_beat = feed_cfg_valid || feed_act_valid || feed_wgt_valid;
  assign first_stage_beat = cfg_valid_q[0] || act_valid_q[0] || wgt_valid_q[0];
  assign last_stage_beat = cfg_valid_q[1] || act_valid_q[1] || wgt_valid_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else if (first_stage_beat) begin
      hold_q <= 4'(ROOT_HOLD_CYCLES);
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 4'd1;
    end
  end

  assign root_enable = !rst_n
                    || !reset_q[0]
                    || !reset_q[1]
                    || feeder_beat
                    || first_stage_beat
                    || last_stage_beat
                    || hold_q != '0
                    || link_busy
                    || !link_ready
                    || feed_in_flight;

endmodule
