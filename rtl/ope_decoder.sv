// Packet decoder: tile and step rules, the load stream and tile descriptors.
module ope_decoder
  import ope_pkg::*;
  import ope_top_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,             // core reset, synchronous

  // INPUT BEATS
  input  logic                   beat_valid,
  input  logic                   beat_last,
  input  logic [STREAM_BITS-1:0] beat_data,
  output logic                   beat_take,

  // LOAD STREAM
  output logic                   load_valid,
  input  logic                   load_ready,
  output logic [2:0]             load_op,
  output logic                   load_first,
  output logic                   load_last,
  output logic                   load_abort,
  output logic [STREAM_BITS-1:0] load_data,

  // TILE DESCRIPTORS
  output logic                   tile_valid,
  input  logic                   tile_take,
  output logic [15:0]            tile_id,
  output logic [15:0]            tile_steps,
  output logic                   tile_negate,
  output logic                   tile_relu
);

  localparam int SLICES = 8;   // bitmap popcount in slices of 16 bits
  localparam int HALVES = 16;  // each counted first in two halves

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total = total + 4'(bits[bit_index]);
    end
    return total;
  endfunction

  // Sum and carry words of three addends
  function automatic logic [15:0] compress(input logic [7:0] x, input logic [7:0] y, input logic [7:0] z);
    logic [7:0] sum;
    logic [7:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  // STAGE A: FIFO HEAD
  // Two slots take beats from the input FIFO on their own registered state, so
  // the late advance of the later stages never reaches the FIFO's read pointer
  // or the slot enables, which lie along the whole FIFO band. A free tail slot
  // loads the FIFO head on every edge, whether or not it is valid, so that the
  // FIFO's empty flag stays off those enables too.
  logic [1:0]             a_slot_valid_q;
  logic [STREAM_BITS:0]   a_slot_q [2];        // last and data
  logic                   a_head_q;
  logic                   a_tail_q;
  logic                   a_valid;
  logic                   a_last;
  logic [STREAM_BITS-1:0] a_data;
  logic                   a_advance;

  assign beat_take = rst_n && beat_valid && !a_slot_valid_q[a_tail_q];
  assign a_valid = a_slot_valid_q[a_head_q];
  assign {a_last, a_data} = a_slot_q[a_head_q];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      a_slot_valid_q <= 2'b00;
      a_head_q       <= 1'b0;
      a_tail_q       <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (beat_take && a_tail_q == 1'(slot)) begin
          a_slot_valid_q[slot] <= 1'b1;
        end else if (a_advance && a_head_q == 1'(slot)) begin
          a_slot_valid_q[slot] <= 1'b0;
        end
      end
      if (beat_take) begin
        a_tail_q <= !a_tail_q;
      end
      if (a_advance) begin
        a_head_q <= !a_head_q;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (a_tail_q == 1'(slot) && !a_slot_valid_q[slot]) begin
        a_slot_q[slot] <= {beat_last, beat_data};
      end
    end
  end

  // STAGE H: HEAD BEAT
  // The head beat is registered without logic on its way out of the FIFO
  // band, and only then counted, because the slots spread along the south
  // edge and a count at the slots leaves no time for the wire.
  logic                   h_valid_q;
  logic                   h_last_q;
  logic [STREAM_BITS-1:0] h_data_q;
  logic                   h_advance;
  logic [HALVES-1:0][3:0] h_halves;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      h_valid_q <= 1'b0;
    end else if (!h_valid_q || h_advance) begin
      h_valid_q <= a_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (a_advance) begin
      h_last_q <= a_last;
      h_data_q <= a_data;
    end
  end

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    assign h_halves[half] = count_ones(h_data_q[128 + 8 * half +: 8]);
  end

  // STAGE S: HALF COUNTS
  // A whole 16-bit count does not fit one cycle, so the halves counted in
  // stage H are added here. Six of the slice counts also pass the first level
  // of the carry-save tree, which leaves stage B three levels.
  logic                   s_valid_q;
  logic                   s_last_q;
  logic [STREAM_BITS-1:0] s_data_q;
  logic [HALVES-1:0][3:0] s_halves_q;
  logic                   s_advance;
  logic [7:0]             s_sum_1;
  logic [7:0]             s_carry_1;
  logic [7:0]             s_sum_2;
  logic [7:0]             s_carry_2;
  logic [7:0]             s_word_6;
  logic [7:0]             s_word_7;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s_valid_q <= 1'b0;
    end else if (!s_valid_q || s_advance) begin
      s_valid_q <= h_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (h_advance) begin
      s_last_q   <= h_last_q;
      s_data_q   <= h_data_q;
      s_halves_q <= h_halves;
    end
  end

  always_comb begin
    logic [7:0] word [SLICES];

    for (int slice = 0; slice < SLICES; slice++) begin
      word[slice] = 8'(s_halves_q[2 * slice]) + 8'(s_halves_q[2 * slice + 1]);
    end

    {s_sum_1, s_carry_1} = compress(word[0], word[1], word[2]);
    {s_sum_2, s_carry_2} = compress(word[3], word[4], word[5]);
    s_word_6 = word[6];
    s_word_7 = word[7];
  end

  // STAGE B: SLICE COUNTS
  // The slice counts are reduced to a sum and a carry word here, and only
  // stage C adds the two, because one adder of all eight counts does not fit
  // a cycle. Each word keeps only the bits that its largest value needs.
  logic                   b_valid_q;
  logic                   b_last_q;
  logic [STREAM_BITS-1:0] b_data_q;
  logic [4:0]             b_sum_1_q;
  logic [5:1]             b_carry_1_q;
  logic [4:0]             b_sum_2_q;
  logic [5:1]             b_carry_2_q;
  logic [4:0]             b_word_6_q;
  logic [4:0]             b_word_7_q;
  logic                   b_advance;
  logic [7:0]             b_sum;
  logic [7:0]             b_carry;
  logic                   c_valid_q;
  logic                   c_advance;

  assign a_advance = a_valid && (!h_valid_q || h_advance);
  assign h_advance = h_valid_q && (!s_valid_q || s_advance);
  assign s_advance = s_valid_q && (!b_valid_q || b_advance);
  assign b_advance = b_valid_q && (!c_valid_q || c_advance);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else if (!b_valid_q || b_advance) begin
      b_valid_q <= s_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s_advance) begin
      b_last_q    <= s_last_q;
      b_data_q    <= s_data_q;
      b_sum_1_q   <= s_sum_1[4:0];
      b_carry_1_q <= s_carry_1[5:1];
      b_sum_2_q   <= s_sum_2[4:0];
      b_carry_2_q <= s_carry_2[5:1];
      b_word_6_q  <= s_word_6[4:0];
      b_word_7_q  <= s_word_7[4:0];
    end
  end

  always_comb begin
    logic [7:0] sum_3;
    logic [7:0] carry_3;
    logic [7:0] sum_4;
    logic [7:0] carry_4;
    logic [7:0] sum_5;
    logic [7:0] carry_5;

    // Carry-save tree, six words to two
    {sum_3, carry_3} = compress(8'(b_sum_1_q), 8'({b_carry_1_q, 1'b0}), 8'(b_sum_2_q));
    {sum_4, carry_4} = compress(8'({b_carry_2_q, 1'b0}), 8'(b_word_6_q), 8'(b_word_7_q));
    {sum_5, carry_5} = compress(sum_3, carry_3, sum_4);
    {b_sum, b_carry} = compress(sum_5, carry_5, carry_4);
  end

  // STAGE C: PACKET RULES
  logic                   c_last_q;
  logic [STREAM_BITS-1:0] c_data_q;
  logic [7:0]             c_sum_q;
  logic [7:1]             c_carry_q;           // bit 0 is always clear
  logic                   c_empty_q;           // bitmap without ones

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else if (!c_valid_q || c_advance) begin
      c_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (b_advance) begin
      c_last_q  <= b_last_q;
      c_data_q  <= b_data_q;
      c_sum_q   <= b_sum;
      c_carry_q <= b_carry[7:1];
      c_empty_q <= b_data_q[255:128] == '0;
    end
  end

  // Header fields
  logic [3:0] header_type;
  logic       bitmap_empty;
  logic [7:0] bitmap_ones;
  logic       is_config;
  logic       is_act;
  logic       is_wgt;
  logic       is_end;

  assign header_type = c_data_q[3:0];
  assign bitmap_empty = c_empty_q;
  assign is_config = header_type == TYPE_CONFIG;
  assign is_act = header_type == TYPE_ACT;
  assign is_wgt = header_type == TYPE_WGT;
  assign is_end = header_type == TYPE_END;

  assign bitmap_ones = c_sum_q + {c_carry_q, 1'b0};

  // Packet state
  logic       in_tile_q;
  logic       act_pending_q;
  logic       at_header_q;
  logic       forwarding_q;       // beats of a taken packet follow
  logic [2:0] packet_op_q;
  logic [7:0] remaining_q;        // values still to come in the packet
  logic [15:0] tile_id_q;
  logic [15:0] steps_q;
  logic       negate_q;
  logic       relu_q;

  // A header is taken when the tile state wants it and its in_last is where
  // the type and bitmap put it. Every other header is dropped with the rest
  // of its packet.
  logic header_wanted;
  logic header_length_ok;
  logic header_taken;
  logic operand_packet;

  assign operand_packet = is_act || is_wgt;
  assign header_wanted = (is_config && !in_tile_q)
                      || (is_end && in_tile_q)
                      || (is_act && in_tile_q && !act_pending_q)
                      || (is_wgt && in_tile_q && act_pending_q);
  assign header_length_ok = operand_packet ? c_last_q == bitmap_empty : c_last_q;
  assign header_taken = header_wanted && header_length_ok;

  // A data beat is the expected last one when at most 32 values remain.
  logic expected_last;
  logic packet_done;
  logic packet_good;

  assign expected_last = remaining_q <= 8'd32;
  assign packet_done = c_last_q || expected_last;
  assign packet_good = c_last_q && expected_last;

  // Load stream
  logic descriptor_space;
  logic sending;
  logic end_stall;

  assign sending = c_valid_q && (at_header_q ? header_taken : forwarding_q);
  assign end_stall = at_header_q && is_end && !descriptor_space;
  logic                   send_valid;
  logic                   send_ready;
  logic [2:0]             send_op;
  logic                   send_last;
  logic                   send_abort;

  assign send_valid = sending && !end_stall;
  assign c_advance = c_valid_q && !(sending && (end_stall || !send_ready));

  assign send_op = at_header_q ? c_data_q[2:0] : packet_op_q;
  assign send_last = at_header_q ? c_last_q : packet_done;
  assign send_abort = !at_header_q && (c_last_q != expected_last);

  // LOAD SKID
  // The staging's ready reaches the stage enables only through the skid
  // register, a cycle late, because the ready comes from the staging's
  // gated clock and the enables fan out to four 512-bit stages. A beat that
  // the staging refuses waits in the skid, which is offered first.
  logic                   skid_valid_q;
  logic [2:0]             skid_op_q;
  logic                   skid_first_q;
  logic                   skid_last_q;
  logic                   skid_abort_q;
  logic [STREAM_BITS-1:0] skid_data_q;

  assign send_ready = !skid_valid_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      skid_valid_q <= !load_ready;
    end else begin
      skid_valid_q <= send_valid && !load_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!skid_valid_q && send_valid) begin
      skid_op_q    <= send_op;
      skid_first_q <= at_header_q;
      skid_last_q  <= send_last;
      skid_abort_q <= send_abort;
      skid_data_q  <= c_data_q;
    end
  end

  assign load_valid = skid_valid_q || send_valid;
  assign load_op    = skid_valid_q ? skid_op_q : send_op;
  assign load_first = skid_valid_q ? skid_first_q : at_header_q;
  assign load_last  = skid_valid_q ? skid_last_q : send_last;
  assign load_abort = skid_valid_q ? skid_abort_q : send_abort;
  assign load_data  = skid_valid_q ? skid_data_q : c_data_q;

  // Step commit
  logic act_commit;
  logic step_commit;
  logic config_commit;
  logic end_commit;

  assign config_commit = c_advance && at_header_q && header_taken && is_config;
  assign end_commit = c_advance && at_header_q && header_taken && is_end;
  assign act_commit = c_advance && (at_header_q ? header_taken && is_act && c_last_q
                                                : forwarding_q && packet_good && packet_op_q == TYPE_ACT[2:0]);
  assign step_commit = c_advance && (at_header_q ? header_taken && is_wgt && c_last_q
                                                 : forwarding_q && packet_good && packet_op_q == TYPE_WGT[2:0]);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_tile_q     <= 1'b0;
      act_pending_q <= 1'b0;
      at_header_q   <= 1'b1;
      forwarding_q  <= 1'b0;
      packet_op_q   <= '0;
      remaining_q   <= '0;
      tile_id_q     <= '0;
      steps_q       <= '0;
      negate_q      <= 1'b0;
      relu_q        <= 1'b0;
    end else if (c_advance) begin
      if (at_header_q) begin
        at_header_q  <= c_last_q;
        forwarding_q <= header_taken && !c_last_q;
        packet_op_q  <= c_data_q[2:0];
        remaining_q  <= bitmap_ones;
      end else if (forwarding_q) begin
        at_header_q  <= c_last_q;
        forwarding_q <= !packet_done;
        remaining_q  <= remaining_q - 8'd32;
      end else begin
        at_header_q  <= c_last_q;
      end

      if (config_commit) begin
        in_tile_q <= 1'b1;
        tile_id_q <= c_data_q[31:16];
        negate_q  <= c_data_q[32];
        relu_q    <= c_data_q[33];
        steps_q   <= '0;
      end

      if (end_commit) begin
        in_tile_q     <= 1'b0;
        act_pending_q <= 1'b0;
      end

      if (act_commit) begin
        act_pending_q <= 1'b1;
      end

      if (step_commit) begin
        act_pending_q <= 1'b0;
        steps_q       <= steps_q + 16'd1;
      end
    end
  end

  // TILE DESCRIPTORS
  localparam int DESCRIPTORS = 1 << DESCRIPTOR_ADDRESS_BITS;

  logic [DESCRIPTORS-1:0][33:0]     descriptors_q;
  logic [DESCRIPTOR_ADDRESS_BITS:0] descriptor_write_q;
  logic [DESCRIPTOR_ADDRESS_BITS:0] descriptor_read_q;

  assign descriptor_space = descriptor_write_q != (descriptor_read_q ^ (1 << DESCRIPTOR_ADDRESS_BITS));
  assign tile_valid = descriptor_write_q != descriptor_read_q;
  assign {tile_relu, tile_negate, tile_steps, tile_id} = descriptors_q[descriptor_read_q[DESCRIPTOR_ADDRESS_BITS-1:0]];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      descriptor_write_q <= '0;
      descriptor_read_q  <= '0;
    end else begin
      if (end_commit) begin
        descriptor_write_q <= descriptor_write_q + 1'b1;
      end
      if (tile_take) begin
        descriptor_read_q <= descriptor_read_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (end_commit) begin
      descriptors_q[descriptor_write_q[DESCRIPTOR_ADDRESS_BITS-1:0]] <= {relu_q, negate_q, steps_q, tile_id_q};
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
    reset_edges <= (!rst_n) ? reset_edges + 1 : 0;
    if (reset_edges >= 6) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n) begin
      assert (!tile_take || tile_valid);
    end
  end
`endif

endmodule
