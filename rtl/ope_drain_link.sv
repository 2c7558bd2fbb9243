// Result link of one partition: spine stages, ready window and beat-pair buffer.
module ope_drain_link
  import ope_top_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,             // core reset, synchronous
  input  logic         scan_en,

  // PARTITION PORTS
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [255:0] res_data,
  input  logic         res_last,

  // BEAT PAIRS
  output logic         beat_present,      // at least one beat is buffered
  output logic         pair_valid,
  output logic [511:0] pair_data,         // first beat in [255:0]
  output logic         pair_last,         // res_last of the second beat
  input  logic         pair_take
);

  localparam int RESULT_PAIRS = 1 << RESULT_PAIR_ADDRESS_BITS;
  localparam int BUFFER_BEATS = 2 * RESULT_PAIRS;
  localparam int COUNT_BITS = 5;

  // READY LEVEL
  // Every cycle with res_ready high at the pin can bring one beat, so the
  // level is raised only while the buffer has room for all that the last
  // RESULT_WINDOW levels may still bring. Beats that have already arrived are
  // counted twice until they leave the window, which keeps the count simple.
  logic [RESULT_WINDOW-1:0] history_q;    // history_q[0] is the level now driven
  logic [COUNT_BITS-1:0]    history_ones_q;
  logic [COUNT_BITS-1:0]    buffered_q;   // beats in the buffer
  logic                     ready_next;

  assign ready_next = buffered_q + history_ones_q < COUNT_BITS'(BUFFER_BEATS);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      history_q      <= '0;
      history_ones_q <= '0;
    end else begin
      history_q      <= {history_q[RESULT_WINDOW-2:0], ready_next};
      history_ones_q <= history_ones_q + COUNT_BITS'(ready_next) - COUNT_BITS'(history_q[RESULT_WINDOW-1]);
    end
  end

  // SPINE TOWARDS THE PARTITION
  logic ready_stage1_q;
  logic ready_stage2_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_stage1_q <= 1'b0;
      ready_stage2_q <= 1'b0;
    end else begin
      ready_stage1_q <= history_q[0];
      ready_stage2_q <= ready_stage1_q;
    end
  end

  assign res_ready = ready_stage2_q;

  // SPINE FROM THE PARTITION
  logic         valid_stage1_q;
  logic         last_stage1_q;
  logic [255:0] data_stage1_q;
  logic         valid_stage2_q;
  logic         last_stage2_q;
  logic [255:0] data_stage2_q;

  logic res_take;

  assign res_take = res_valid && res_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_stage1_q <= 1'b0;
      valid_stage2_q <= 1'b0;
    end else begin
      valid_stage1_q <= res_take;
      valid_stage2_q <= valid_stage1_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (res_take) begin
      last_stage1_q <= res_last;
      data_stage1_q <= res_data;
    end
    if (valid_stage1_q) begin
      last_stage2_q <= last_stage1_q;
      data_stage2_q <= data_stage1_q;
    end
  end

  // PAIR BUFFER
  // Each row holds two consecutive beats, so one row is one data beat of the
  // result packet. The halves of a row have their own clock gates.
  logic [RESULT_PAIR_ADDRESS_BITS-1:0] write_row_q;
  logic                                write_half_q;
  logic [RESULT_PAIR_ADDRESS_BITS-1:0] read_row_q;
  logic [RESULT_PAIRS-1:0][255:0]      low_q;
  logic [RESULT_PAIRS-1:0][255:0]      high_q;
  logic [RESULT_PAIRS-1:0]             last_q;
  logic                                arrive;

  assign arrive = valid_stage2_q;

  for (genvar row = 0; row < RESULT_PAIRS; row++) begin : g_row
    logic         low_clk;
    logic         high_clk;
    logic [255:0] low_row_q;
    logic [255:0] high_row_q;
    logic         last_row_q;

    ope_clock_gate u_low_gate (
      .clk_in      (clk_core),
      .enable      (arrive && !write_half_q && write_row_q == RESULT_PAIR_ADDRESS_BITS'(row)),
      .test_enable (scan_en),
      .clk_out     (low_clk)
    );

    ope_clock_gate u_high_gate (
      .clk_in      (clk_core),
      .enable      (arrive && write_half_q && write_row_q == RESULT_PAIR_ADDRESS_BITS'(row)),
      .test_enable (scan_en),
      .clk_out     (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_row_q <= data_stage2_q;
    end

    always_ff @(posedge high_clk) begin
      high_row_q <= data_stage2_q;
      last_row_q <= last_stage2_q;
    end

    assign low_q[row] = low_row_q;
    assign high_q[row] = high_row_q;
    assign last_q[row] = last_row_q;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_row_q  <= '0;
      write_half_q <= 1'b0;
      read_row_q   <= '0;
      buffered_q   <= '0;
    end else begin
      if (arrive) begin
        write_half_q <= !write_half_q;
        if (write_half_q) begin
          write_row_q <= write_row_q + 1'b1;
        end
      end
      if (pair_take) begin
        read_row_q <= read_row_q + 1'b1;
      end
      buffered_q <= buffered_q + COUNT_BITS'(arrive) - (pair_take ? COUNT_BITS'(2) : '0);
    end
  end

  // HEAD PAIR
  // The row that will be read next is registered here, under the partition,
  // so the drain in the middle of the die takes a plain register. A row that
  // arrived in the last cycle is not in that register yet, so it is counted
  // as present one cycle later.
  logic [RESULT_PAIR_ADDRESS_BITS-1:0] head_row;
  logic [511:0]                        head_data_q;
  logic                                head_last_q;
  logic                                arrive_q;
  logic [COUNT_BITS-1:0]               settled;

  assign head_row = read_row_q + RESULT_PAIR_ADDRESS_BITS'(pair_take);

  always_ff @(posedge clk_core) begin
    head_data_q <= {high_q[head_row], low_q[head_row]};
    head_last_q <= last_q[head_row];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      arrive_q <= 1'b0;
    end else begin
      arrive_q <= arrive;
    end
  end

  assign settled = buffered_q - COUNT_BITS'(arrive_q);
  assign beat_present = buffered_q != '0;
  assign pair_valid = settled > COUNT_BITS'(1);
  assign pair_data = head_data_q;
  assign pair_last = head_last_q;

`ifndef SYNTHESIS
  // The checks judge state that only a reset defines, so in simulation they
  // start once the reset has been seen for six clock edges in a row: before
  // it, from a random start, every register may hold anything, and a reset
  // passes through up to six registers on its way here, whose random start
  // values can make a false pulse of five edges at most. Synthesis reads none
  // of this.
  bit reset_seen = 1'b0;
  int unsigned reset_edges = 0;
  always_ff @(posedge clk_core) begin
    reset_edges <= (!rst_n) ? reset_edges + 1 : 0;
    if (reset_edges >= 6) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n) begin
      assert (!arrive || buffered_q < COUNT_BITS'(BUFFER_BEATS));
      assert (!pair_take || pair_valid);
    end
  end
`endif

endmodule
