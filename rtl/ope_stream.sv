// Stream side of the engine: both stream FIFOs, reset synchronizers and sequencing.
module ope_stream
  import ope_pkg::*;
  import ope_top_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fab,
  input  logic                   rst_core_n,
  input  logic                   rst_fab_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,

  // FABRIC STREAMS
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_last,
  input  logic [STREAM_BITS-1:0] in_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_last,
  output logic [STREAM_BITS-1:0] out_data,

  // CORE RESET AND STATUS
  output logic                   core_rst_n,        // synchronous use, clk_core
  input  logic                   engine_ready,

  // INPUT BEATS TO THE DECODER
  output logic                   beat_valid,
  output logic                   beat_last,
  output logic [STREAM_BITS-1:0] beat_data,
  input  logic                   beat_take,

  // RESULT BEATS FROM THE DRAIN
  output logic                   result_ready,
  input  logic                   result_write,
  input  logic                   result_last,
  input  logic [STREAM_BITS-1:0] result_data
);

  // RESET SYNCHRONIZERS
  logic fabric_rst_n;
  logic core_ports_n;
  logic core_sync_rst_n;

  ope_reset_sync u_fabric_reset_sync (
    .clk         (clk_fab),
    .rst_async_n (rst_fab_n),
    .test_mode   (scan_mode),
    .rst_sync_n  (fabric_rst_n)
  );

  // Either reset port resets the core at once.
  assign core_ports_n = rst_core_n & rst_fab_n;

  ope_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (core_ports_n),
    .test_mode   (scan_mode),
    .rst_sync_n  (core_sync_rst_n)
  );

  // CROSSINGS INTO CLK_FAB
  logic core_port_n_fabric;
  logic hold_acknowledge_core;
  logic hold_acknowledge_fabric;
  logic engine_ready_core_q;
  logic engine_ready_fabric;

  ope_sync u_sync_core_port (
    .clk   (clk_fab),
    .rst_n (fabric_rst_n),
    .d     (rst_core_n),
    .q     (core_port_n_fabric)
  );

  ope_sync u_sync_hold_acknowledge (
    .clk   (clk_fab),
    .rst_n (fabric_rst_n),
    .d     (hold_acknowledge_core),
    .q     (hold_acknowledge_fabric)
  );

  ope_sync u_sync_engine_ready (
    .clk   (clk_fab),
    .rst_n (fabric_rst_n),
    .d     (engine_ready_core_q),
    .q     (engine_ready_fabric)
  );

  // CROSSING INTO CLK_CORE
  // The hold request synchronizer has no reset because it must keep its value
  // through a core reset. A fabric reset sets the request within one clk_fab
  // edge, and the synchronizer has followed it long before the shortest reset
  // ends.
  logic hold_request_fabric;
  logic hold_core;

  ope_sync u_sync_hold_request (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (hold_request_fabric),
    .q     (hold_core)
  );

  // CORE RESET AND HOLD
  // The core-side FIFO pointers are cleared only by the hold request, never by
  // the core reset itself, so the fabric side keeps a consistent view of them
  // until it has stopped using them. The acknowledge is registered from the
  // request without a reset for the same reason.
  logic core_reset_q;

  always_ff @(posedge clk_core) begin
    core_reset_q          <= core_sync_rst_n && !hold_core;
    hold_acknowledge_core <= hold_core;
  end

  // The synchronizer's output also acts at once, so the core reset is known
  // from the first edge on.
  assign core_rst_n = scan_mode ? core_sync_rst_n : core_sync_rst_n & core_reset_q;

  // The status restarts at 0 with every core reset, so a ready level left
  // over from before the reset never reaches the fabric side.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      engine_ready_core_q <= 1'b0;
    end else begin
      engine_ready_core_q <= engine_ready;
    end
  end

  // FABRIC-SIDE CONTROL
  logic                   fabric_pointer_clear;
  logic                   input_write;
  logic                   input_ready_next;
  logic                   output_valid;
  logic                   output_read;
  logic [STREAM_BITS:0]   output_data;

  ope_stream_fabric u_fabric (
    .clk_fab          (clk_fab),
    .rst_n            (fabric_rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_last          (in_last),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_last         (out_last),
    .out_data         (out_data),
    .core_port_n      (core_port_n_fabric),
    .hold_acknowledge (hold_acknowledge_fabric),
    .engine_ready     (engine_ready_fabric),
    .hold_request     (hold_request_fabric),
    .pointer_clear    (fabric_pointer_clear),
    .input_write      (input_write),
    .input_ready_next (input_ready_next),
    .output_valid     (output_valid),
    .output_read      (output_read),
    .output_data      (output_data)
  );

  // INPUT FIFO
  logic                         unused_input_ready;
  logic [STREAM_ADDRESS_BITS:0] unused_input_free;

  ope_async_fifo #(
    .WIDTH        (BEAT_BITS),
    .ADDRESS_BITS (STREAM_ADDRESS_BITS)
  ) u_input_fifo (
    .scan_en          (scan_en),
    .write_clk        (clk_fab),
    .write_clear      (!fabric_rst_n || fabric_pointer_clear),
    .write_enable     (input_write),
    .write_data       ({in_last, in_data}),
    .write_ready      (unused_input_ready),
    .write_ready_next (input_ready_next),
    .write_free       (unused_input_free),
    .read_clk         (clk_core),
    .read_clear       (hold_core),
    .read_enable      (beat_take),
    .read_valid       (beat_valid),
    .read_data        ({beat_last, beat_data})
  );

  // OUTPUT WRITE STAGE
  // The drain sits between the SRAMs and the spine, and the output FIFO's
  // slices span the south edge, so a beat is registered at the drain and
  // again here on its way, both without an enable. The drain may write only
  // while the FIFO has room after both staged beats. Its own register is
  // counted as full at all times, so that the ready level comes from the
  // FIFO band's registers alone.
  logic                         stage_valid_q;
  logic [STREAM_BITS:0]         stage_beat_q;
  logic [STREAM_ADDRESS_BITS:0] output_free;
  logic                         unused_output_ready;
  logic                         unused_output_ready_next;

  assign result_ready = output_free > (stage_valid_q ? 4'd2 : 4'd1);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || hold_core) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= result_write;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_beat_q <= {result_last, result_data};
  end

  // OUTPUT FIFO

  ope_async_fifo #(
    .WIDTH        (BEAT_BITS),
    .ADDRESS_BITS (STREAM_ADDRESS_BITS)
  ) u_output_fifo (
    .scan_en          (scan_en),
    .write_clk        (clk_core),
    .write_clear      (hold_core),
    .write_enable     (stage_valid_q),
    .write_data       (stage_beat_q),
    .write_ready      (unused_output_ready),
    .write_ready_next (unused_output_ready_next),
    .write_free       (output_free),
    .read_clk         (clk_fab),
    .read_clear       (!fabric_rst_n || fabric_pointer_clear),
    .read_enable      (output_read),
    .read_valid       (output_valid),
    .read_data        (output_data)
  );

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
    reset_edges <= (!core_rst_n) ? reset_edges + 1 : 0;
    if (reset_edges >= 6) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  // No beat leaves or enters the core-side FIFO ends while the core is in reset.
  always_ff @(posedge clk_core) begin
    if (reset_seen && !core_rst_n) begin
      assert (!beat_take);
      assert (!result_write);
    end
  end
`endif

endmodule
