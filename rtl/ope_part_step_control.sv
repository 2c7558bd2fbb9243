// Tile and step sequencing of the partition, with its credits.
module ope_part_step_control
  import ope_part_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Configuration link
  input  logic                          cfg_valid,
  input  logic                          cfg_negate,
  input  logic                          cfg_relu,
  output logic                          cfg_credit,
  output logic                          act_credit,
  output logic                          wgt_credit,

  // Activation buffer
  input  logic                          act_write,
  output logic [$clog2(ACT_DEPTH)-1:0]  act_read_index,
  input  logic                          act_last,
  input  logic                          act_end,

  // Weight FIFO
  input  logic                          wgt_valid,
  input  logic                          wgt_last,
  output logic                          wgt_pop,

  // Array
  output logic                          issue,
  output logic [STEP_BITS-1:0]          issue_step,
  output logic                          issue_step_last,
  input  logic                          step_counted,
  output logic [STEP_BITS-1:0]          counted_step,
  input  logic [2:0]                    queue_fill [REQUESTERS],
  input  logic [1:0]                    in_flight [REQUESTERS],

  // Banks
  input  logic [STEP_BITS-1:0]          bank_step [BANKS],
  input  logic [3:0]                    bank_pending [BANKS],
  input  logic                          idle,
  input  logic                          clear_done,
  output logic                          drain_start,
  input  logic                          drain_done,

  output logic                          negate,
  output logic                          relu,
  output logic                          ready,
  output logic                          busy
);

  localparam int INDEX_BITS = $clog2(ACT_DEPTH);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    RUN,
    ENDING,
    DRAIN
  } state_t;

  state_t state;

  // CONFIGURATION
  logic cfg_pending;
  logic cfg_pending_negate;
  logic cfg_pending_relu;
  logic apply;

  assign apply = state == IDLE && cfg_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_pending_negate <= 1'b0;
      cfg_pending_relu <= 1'b0;
      negate <= 1'b0;
      relu <= 1'b0;
    end else begin
      if (cfg_valid) begin
        cfg_pending <= 1'b1;
        cfg_pending_negate <= cfg_negate;
        cfg_pending_relu <= cfg_relu;
      end else if (apply) begin
        cfg_pending <= 1'b0;
      end
      if (apply) begin
        negate <= cfg_pending_negate;
        relu <= cfg_pending_relu;
      end
    end
  end

  // ACTIVATION BUFFER POINTERS
  logic [INDEX_BITS-1:0] act_base;       // first beat of the current step
  logic [INDEX_BITS:0]   act_count;      // beats held
  logic [INDEX_BITS-1:0] act_offset;
  logic                  act_available;
  logic                  at_base;

  assign act_offset = act_read_index - act_base;
  assign act_available = {1'b0, act_offset} < act_count;
  assign at_base = act_read_index == act_base;

  // STEP RULE AND QUEUE SPACE
  logic [STEP_BITS-1:0] older_step;
  logic                 step_blocked;
  logic                 queue_full;

  assign older_step = issue_step - STEP_BITS'(2);

  always_comb begin
    step_blocked = counted_step == older_step;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_pending[b][older_step] || bank_step[b] == issue_step + STEP_BITS'(1)) begin
        step_blocked = 1'b1;
      end
    end
    queue_full = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (queue_fill[r][2] || (queue_fill[r][1] && in_flight[r] != 2'd0) || (queue_fill[r][0] && in_flight[r][1])) begin
        queue_full = 1'b1;
      end
    end
  end

  // ISSUE
  logic tile_end;
  logic step_done;
  logic [INDEX_BITS:0] freed;

  assign tile_end = state == RUN && act_available && at_base && act_end;
  assign issue = state == RUN && act_available && !act_end && wgt_valid && !queue_full && !step_blocked;
  assign issue_step_last = act_last && wgt_last;
  assign step_done = issue && issue_step_last;
  assign wgt_pop = issue && act_last;

  always_comb begin
    freed = '0;
    if (step_done) begin
      freed = {1'b0, act_offset} + (INDEX_BITS+1)'(1);
    end else if (tile_end) begin
      freed = (INDEX_BITS+1)'(1);
    end
  end

  // Both counts are formed for every case of freed ahead of the issue
  // decision, which only selects among them.
  logic [INDEX_BITS:0] act_count_written;
  logic [INDEX_BITS:0] act_count_next;
  logic [INDEX_BITS:0] act_credits_paid;
  logic [INDEX_BITS:0] act_credits_owed_next;
  logic [INDEX_BITS:0] act_credits_owed;

  assign act_count_written = act_count + (INDEX_BITS+1)'(act_write);
  assign act_credits_paid = act_credits_owed - (INDEX_BITS+1)'(act_credits_owed != '0);

  always_comb begin
    if (step_done) begin
      act_count_next = act_count_written - {1'b0, act_offset} - (INDEX_BITS+1)'(1);
      act_credits_owed_next = act_credits_paid + {1'b0, act_offset} + (INDEX_BITS+1)'(1);
    end else if (tile_end) begin
      act_count_next = act_count_written - (INDEX_BITS+1)'(1);
      act_credits_owed_next = act_credits_paid + (INDEX_BITS+1)'(1);
    end else begin
      act_count_next = act_count_written;
      act_credits_owed_next = act_credits_paid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_base <= '0;
      act_read_index <= '0;
      act_count <= '0;
      issue_step <= '0;
      counted_step <= '0;
    end else begin
      act_count <= act_count_next;
      if (step_done || tile_end) begin
        act_base <= act_read_index + INDEX_BITS'(1);
        act_read_index <= act_read_index + INDEX_BITS'(1);
      end else if (issue && act_last) begin
        act_read_index <= act_base;
      end else if (issue) begin
        act_read_index <= act_read_index + INDEX_BITS'(1);
      end
      if (step_done) begin
        issue_step <= issue_step + STEP_BITS'(1);
      end
      if (step_counted) begin
        counted_step <= counted_step + STEP_BITS'(1);
      end
    end
  end

  // TILE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      ready <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      case (state)
        CLEAR: begin
          if (clear_done) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        IDLE: begin
          if (apply) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (tile_end) begin
            state <= ENDING;
          end
        end
        ENDING: begin
          if (idle) begin
            state <= DRAIN;
            drain_start <= 1'b1;
          end
        end
        default: begin
          if (drain_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CREDITS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_credits_owed <= '0;
      act_credit <= 1'b0;
      wgt_credit <= 1'b0;
      cfg_credit <= 1'b0;
    end else begin
      act_credits_owed <= act_credits_owed_next;
      act_credit <= act_credits_owed != '0;
      wgt_credit <= wgt_pop;
      cfg_credit <= apply;
    end
  end

  assign busy = state == CLEAR || state == ENDING || state == DRAIN || act_count != '0 || cfg_pending || act_credits_owed != '0
             || act_credit || wgt_credit || cfg_credit;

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

  // An entry of the write pointer is never overwritten before it is freed
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && act_write) begin
      assert (act_count < (INDEX_BITS+1)'(ACT_DEPTH) || freed != '0);
    end
  end
`endif

endmodule
