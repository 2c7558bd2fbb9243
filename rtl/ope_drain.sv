// Result drain: partition result links to result packets in END order.
module ope_drain
  import ope_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,          // core reset, synchronous
  input  logic                              scan_en,

  // TILE DESCRIPTORS
  input  logic                              tile_valid,
  output logic                              tile_take,
  input  logic [15:0]                       tile_id,
  input  logic [15:0]                       tile_steps,
  input  logic                              tile_negate,
  input  logic                              tile_relu,

  // PARTITION RESULT LINKS
  input  logic [PARTITIONS-1:0]             res_valid,
  output logic [PARTITIONS-1:0]             res_ready,
  input  logic [PARTITIONS-1:0][255:0]      res_data,
  input  logic [PARTITIONS-1:0]             res_last,

  // OUTPUT FIFO
  input  logic                              result_ready,
  output logic                              result_write,
  output logic                              result_last,
  output logic [STREAM_BITS-1:0]            result_data
);

  localparam int BEAT_NUMBER_BITS = 10;
  localparam logic [BEAT_NUMBER_BITS-1:0] LAST_BEAT = BEAT_NUMBER_BITS'(RESULT_DATA_BEATS - 1);

  // RESULT LINKS
  logic [PARTITIONS-1:0]                    beat_present;
  logic [PARTITIONS-1:0]                    pair_valid;
  logic [PARTITIONS-1:0][STREAM_BITS-1:0]   pair_data;
  logic [PARTITIONS-1:0]                    pair_last;
  logic [PARTITIONS-1:0]                    pair_take;

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_link
    ope_drain_link u_link (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .res_valid    (res_valid[part]),
      .res_ready    (res_ready[part]),
      .res_data     (res_data[part]),
      .res_last     (res_last[part]),
      .beat_present (beat_present[part]),
      .pair_valid   (pair_valid[part]),
      .pair_data    (pair_data[part]),
      .pair_last    (pair_last[part]),
      .pair_take    (pair_take[part])
    );
  end

  // PACKET SEQUENCE
  // The header waits for a descriptor and for the first result beat of every
  // partition. Data beat n then takes one pair from partition n mod 4.
  logic                        in_packet_q;
  logic [BEAT_NUMBER_BITS-1:0] beat_number_q;
  logic [1:0]                  part_select;
  logic [PARTITIONS-1:0]       source_q;          // pair in the beat, none for the header
  logic                        header_write;
  logic                        data_write;
  logic                        beat_write;

  assign part_select = beat_number_q[1:0];
  assign header_write = rst_n && !in_packet_q && tile_valid && &beat_present && result_ready;
  assign data_write = rst_n && in_packet_q && pair_valid[part_select] && result_ready;

  assign beat_write = header_write || data_write;
  assign tile_take = header_write;

  // The beat's pair is also kept one-hot, so that the wide select below
  // starts from registers without a decoder in front of its fanout.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_packet_q   <= 1'b0;
      beat_number_q <= '0;
      source_q      <= '0;
    end else if (header_write) begin
      in_packet_q   <= 1'b1;
      beat_number_q <= '0;
      source_q      <= PARTITIONS'(1);
    end else if (data_write) begin
      in_packet_q   <= beat_number_q != LAST_BEAT;
      beat_number_q <= beat_number_q + 1'b1;
      source_q      <= beat_number_q == LAST_BEAT ? '0 : {source_q[PARTITIONS-2:0], source_q[PARTITIONS-1]};
    end
  end

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_take
    assign pair_take[part] = data_write && part_select == 2'(part);
  end

  // BEAT CONTENTS
  logic [STREAM_BITS-1:0] header;
  logic                   beat_last;
  logic [STREAM_BITS-1:0] beat_data;

  always_comb begin
    header = '0;
    header[3:0] = TYPE_RESULT;
    header[31:16] = tile_id;
    header[47:32] = tile_steps;
    header[48] = tile_negate;
    header[49] = tile_relu;
  end

  always_comb begin
    beat_data = in_packet_q ? '0 : header;
    for (int part = 0; part < PARTITIONS; part++) begin
      beat_data = beat_data | (pair_data[part] & {STREAM_BITS{source_q[part]}});
    end
  end

  assign beat_last = in_packet_q && beat_number_q == LAST_BEAT;

  // OUTPUT REGISTER
  // The beat register loads on every edge, without an enable, so that the
  // output FIFO's write stage out in the FIFO band takes a plain
  // register-to-register path over the long wire. The write is cleared by the
  // core reset at once, since the register may still hold one from before it.
  logic                   write_q;
  logic                   last_q;
  logic [STREAM_BITS-1:0] data_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= beat_write;
    end
  end

  always_ff @(posedge clk_core) begin
    last_q <= beat_last;
    data_q <= beat_data;
  end

  assign result_write = rst_n && write_q;
  assign result_last = last_q;
  assign result_data = data_q;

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
      assert (source_q == (in_packet_q ? PARTITIONS'(1) << part_select : '0));
    end
  end

  // The last pair of each partition in a tile ends with its res_last.
  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n && data_write) begin
      assert (pair_last[part_select] == (beat_number_q > LAST_BEAT - BEAT_NUMBER_BITS'(PARTITIONS)));
    end
  end
`endif

endmodule
