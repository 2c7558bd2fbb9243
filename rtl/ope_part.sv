// Hardened partition of the outer-product engine, 32 tile rows.
module ope_part
  import ope_part_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  cfg_valid,
  input  logic                  cfg_negate,
  input  logic                  cfg_relu,
  output logic                  cfg_credit,

  input  logic                  act_valid,
  input  logic [3:0]            act_enable,
  input  logic [19:0]           act_row,
  input  logic [63:0]           act_value,
  input  logic                  act_last,
  input  logic                  act_end,
  output logic                  act_credit,

  input  logic                  wgt_valid,
  input  logic [LANES-1:0]      wgt_enable,
  input  logic [7*LANES-1:0]    wgt_column,
  input  logic [16*LANES-1:0]   wgt_value,
  input  logic                  wgt_last,
  output logic                  wgt_credit,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [255:0]          res_data,
  output logic                  res_last,

  output logic                  sts_ready,
  output logic                  sts_busy,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // RESET TREE
  localparam int RESET_TOP = 0;
  localparam int RESET_CONTROL = 1;
  localparam int RESET_BUFFERS = 2;
  localparam int RESET_ARRAY = 3;
  localparam int RESET_DRAIN = 4;
  localparam int RESET_STEPS = 5;
  localparam int RESET_ARBITERS = 6;
  localparam int RESET_QUEUE = 7;
  localparam int RESET_BANK = RESET_QUEUE + REQUESTERS;
  localparam int RESETS = RESET_BANK + BANKS;

  logic              rst_pin_n;
  logic [RESETS-1:0] rst_n;

  always_ff @(posedge clk_core) begin
    rst_pin_n <= rst_core_n;
    rst_n <= {RESETS{rst_pin_n}};
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // INPUT REGISTERS
  logic                    cfg_valid_q;
  logic                    cfg_negate_q;
  logic                    cfg_relu_q;
  logic                    act_valid_q;
  logic [3:0]              act_enable_q;
  logic [3:0][4:0]         act_row_q;
  logic [3:0][15:0]        act_value_q;
  logic                    act_last_q;
  logic                    act_end_q;
  logic                    wgt_valid_q;
  logic [LANES-1:0]        wgt_enable_q;
  logic [LANES-1:0][6:0]   wgt_column_q;
  logic [LANES-1:0][15:0]  wgt_value_q;
  logic                    wgt_last_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n[RESET_TOP]) begin
      cfg_valid_q <= 1'b0;
      act_valid_q <= 1'b0;
      wgt_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      act_valid_q <= act_valid;
      wgt_valid_q <= wgt_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_negate_q <= cfg_negate;
    cfg_relu_q <= cfg_relu;
    act_enable_q <= act_enable;
    act_row_q <= act_row;
    act_value_q <= act_value;
    act_last_q <= act_last;
    act_end_q <= act_end;
    wgt_enable_q <= wgt_enable;
    wgt_column_q <= wgt_column;
    wgt_value_q <= wgt_value;
    wgt_last_q <= wgt_last;
  end

  // OPERAND BUFFERS
  logic                          ready;
  logic                          act_write;
  logic                          wgt_write;
  logic [$clog2(ACT_DEPTH)-1:0]  act_read_index;
  logic [3:0]                    act_read_enable;
  logic [3:0][4:0]               act_read_row;
  logic [3:0][15:0]              act_read_value;
  logic                          act_read_last;
  logic                          act_read_end;

  assign act_write = act_valid_q && ready;
  assign wgt_write = wgt_valid_q && ready;

  ope_part_act_buffer u_act_buffer (
    .clk          (clk_core),
    .rst_n        (rst_n[RESET_BUFFERS]),
    .write        (act_write),
    .write_enable (act_enable_q),
    .write_row    (act_row_q),
    .write_value  (act_value_q),
    .write_last   (act_last_q),
    .write_end    (act_end_q),
    .read_index   (act_read_index),
    .read_enable  (act_read_enable),
    .read_row     (act_read_row),
    .read_value   (act_read_value),
    .read_last    (act_read_last),
    .read_end     (act_read_end)
  );

  logic                          wgt_pop;
  logic                          wgt_head_valid;
  logic [LANES-1:0]              wgt_head_enable;
  logic [LANES-1:0][JQ_BITS-1:0] wgt_head_jq;
  logic [LANES-1:0][JR_BITS-1:0] wgt_head_jr;
  logic [LANES-1:0][15:0]        wgt_head_value;
  logic                          wgt_head_last;
  logic                          wgt_busy;

  ope_part_weight_fifo u_weight_fifo (
    .clk          (clk_core),
    .rst_n        (rst_n[RESET_BUFFERS]),
    .write        (wgt_write),
    .write_enable (wgt_enable_q),
    .write_column (wgt_column_q),
    .write_value  (wgt_value_q),
    .write_last   (wgt_last_q),
    .pop          (wgt_pop),
    .head_valid   (wgt_head_valid),
    .head_enable  (wgt_head_enable),
    .head_jq      (wgt_head_jq),
    .head_jr      (wgt_head_jr),
    .head_value   (wgt_head_value),
    .head_last    (wgt_head_last),
    .busy         (wgt_busy)
  );

  // STEP CONTROL
  logic                 issue;
  logic [STEP_BITS-1:0] issue_step;
  logic                 issue_step_last;
  logic                 step_counted;
  logic [STEP_BITS-1:0] counted_step;
  logic [2:0]           queue_fill [REQUESTERS];
  logic [1:0]           in_flight [REQUESTERS];
  logic [STEP_BITS-1:0] bank_step [BANKS];
  logic [BANKS-1:0][3:0] bank_next_step;
  logic [3:0]           bank_pending [BANKS];
  logic                 idle;
  logic                 clear_done;
  logic                 drain_start;
  logic                 drain_done;
  logic                 negate;
  logic                 relu;
  logic                 control_busy;

  ope_part_step_control u_step_control (
    .clk             (clk_core),
    .rst_n           (rst_n[RESET_CONTROL]),
    .cfg_valid       (cfg_valid_q),
    .cfg_negate      (cfg_negate_q),
    .cfg_relu        (cfg_relu_q),
    .cfg_credit      (cfg_credit),
    .act_credit      (act_credit),
    .wgt_credit      (wgt_credit),
    .act_write       (act_write),
    .act_read_index  (act_read_index),
    .act_last        (act_read_last),
    .act_end         (act_read_end),
    .wgt_valid       (wgt_head_valid),
    .wgt_last        (wgt_head_last),
    .wgt_pop         (wgt_pop),
    .issue           (issue),
    .issue_step      (issue_step),
    .issue_step_last (issue_step_last),
    .step_counted    (step_counted),
    .counted_step    (counted_step),
    .queue_fill      (queue_fill),
    .in_flight       (in_flight),
    .bank_step       (bank_step),
    .bank_pending    (bank_pending),
    .idle            (idle),
    .clear_done      (clear_done),
    .drain_start     (drain_start),
    .drain_done      (drain_done),
    .negate          (negate),
    .relu            (relu),
    .ready           (ready),
    .busy            (control_busy)
  );

  // MULTIPLIER ARRAY
  logic [REQUESTERS-1:0] push_valid;
  logic [BANKS-1:0]      push_bank [REQUESTERS];
  logic [ENTRY_BITS-1:0] push_entry [REQUESTERS];
  logic [4:0]            bank_increment [BANKS];
  logic [STEP_BITS-1:0]  increment_step;
  logic                  array_busy;

  ope_part_array u_array (
    .clk             (clk_core),
    .rst_n           (rst_n[RESET_ARRAY]),
    .issue           (issue),
    .act_enable      (act_read_enable),
    .act_row         (act_read_row),
    .act_value       (act_read_value),
    .wgt_enable      (wgt_head_enable),
    .wgt_jq          (wgt_head_jq),
    .wgt_jr          (wgt_head_jr),
    .wgt_value       (wgt_head_value),
    .issue_step      (issue_step),
    .issue_step_last (issue_step_last),
    .negate          (negate),
    .push_valid      (push_valid),
    .push_bank       (push_bank),
    .push_entry      (push_entry),
    .bank_increment  (bank_increment),
    .increment_step  (increment_step),
    .step_counted    (step_counted),
    .in_flight       (in_flight),
    .busy            (array_busy)
  );

  // SKID QUEUES
  logic [BANKS-1:0]       request [REQUESTERS];
  logic [BANKS-1:0]       grant [REQUESTERS];
  logic [BANKS-1:0]       accept [REQUESTERS];
  logic [ENTRY_BITS-1:0]  bus_entry [REQUESTERS][BUSES];
  logic [REQUESTERS-1:0]  queue_occupied;
  logic [REQUESTERS-1:0]  queue_busy;

  for (genvar r = 0; r < REQUESTERS; r++) begin : gen_queue
    logic clk_queue;

    ope_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (!rst_n[RESET_QUEUE+r] || queue_occupied[r] || push_valid[r]),
      .test_enable (scan_en),
      .clk_out     (clk_queue)
    );

    ope_part_skid_queue u_queue (
      .clk        (clk_queue),
      .rst_n      (rst_n[RESET_QUEUE+r]),
      .push_valid (push_valid[r]),
      .push_bank  (push_bank[r]),
      .push_entry (push_entry[r]),
      .next_step  (bank_next_step),
      .request    (request[r]),
      .grant      (grant[r]),
      .accept     (accept[r]),
      .bus_entry  (bus_entry[r]),
      .occupied   (queue_occupied[r]),
      .fill       (queue_fill[r])
    );

    assign queue_busy[r] = queue_occupied[r];
  end

  // ARBITERS AND STEP RULE
  logic [REQUESTERS-1:0] bank_request [BANKS];
  logic [REQUESTERS-1:0] bank_grant [BANKS];
  logic [REQUESTERS-1:0] bank_accept [BANKS];
  logic [REQUESTERS-1:0] selected [BANKS];
  logic [BANKS-1:0]      transfer_valid;
  logic [ENTRY_BITS-1:0] transfer_entry [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        bank_request[b][r] = request[r][b];
        bank_accept[b][r] = accept[r][b];
        grant[r][b] = bank_grant[b][r];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_arbiter
    ope_part_arbiter u_arbiter (
      .clk      (clk_core),
      .rst_n    (rst_n[RESET_ARBITERS]),
      .request  (bank_request[b]),
      .grant    (bank_grant[b]),
      .accept   (bank_accept[b]),
      .selected (selected[b])
    );

    ope_part_bank_step u_bank_step (
      .clk              (clk_core),
      .rst_n            (rst_n[RESET_STEPS]),
      .increment        (bank_increment[b]),
      .increment_step   (increment_step),
      .counted_step     (counted_step),
      .granted          (transfer_valid[b]),
      .step             (bank_step[b]),
      .next_step_onehot (bank_next_step[b]),
      .pending          (bank_pending[b])
    );
  end

  ope_part_crossbar u_crossbar (
    .selected       (selected),
    .bus_entry      (bus_entry),
    .transfer_valid (transfer_valid),
    .transfer_entry (transfer_entry)
  );

  // BANKS
  logic        drain_read;
  logic [6:0]  drain_word;
  logic        clear_write;
  logic [6:0]  clear_word;
  logic [63:0] bank_word [BANKS];
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_read_enable;
  logic [BANKS-1:0] bank_write_enable;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic        clk_bank;
    logic [6:0]  read_address;
    logic [63:0] read_data;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    ope_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (!rst_n[RESET_BANK+b] || bank_busy[b] || clear_write || drain_read),
      .test_enable (scan_en),
      .clk_out     (clk_bank)
    );

    ope_part_bank_pipe u_pipe (
      .clk              (clk_bank),
      .rst_n            (rst_n[RESET_BANK+b]),
      .transfer_valid   (transfer_valid[b]),
      .transfer_address (transfer_entry[b][ADDRESS_BITS-1:0]),
      .transfer_value   (transfer_entry[b][ADDRESS_BITS +: 32]),
      .transfer_step    (transfer_entry[b][ENTRY_BITS-1 -: STEP_BITS]),
      .drain_read       (drain_read),
      .drain_word       (drain_word),
      .clear_write      (clear_write),
      .clear_word       (clear_word),
      .word             (bank_word[b]),
      .read_enable      (bank_read_enable[b]),
      .read_address     (read_address),
      .read_data        (read_data),
      .write_enable     (bank_write_enable[b]),
      .write_address    (write_address),
      .write_data       (write_data),
      .busy             (bank_busy[b])
    );

    ope_sram_bank u_sram (
      .clk           (clk_bank),
      .read_enable   (bank_read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (bank_write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // DRAIN
  logic drain_busy;

  ope_part_drain u_drain (
    .clk         (clk_core),
    .rst_n       (rst_n[RESET_DRAIN]),
    .start       (drain_start),
    .relu        (relu),
    .clear_done  (clear_done),
    .done        (drain_done),
    .drain_read  (drain_read),
    .drain_word  (drain_word),
    .clear_write (clear_write),
    .clear_word  (clear_word),
    .bank_word   (bank_word),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .busy        (drain_busy)
  );

  // STATUS
  logic pipeline_busy;
  logic partition_busy;

  assign pipeline_busy = array_busy || (|push_valid) || (|queue_busy) || (|transfer_valid) || (|bank_busy);
  assign partition_busy = pipeline_busy || control_busy || drain_busy || wgt_busy
                       || cfg_valid_q || act_valid_q || wgt_valid_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n[RESET_TOP]) begin
      idle <= 1'b0;
      sts_ready <= 1'b0;
      sts_busy <= 1'b1;
    end else begin
      idle <= !pipeline_busy;
      sts_ready <= ready;
      sts_busy <= partition_busy;
    end
  end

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
    reset_edges <= (!rst_n[RESET_TOP] && !rst_n[RESET_STEPS]) ? reset_edges + 1 : 0;
    if (reset_edges >= 6) begin
      reset_seen <= 1'b1;
    end
  end

  // Every grant is of the step that the bank serves, and that step only
  // moves forward, so each address is written in step order.
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset_seen && rst_n[RESET_STEPS] && transfer_valid[b]) begin
        assert (transfer_entry[b][ENTRY_BITS-1 -: STEP_BITS] == bank_step[b]);
      end
    end
  end

  // No bank memory is enabled while the partition has no work
  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n[RESET_TOP] && !partition_busy) begin
      assert (bank_read_enable == '0 && bank_write_enable == '0);
    end
  end
`endif

endmodule
