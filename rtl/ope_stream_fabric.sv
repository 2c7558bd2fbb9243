// Fabric-side stream control and the fabric half of the core reset sequence.
module ope_stream_fabric
  import ope_pkg::*;
(
  input  logic                   clk_fab,
  input  logic                   rst_n,             // fabric reset, synchronized

  // STREAM PORTS
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_last,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_last,
  output logic [STREAM_BITS-1:0] out_data,

  // CORE STATUS, SYNCHRONIZED TO CLK_FAB
  input  logic                   core_port_n,       // rst_core_n
  input  logic                   hold_acknowledge,
  input  logic                   engine_ready,
  output logic                   hold_request,

  // FIFO FABRIC SIDES
  output logic                   pointer_clear,
  output logic                   input_write,
  input  logic                   input_ready_next,
  input  logic                   output_valid,
  output logic                   output_read,
  input  logic [STREAM_BITS:0]   output_data        // last and data
);

  typedef enum logic [1:0] {
    RUN,
    FLUSH,    // core reset seen: finish the beats in the slots, then close the packet
    REQUEST,  // pointers cleared, core held until it acknowledges
    RELEASE   // core released, waiting for the acknowledge to fall
  } sequence_t;

  sequence_t state_q;
  sequence_t state_next;

  logic                   in_ready_q;
  logic [1:0]             slot_valid_q;      // two output slots
  logic [STREAM_BITS:0]   slot_data_q [2];   // last and data
  logic                   head_q;            // slot on offer
  logic                   tail_q;            // slot filled next
  logic                   hold_request_q;
  logic                   in_packet_q;
  logic                   out_packet_q;
  logic                   drop_q;

  // PORT HANDSHAKES
  // Both outputs fall with the fabric reset synchronizer, which asserts
  // asynchronously, so they are 0 as soon as rst_fab_n is low.
  // The output beat comes from one of two slots, so out_ready moves only the
  // slot pointers and valid bits. The slots are refilled from their registered
  // state, which keeps the late out_ready off the 513 data enables.
  assign in_ready = in_ready_q & rst_n;
  assign out_valid = slot_valid_q[head_q] & rst_n;
  assign out_data = slot_data_q[head_q][STREAM_BITS-1:0];

  // The slots have no reset, so the last bit is qualified by the valid to
  // keep it known from reset on.
  assign out_last = slot_data_q[head_q][STREAM_BITS] & out_valid;

  logic in_take;
  logic out_take;
  logic slots_empty;
  logic closing_load;

  assign in_take = in_valid & in_ready;
  assign out_take = out_valid & out_ready;
  assign slots_empty = slot_valid_q == 2'b00;

  // RESET SEQUENCE
  always_comb begin
    state_next = state_q;
    case (state_q)
      RUN: begin
        if (!core_port_n) state_next = FLUSH;
      end
      FLUSH: begin
        if (slots_empty && !out_packet_q) state_next = REQUEST;
      end
      REQUEST: begin
        if (hold_acknowledge && core_port_n) state_next = RELEASE;
      end
      RELEASE: begin
        if (!core_port_n) state_next = FLUSH;
        else if (!hold_acknowledge) state_next = RUN;
      end
      default: state_next = REQUEST;
    endcase
  end

  assign closing_load = state_q == FLUSH && slots_empty && out_packet_q;
  assign pointer_clear = state_q == FLUSH || state_q == REQUEST;
  assign hold_request = hold_request_q;

  // After a fabric reset the sequence starts at REQUEST, so the core clears
  // its pointers and leaves reset through the same handshake.
  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      state_q        <= REQUEST;
      hold_request_q <= 1'b1;
      in_ready_q     <= 1'b0;
    end else begin
      state_q        <= state_next;
      hold_request_q <= state_next == FLUSH || state_next == REQUEST;
      in_ready_q     <= state_next == RUN && engine_ready && input_ready_next;
    end
  end

  // INPUT FRAMING
  // The in-packet bit follows every beat taken, also those taken in the few
  // cycles before a core reset is seen, so the cut packet can be dropped
  // through its in_last once input is taken again.
  assign input_write = in_take && !drop_q;

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      drop_q      <= 1'b0;
    end else begin
      if (in_take) begin
        in_packet_q <= !in_last;
      end
      if (state_q == RELEASE && state_next == RUN) begin
        drop_q <= in_packet_q;
      end else if (in_take && in_last) begin
        drop_q <= 1'b0;
      end
    end
  end

  // OUTPUT SLOTS
  // On the edge that sees a core reset, the slot behind the beat on offer is
  // dropped unless the same edge refills it: the refill takes priority. So
  // one more ordinary beat may follow the offered beat before the closing beat.
  logic slot_fill;
  logic drop_behind;

  assign output_read = rst_n && state_q == RUN && output_valid && !slot_valid_q[tail_q];
  assign slot_fill = output_read || closing_load;
  assign drop_behind = state_q == RUN && state_next == FLUSH && slot_valid_q[head_q];

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
      head_q       <= 1'b0;
      tail_q       <= 1'b0;
      out_packet_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_fill && tail_q == 1'(slot)) begin
          slot_valid_q[slot] <= 1'b1;
        end else if (out_take && head_q == 1'(slot)) begin
          slot_valid_q[slot] <= 1'b0;
        end else if (drop_behind && head_q != 1'(slot)) begin
          slot_valid_q[slot] <= 1'b0;
        end
      end
      if (out_take) begin
        head_q       <= !head_q;
        out_packet_q <= !out_last;
      end
      if (drop_behind && slot_valid_q[!head_q]) begin
        tail_q <= !head_q;
      end else if (slot_fill) begin
        tail_q <= !tail_q;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (output_read && tail_q == 1'(slot)) begin
        slot_data_q[slot] <= output_data;
      end else if (closing_load && tail_q == 1'(slot)) begin
        slot_data_q[slot] <= '1;
      end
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
  always_ff @(posedge clk_fab) begin
    reset_edges <= (!rst_n) ? reset_edges + 1 : 0;
    if (reset_edges >= 6) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk_fab) begin
    if (reset_seen && rst_n) begin
      assert (!in_ready_q || (state_q == RUN && !hold_request_q));
      assert (!output_read || !hold_request_q);
    end
  end
`endif

endmodule
