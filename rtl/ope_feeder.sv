// Feeder that sends the steps of the sealed staging halves to one partition.
module ope_feeder
  import ope_pkg::*;
  import ope_distribution_pkg::*;
#(
  parameter int PARTITION = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // STAGING HALVES
  input  logic [1:0]                      half_available,
  input  logic [1:0]                      half_starts,
  input  logic [1:0]                      half_ends,
  input  logic [1:0]                      half_negate,
  input  logic [1:0]                      half_relu,
  input  logic [1:0][8:0]                 half_rows,
  output logic                            release_valid,
  output logic                            release_half,
  output logic                            waiting,

  // STAGING READ PORT
  output logic                            read_request,
  output logic                            read_half,
  output logic [1:0]                      read_sram,
  output logic [7:0]                      read_address,
  input  logic                            read_grant,
  input  logic [STAGE_WORD_BITS-1:0]      read_data,

  // PARTITION LINK
  input  logic                            link_ready,
  input  logic                            link_cfg_credit,
  input  logic                            link_act_credit,
  input  logic                            link_wgt_credit,
  output logic                            cfg_valid,
  output logic                            cfg_negate,
  output logic                            cfg_relu,
  output logic                            act_valid,
  output logic [ACT_ENTRIES-1:0]          act_enable,
  output logic [ROW_BITS*ACT_ENTRIES-1:0] act_row,
  output logic [16*ACT_ENTRIES-1:0]       act_value,
  output logic                            act_last,
  output logic                            act_end,
  output logic                            wgt_valid,
  output logic [WEIGHT_LANES-1:0]         wgt_enable,
  output logic [COLUMN_BITS*WEIGHT_LANES-1:0] wgt_column,
  output logic [16*WEIGHT_LANES-1:0]      wgt_value,
  output logic                            wgt_last,
  output logic                            in_flight     // beats or a configuration not yet returned
);

  localparam int LANES = WEIGHT_LANES;
  localparam int WEIGHT_WIDTH = TILE_COLUMNS;

  typedef enum logic {
    HALF_WAIT,
    HALF_RUN
  } half_state_t;

  typedef enum logic [2:0] {
    READ_ACT_HEADER,
    READ_ACT_WAIT,
    READ_WGT_HEADER,
    READ_WGT_WAIT,
    READ_ACT_WORDS,
    READ_WGT_WORDS,
    READ_DONE
  } read_state_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_ACT,
    SEND_WGT
  } send_state_t;

  half_state_t half_state_q;
  read_state_t read_state_q;
  send_state_t send_state_q;
  logic        half_q;
  logic        ready_q;
  logic        beat_cfg_q;
  logic        beat_act_q;
  logic        beat_wgt_q;

  // CLOCK GATE
  // The feeder clock runs while a half is in work or a beat is in the beat
  // register, and for each event that changes an idle feeder: a new half, a
  // returned credit or a change of sts_ready.
  logic clk_feeder;
  logic clock_enable;

  assign clock_enable = !rst_n
                      || half_state_q != HALF_WAIT
                      || beat_cfg_q
                      || beat_act_q
                      || beat_wgt_q
                      || half_available[half_q]
                      || link_cfg_credit
                      || link_act_credit
                      || link_wgt_credit
                      || link_ready != ready_q;

  ope_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_feeder)
  );

  // HALF CONTROL
  logic       cfg_pending_q;
  logic       end_pending_q;
  logic       negate_q;
  logic       relu_q;
  logic [8:0] rows_q;
  logic       half_start;
  logic       half_finish;
  logic       send_cfg;
  logic       send_end;

  assign half_start = half_state_q == HALF_WAIT && half_available[half_q];
  assign waiting = half_state_q == HALF_WAIT && !half_available[half_q];
  assign release_half = half_q;

  always_ff @(posedge clk_feeder) begin
    if (!rst_n) begin
      half_state_q <= HALF_WAIT;
      half_q <= 1'b0;
      cfg_pending_q <= 1'b0;
      end_pending_q <= 1'b0;
      negate_q <= 1'b0;
      relu_q <= 1'b0;
      rows_q <= '0;
    end else if (half_start) begin
      half_state_q <= HALF_RUN;
      cfg_pending_q <= half_starts[half_q];
      end_pending_q <= half_ends[half_q];
      negate_q <= half_negate[half_q];
      relu_q <= half_relu[half_q];
      rows_q <= half_rows[half_q];
    end else if (half_finish) begin
      half_state_q <= HALF_WAIT;
      half_q <= !half_q;
    end else begin
      if (send_cfg) begin
        cfg_pending_q <= 1'b0;
      end
      if (send_end) begin
        end_pending_q <= 1'b0;
      end
    end
  end

  // READ REQUEST
  logic        request_q;
  logic [1:0]  request_sram_q;
  logic [7:0]  request_address_q;
  read_tag_t   request_tag_q;
  logic        slot_free;
  logic        issue;
  logic [1:0]  issue_sram;
  logic [7:0]  issue_row;
  read_tag_t   issue_tag;

  assign slot_free = !request_q || read_grant;
  assign read_request = request_q;
  assign read_half = half_q;
  assign read_sram = request_sram_q;
  assign read_address = request_address_q;

  always_ff @(posedge clk_feeder) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (issue) begin
      request_q <= 1'b1;
    end else if (read_grant) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_feeder) begin
    if (issue) begin
      request_sram_q <= issue_sram;
      request_address_q <= issue_row;
      request_tag_q <= issue_tag;
    end
  end

  // READ RESPONSE
  // The staging returns the word three cycles after the grant, from its own
  // register, and it is registered here before any use.
  read_tag_t                  tag_granted_q;
  read_tag_t                  tag_reading_q;
  read_tag_t                  tag_returning_q;
  read_tag_t                  data_tag_q;
  logic [STAGE_WORD_BITS-1:0] data_q;

  always_ff @(posedge clk_feeder) begin
    if (!rst_n) begin
      tag_granted_q <= TAG_NONE;
      tag_reading_q <= TAG_NONE;
      tag_returning_q <= TAG_NONE;
      data_tag_q <= TAG_NONE;
    end else begin
      tag_granted_q <= read_grant ? request_tag_q : TAG_NONE;
      tag_reading_q <= tag_granted_q;
      tag_returning_q <= tag_reading_q;
      data_tag_q <= tag_returning_q;
    end
  end

  always_ff @(posedge clk_feeder) begin
    if (tag_returning_q != TAG_NONE) begin
      data_q <= read_data;
    end
  end

  // HEADER COUNTS
  // One count unit serves both headers of a step, because they are read one
  // after the other. Only the results that the beats need are kept, each in
  // registers of its own header.
  localparam int CHUNKS = STAGE_WORD_BITS / CHUNK_BITS;
  localparam int SLICE_CHUNKS = PART_ROWS / CHUNK_BITS;
  localparam int WGT_CHUNKS = WEIGHT_WIDTH / CHUNK_BITS;
  localparam int WGT_RANK_BITS = ceil_log2(WEIGHT_WIDTH + 1);

  read_tag_t                  chunk_tag_q;
  read_tag_t                  count_tag_q;
  read_tag_t                  done_tag_q;
  read_tag_t                  rows_tag_q;
  logic [CHUNKS-1:0][5:0]     slice_end;
  logic [CHUNKS-1:0][7:0]     chunk_end;
  logic                       count_act;
  logic                       count_wgt;
  logic                       act_prefix_done;
  logic                       wgt_prefix_done;

  ope_prefix_sum_count u_count (
    .clk       (clk_feeder),
    .load      (data_tag_q == TAG_ACT_HEADER || data_tag_q == TAG_WGT_HEADER),
    .sum_load  (chunk_tag_q != TAG_NONE),
    .bits      (data_q),
    .slice_end (slice_end),
    .chunk_end (chunk_end)
  );

  always_ff @(posedge clk_feeder) begin
    if (!rst_n) begin
      chunk_tag_q <= TAG_NONE;
      count_tag_q <= TAG_NONE;
      done_tag_q <= TAG_NONE;
      rows_tag_q <= TAG_NONE;
    end else begin
      chunk_tag_q <= data_tag_q == TAG_WORD ? TAG_NONE : data_tag_q;
      count_tag_q <= chunk_tag_q;
      done_tag_q <= count_tag_q;
      rows_tag_q <= done_tag_q;
    end
  end

  assign count_act = count_tag_q == TAG_ACT_HEADER;
  assign count_wgt = count_tag_q == TAG_WGT_HEADER;
  assign act_prefix_done = rows_tag_q == TAG_ACT_HEADER;
  assign wgt_prefix_done = rows_tag_q == TAG_WGT_HEADER;

  // Header rows
  // The slice totals and the rounding constant are added in carry-save form
  // and registered, and the single add follows in the next cycle, because
  // the whole count does not fit one cycle behind the gated clock of the
  // slice sums. The reader waits for it one cycle after the other counts.
  localparam int SLICES = CHUNKS / SLICE_CHUNKS;

  logic [7:0] header_sum_q;
  logic [7:0] header_carry_q;
  logic [2:0] header_rows_q;

  // Loaded on every edge, without an enable, since only the cycles after the
  // counts read them.
  always_ff @(posedge clk_feeder) begin
    logic [7:0] sum;
    logic [7:0] carry;
    logic [7:0] addend;
    logic [7:0] sum_next;

    sum = 8'd31;
    carry = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      addend = 8'(slice_end[SLICE_CHUNKS * slice + SLICE_CHUNKS - 1]);
      sum_next = sum ^ carry ^ addend;
      carry = ((sum & carry) | (sum & addend) | (carry & addend)) << 1;
      sum = sum_next;
    end
    header_sum_q <= sum;
    header_carry_q <= carry;
  end

  always_ff @(posedge clk_feeder) begin
    logic [7:0] rounded;

    rounded = header_sum_q + header_carry_q;
    header_rows_q <= rounded[7:5];
  end

  // ACTIVATION HEADER
  // The header word is still in data_q when its counts are taken, because no
  // read is issued while the reader waits for them.
  logic [PART_ROWS-1:0]                act_bits_q;
  logic [5:0]                          act_count_q;
  logic [SLICE_CHUNKS-2:0][5:0]        act_chunk_end;
  logic [7:0]                          act_start;

  always_ff @(posedge clk_feeder) begin
    if (count_act) begin
      act_bits_q <= data_q[PART_ROWS*PARTITION +: PART_ROWS];
      act_count_q <= slice_end[SLICE_CHUNKS*PARTITION + SLICE_CHUNKS - 1];
    end
  end

  for (genvar i = 0; i < SLICE_CHUNKS - 1; i++) begin : gen_act_end
    localparam int WIDTH = ceil_log2(CHUNK_BITS * (i + 1) + 1);

    logic [WIDTH-1:0] end_q;

    always_ff @(posedge clk_feeder) begin
      if (count_act) begin
        end_q <= WIDTH'(slice_end[SLICE_CHUNKS*PARTITION + i]);
      end
    end

    assign act_chunk_end[i] = 6'(end_q);
  end

  if (PARTITION == 0) begin : gen_act_start
    assign act_start = '0;
  end else begin : gen_act_start
    localparam int WIDTH = ceil_log2(PART_ROWS * PARTITION + 1);

    logic [WIDTH-1:0] start_q;

    always_ff @(posedge clk_feeder) begin
      if (count_act) begin
        start_q <= WIDTH'(chunk_end[SLICE_CHUNKS*PARTITION - 1]);
      end
    end

    assign act_start = 8'(start_q);
  end

  // WEIGHT HEADER
  // Only the columns that exist are ranked and counted, while the full count
  // gives the rows of the packet.
  logic [WEIGHT_WIDTH-1:0]                     wgt_bits_q;
  logic [WGT_RANK_BITS-1:0]                    wgt_total_q;
  logic [WGT_CHUNKS-2:0][WGT_RANK_BITS-1:0]    wgt_chunk_end;
  logic [7:0]                                  wgt_total;

  always_ff @(posedge clk_feeder) begin
    if (count_wgt) begin
      wgt_bits_q <= data_q[WEIGHT_WIDTH-1:0];
      wgt_total_q <= WGT_RANK_BITS'(chunk_end[WGT_CHUNKS-1]);
    end
  end

  assign wgt_total = 8'(wgt_total_q);

  for (genvar i = 0; i < WGT_CHUNKS - 1; i++) begin : gen_wgt_end
    localparam int WIDTH = ceil_log2(CHUNK_BITS * (i + 1) + 1);

    logic [WIDTH-1:0] end_q;

    always_ff @(posedge clk_feeder) begin
      if (count_wgt) begin
        end_q <= WIDTH'(chunk_end[i]);
      end
    end

    assign wgt_chunk_end[i] = WGT_RANK_BITS'(end_q);
  end

  // READER
  // The reader walks the steps of the half. It reads both headers of a step
  // before any beat of the step is sent, because a step with no activation
  // in this partition's rows or with no weight is skipped whole.
  logic [8:0] step_row_q;
  logic [8:0] wgt_row_q;
  logic [8:0] next_row_q;
  logic [3:0] word_q;
  logic [3:0] last_word_q;
  logic       act_held_q;
  logic       wgt_held_q;
  logic       step_valid_q;
  logic [2:0] reserved_q;
  logic       step_skip;
  logic [3:0] act_first_word;
  logic [3:0] act_last_word;
  logic [3:0] wgt_last_word;
  logic       act_phase_done;
  logic       wgt_phase_done;
  logic       issue_word;
  logic [1:0] pop;

  assign step_skip = act_count_q == '0 || wgt_total == '0;
  assign act_first_word = 4'(act_start >> 3);
  assign act_last_word = 4'((act_start + 8'(act_count_q) - 8'd1) >> 3);
  assign wgt_last_word = 4'((wgt_total - 8'd1) >> 3);
  assign issue_word = issue && issue_tag == TAG_WORD;
  assign release_valid = half_state_q == HALF_RUN
                       && read_state_q == READ_ACT_HEADER
                       && step_row_q >= rows_q
                       && slot_free;

  always_comb begin
    issue = 1'b0;
    issue_sram = 2'(BITMAP_SRAM);
    issue_row = 8'(step_row_q);
    issue_tag = TAG_ACT_HEADER;
    case (read_state_q)
      READ_ACT_HEADER: begin
        issue = half_state_q == HALF_RUN && step_row_q < rows_q && !act_held_q && slot_free;
      end
      READ_WGT_HEADER: begin
        issue = !wgt_held_q && slot_free;
        issue_row = 8'(wgt_row_q);
        issue_tag = TAG_WGT_HEADER;
      end
      READ_ACT_WORDS: begin
        issue = slot_free && reserved_q < 3'(WINDOW_WORDS);
        issue_sram = word_q[1:0];
        issue_row = 8'(step_row_q + 9'd1 + 9'(word_q[3:2]));
        issue_tag = TAG_WORD;
      end
      READ_WGT_WORDS: begin
        issue = slot_free && reserved_q < 3'(WINDOW_WORDS);
        issue_sram = word_q[1:0];
        issue_row = 8'(wgt_row_q + 9'd1 + 9'(word_q[3:2]));
        issue_tag = TAG_WORD;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_feeder) begin
    if (!rst_n) begin
      read_state_q <= READ_ACT_HEADER;
      step_row_q <= '0;
      wgt_row_q <= '0;
      next_row_q <= '0;
      word_q <= '0;
      last_word_q <= '0;
      step_valid_q <= 1'b0;
      act_held_q <= 1'b0;
      wgt_held_q <= 1'b0;
    end else begin
      if (act_phase_done) begin
        act_held_q <= 1'b0;
      end
      if (wgt_phase_done) begin
        wgt_held_q <= 1'b0;
        step_valid_q <= 1'b0;
      end
      case (read_state_q)
        READ_ACT_HEADER: begin
          if (release_valid) begin
            read_state_q <= READ_DONE;
          end else if (issue) begin
            read_state_q <= READ_ACT_WAIT;
          end
        end
        READ_ACT_WAIT: begin
          if (act_prefix_done) begin
            wgt_row_q <= step_row_q + 9'd1 + 9'(header_rows_q);
            read_state_q <= READ_WGT_HEADER;
          end
        end
        READ_WGT_HEADER: begin
          if (issue) begin
            read_state_q <= READ_WGT_WAIT;
          end
        end
        READ_WGT_WAIT: begin
          if (wgt_prefix_done) begin
            if (step_skip) begin
              step_row_q <= wgt_row_q + 9'd1 + 9'(header_rows_q);
              read_state_q <= READ_ACT_HEADER;
            end else begin
              next_row_q <= wgt_row_q + 9'd1 + 9'(header_rows_q);
              word_q <= act_first_word;
              last_word_q <= act_last_word;
              step_valid_q <= 1'b1;
              act_held_q <= 1'b1;
              wgt_held_q <= 1'b1;
              read_state_q <= READ_ACT_WORDS;
            end
          end
        end
        READ_ACT_WORDS: begin
          if (issue) begin
            if (word_q == last_word_q) begin
              word_q <= '0;
              last_word_q <= wgt_last_word;
              read_state_q <= READ_WGT_WORDS;
            end else begin
              word_q <= word_q + 4'd1;
            end
          end
        end
        READ_WGT_WORDS: begin
          if (issue) begin
            if (word_q == last_word_q) begin
              step_row_q <= next_row_q;
              read_state_q <= READ_ACT_HEADER;
            end else begin
              word_q <= word_q + 4'd1;
            end
          end
        end
        default: begin
          if (half_finish) begin
            step_row_q <= '0;
            read_state_q <= READ_ACT_HEADER;
          end
        end
      endcase
    end
  end

  // VALUE WINDOW
  // Value words are kept in read order in a ring. A beat takes its values
  // from the two oldest words at the current offset.
  logic [WINDOW_WORDS-1:0][STAGE_WORD_BITS-1:0] window_q;
  logic [1:0]                                   window_head_q;   // oldest word
  logic [1:0]                                   window_tail_q;   // next word written
  logic [2:0]                                   window_count_q;
  logic [2:0]                                   offset_q;
  logic [2*VALUES_PER_WORD-1:0][15:0]           window_values;
  logic                                         push;

  assign window_values = {window_q[window_head_q + 2'd1], window_q[window_head_q]};
  assign push = data_tag_q == TAG_WORD;

  always_ff @(posedge clk_feeder) begin
    if (!rst_n) begin
      window_head_q <= '0;
      window_tail_q <= '0;
      window_count_q <= '0;
      reserved_q <= '0;
    end else begin
      window_head_q <= window_head_q + pop;
      window_tail_q <= window_tail_q + 2'(push);
      window_count_q <= window_count_q + 3'(push) - 3'(pop);
      reserved_q <= reserved_q + 3'(issue_word) - 3'(pop);
    end
  end

  always_ff @(posedge clk_feeder) begin
    if (push) begin
      window_q[window_tail_q] <= data_q;
    end
  end

  // CREDITS
  logic [4:0] act_credits_q;
  logic [3:0] wgt_credits_q;
  logic       cfg_credits_q;
  logic       send_act;
  logic       send_wgt;

  always_ff @(posedge clk_feeder) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= link_ready;
    end
  end

  always_ff @(posedge clk_feeder) begin
    if (!rst_n || !ready_q) begin
      act_credits_q <= 5'(ACT_CREDITS);
      wgt_credits_q <= 4'(WGT_CREDITS);
      cfg_credits_q <= 1'b1;
    end else begin
      act_credits_q <= act_credits_q + 5'(link_act_credit) - 5'(send_act || send_end);
      wgt_credits_q <= wgt_credits_q + 4'(link_wgt_credit) - 4'(send_wgt);
      cfg_credits_q <= cfg_credits_q + link_cfg_credit - send_cfg;
    end
  end

  assign in_flight = act_credits_q != 5'(ACT_CREDITS)
                   || wgt_credits_q != 4'(WGT_CREDITS)
                   || !cfg_credits_q;

  // SENDER
  logic [5:0] act_remaining_q;
  logic [7:0] wgt_remaining_q;
  logic [4:0] beat_q;
  logic [2:0] need;
  logic       beat_last;
  logic       values_ready;
  logic [3:0] consumed;
  logic [2:0] offset_next;

  always_comb begin
    if (send_state_q == SEND_WGT) begin
      beat_last = wgt_remaining_q <= 8'(LANES);
      need = beat_last ? 3'(wgt_remaining_q) : 3'(LANES);
    end else begin
      beat_last = act_remaining_q <= 6'(ACT_ENTRIES);
      need = beat_last ? 3'(act_remaining_q) : 3'(ACT_ENTRIES);
    end
    values_ready = window_count_q >= 3'd2
                || (window_count_q == 3'd1 && 4'(offset_q) + 4'(need) <= 4'(VALUES_PER_WORD));
    consumed = 4'(offset_q) + 4'(need);
  end

  assign send_cfg = half_state_q == HALF_RUN
                 && send_state_q == SEND_IDLE
                 && cfg_pending_q
                 && ready_q
                 && cfg_credits_q;
  assign send_end = half_state_q == HALF_RUN
                 && send_state_q == SEND_IDLE
                 && !cfg_pending_q
                 && !step_valid_q
                 && end_pending_q
                 && read_state_q == READ_DONE
                 && ready_q
                 && act_credits_q != '0;
  assign send_act = send_state_q == SEND_ACT && values_ready && ready_q && act_credits_q != '0;
  assign send_wgt = send_state_q == SEND_WGT && values_ready && ready_q && wgt_credits_q != '0;
  assign act_phase_done = send_act && beat_last;
  assign wgt_phase_done = send_wgt && beat_last;
  assign half_finish = half_state_q == HALF_RUN
                    && read_state_q == READ_DONE
                    && send_state_q == SEND_IDLE
                    && !step_valid_q
                    && !cfg_pending_q
                    && !end_pending_q;

  // A beat that ends past the first word frees it, and the last beat of a
  // phase also frees the word it ends in, because the next phase starts on a
  // fresh word.
  always_comb begin
    logic       crossed;
    logic [2:0] offset_after;
    crossed = consumed >= 4'(VALUES_PER_WORD);
    offset_after = 3'(consumed);
    pop = 2'd0;
    offset_next = offset_q;
    if (send_act || send_wgt) begin
      pop = 2'(crossed) + 2'(beat_last && offset_after != '0);
      offset_next = beat_last ? 3'd0 : offset_after;
    end
  end

  always_ff @(posedge clk_feeder) begin
    if (!rst_n) begin
      send_state_q <= SEND_IDLE;
      act_remaining_q <= '0;
      wgt_remaining_q <= '0;
      beat_q <= '0;
      offset_q <= '0;
    end else begin
      case (send_state_q)
        SEND_IDLE: begin
          if (step_valid_q && !cfg_pending_q) begin
            act_remaining_q <= act_count_q;
            beat_q <= '0;
            offset_q <= act_start[2:0];
            send_state_q <= SEND_ACT;
          end
        end
        SEND_ACT: begin
          if (send_act) begin
            act_remaining_q <= act_remaining_q - 6'(ACT_ENTRIES);
            beat_q <= beat_q + 5'd1;
            offset_q <= offset_next;
            if (beat_last) begin
              wgt_remaining_q <= wgt_total;
              beat_q <= '0;
              send_state_q <= SEND_WGT;
            end
          end
        end
        default: begin
          if (send_wgt) begin
            wgt_remaining_q <= wgt_remaining_q - 8'(LANES);
            beat_q <= beat_q + 5'd1;
            offset_q <= offset_next;
            if (beat_last) begin
              send_state_q <= SEND_IDLE;
            end
          end
        end
      endcase
    end
  end

  // BEAT REGISTER
  // A beat leaves the feeder one cycle after it is sent. The rank select
  // finds the chunk in the cycle of the send and the bit in the chunk in the
  // next, so that no select path ends at the spine. Credits are still counted
  // at the send.
  localparam int VALUE_LANES = LANES > ACT_ENTRIES ? LANES : ACT_ENTRIES;

  logic                              beat_last_q;
  logic                              beat_end_q;
  logic [ACT_ENTRIES-1:0]            act_enable_q;
  logic [LANES-1:0]                  wgt_enable_q;
  logic [VALUE_LANES-1:0][15:0]      value_q;

  always_ff @(posedge clk_feeder) begin
    if (!rst_n) begin
      beat_cfg_q <= 1'b0;
      beat_act_q <= 1'b0;
      beat_wgt_q <= 1'b0;
    end else begin
      beat_cfg_q <= send_cfg;
      beat_act_q <= send_act || send_end;
      beat_wgt_q <= send_wgt;
    end
  end

  always_ff @(posedge clk_feeder) begin
    if (send_act || send_wgt || send_end) begin
      beat_last_q <= beat_last && !send_end;
      beat_end_q <= send_end;
    end
  end

  for (genvar j = 0; j < VALUE_LANES; j++) begin : gen_value_lane
    always_ff @(posedge clk_feeder) begin
      if (send_act || send_wgt) begin
        value_q[j] <= window_values[32'(offset_q) + 32'(j)];
      end
    end
  end

  // ACTIVATION BEAT
  // Entry j of beat b is the activation of rank 4 b + j in the slice.
  for (genvar j = 0; j < ACT_ENTRIES; j++) begin : gen_act_lane
    logic [ROW_BITS-1:0] row;

    ope_prefix_sum #(
      .WIDTH (PART_ROWS)
    ) u_select (
      .clk       (clk_feeder),
      .load      (send_act),
      .bits      (act_bits_q),
      .chunk_end (act_chunk_end),
      .rank      (6'({beat_q[2:0], 2'(j)})),
      .index     (row)
    );

    always_ff @(posedge clk_feeder) begin
      if (send_act || send_end) begin
        act_enable_q[j] <= !send_end && 6'(j) < act_remaining_q;
      end
    end

    assign act_enable[j] = act_enable_q[j];
    assign act_row[ROW_BITS*j +: ROW_BITS] = act_enable_q[j] ? row : '0;
    assign act_value[16*j +: 16] = act_enable_q[j] ? value_q[j] : 16'd0;
  end

  assign act_valid = beat_act_q;
  assign act_last = beat_act_q && beat_last_q;
  assign act_end = beat_act_q && beat_end_q;

  // WEIGHT BEAT
  for (genvar j = 0; j < LANES; j++) begin : gen_wgt_lane
    logic [ceil_log2(WEIGHT_WIDTH)-1:0] column;

    ope_prefix_sum #(
      .WIDTH (WEIGHT_WIDTH)
    ) u_select (
      .clk       (clk_feeder),
      .load      (send_wgt),
      .bits      (wgt_bits_q),
      .chunk_end (wgt_chunk_end),
      .rank      (WGT_RANK_BITS'(beat_q * 5'(LANES) + 5'(j))),
      .index     (column)
    );

    always_ff @(posedge clk_feeder) begin
      if (send_wgt) begin
        wgt_enable_q[j] <= 8'(j) < wgt_remaining_q;
      end
    end

    assign wgt_enable[j] = wgt_enable_q[j];
    assign wgt_column[COLUMN_BITS*j +: COLUMN_BITS] = wgt_enable_q[j] ? COLUMN_BITS'(column) : '0;
    assign wgt_value[16*j +: 16] = wgt_enable_q[j] ? value_q[j] : 16'd0;
  end

  assign wgt_valid = beat_wgt_q;
  assign wgt_last = beat_wgt_q && beat_last_q;

  // CONFIGURATION
  // The tile configuration holds until the next half starts, well after its
  // beat has left the beat register.
  assign cfg_valid = beat_cfg_q;
  assign cfg_negate = negate_q;
  assign cfg_relu = relu_q;

endmodule
