// Top level of the outer-product engine.
module ope_top
  import ope_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fab,
  input  logic                   rst_core_n,
  input  logic                   rst_fab_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_last,
  input  logic [STREAM_BITS-1:0] in_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_last,
  output logic [STREAM_BITS-1:0] out_data,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int L = WEIGHT_LANES;

  // STREAM SIDE
  logic                   core_rst_n;
  logic                   engine_ready;
  logic                   beat_valid;
  logic                   beat_last;
  logic [STREAM_BITS-1:0] beat_data;
  logic                   beat_take;
  logic                   result_ready;
  logic                   result_write;
  logic                   result_last;
  logic [STREAM_BITS-1:0] result_data;

  ope_stream u_stream (
    .clk_core     (clk_core),
    .clk_fab      (clk_fab),
    .rst_core_n   (rst_core_n),
    .rst_fab_n    (rst_fab_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_last      (in_last),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_last     (out_last),
    .out_data     (out_data),
    .core_rst_n   (core_rst_n),
    .engine_ready (engine_ready),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .beat_take    (beat_take),
    .result_ready (result_ready),
    .result_write (result_write),
    .result_last  (result_last),
    .result_data  (result_data)
  );

  // DECODER
  logic                   load_valid;
  logic                   load_ready;
  logic [2:0]             load_op;
  logic                   load_first;
  logic                   load_last;
  logic                   load_abort;
  logic [STREAM_BITS-1:0] load_data;
  logic                   tile_valid;
  logic                   tile_take;
  logic [15:0]            tile_id;
  logic [15:0]            tile_steps;
  logic                   tile_negate;
  logic                   tile_relu;

  ope_decoder u_decoder (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .beat_take   (beat_take),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_op     (load_op),
    .load_first  (load_first),
    .load_last   (load_last),
    .load_abort  (load_abort),
    .load_data   (load_data),
    .tile_valid  (tile_valid),
    .tile_take   (tile_take),
    .tile_id     (tile_id),
    .tile_steps  (tile_steps),
    .tile_negate (tile_negate),
    .tile_relu   (tile_relu)
  );

  // DISTRIBUTION
  logic [PARTITIONS-1:0]                                 part_clk;
  logic [PARTITIONS-1:0]                                 part_rst_n;
  logic [PARTITIONS-1:0]                                 cfg_valid;
  logic [PARTITIONS-1:0]                                 cfg_negate;
  logic [PARTITIONS-1:0]                                 cfg_relu;
  logic [PARTITIONS-1:0]                                 cfg_credit;
  logic [PARTITIONS-1:0]                                 act_valid;
  logic [PARTITIONS-1:0][ACT_ENTRIES-1:0]                act_enable;
  logic [PARTITIONS-1:0][ACT_ENTRIES*ROW_BITS-1:0]       act_row;
  logic [PARTITIONS-1:0][ACT_ENTRIES*16-1:0]             act_value;
  logic [PARTITIONS-1:0]                                 act_last;
  logic [PARTITIONS-1:0]                                 act_end;
  logic [PARTITIONS-1:0]                                 act_credit;
  logic [PARTITIONS-1:0]                                 wgt_valid;
  logic [PARTITIONS-1:0][L-1:0]                          wgt_enable;
  logic [PARTITIONS-1:0][L*COLUMN_BITS-1:0]              wgt_column;
  logic [PARTITIONS-1:0][L*16-1:0]                       wgt_value;
  logic [PARTITIONS-1:0]                                 wgt_last;
  logic [PARTITIONS-1:0]                                 wgt_credit;
  logic [PARTITIONS-1:0]                                 sts_ready;
  logic [PARTITIONS-1:0]                                 sts_busy;

  ope_distribution u_distribution (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_op      (load_op),
    .load_first   (load_first),
    .load_last    (load_last),
    .load_abort   (load_abort),
    .load_data    (load_data),
    .engine_ready (engine_ready),
    .part_clk     (part_clk),
    .part_rst_n   (part_rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_negate   (cfg_negate),
    .cfg_relu     (cfg_relu),
    .cfg_credit   (cfg_credit),
    .act_valid    (act_valid),
    .act_enable   (act_enable),
    .act_row      (act_row),
    .act_value    (act_value),
    .act_last     (act_last),
    .act_end      (act_end),
    .act_credit   (act_credit),
    .wgt_valid    (wgt_valid),
    .wgt_enable   (wgt_enable),
    .wgt_column   (wgt_column),
    .wgt_value    (wgt_value),
    .wgt_last     (wgt_last),
    .wgt_credit   (wgt_credit),
    .sts_ready    (sts_ready),
    .sts_busy     (sts_busy)
  );

  // RESULT DRAIN
  logic [PARTITIONS-1:0]                                 res_valid;
  logic [PARTITIONS-1:0]                                 res_ready;
  logic [PARTITIONS-1:0][255:0]                          res_data;
  logic [PARTITIONS-1:0]                                 res_last;

  ope_drain u_drain (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tile_valid   (tile_valid),
    .tile_take    (tile_take),
    .tile_id      (tile_id),
    .tile_steps   (tile_steps),
    .tile_negate  (tile_negate),
    .tile_relu    (tile_relu),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .result_ready (result_ready),
    .result_write (result_write),
    .result_last  (result_last),
    .result_data  (result_data)
  );

  // PARTITIONS
  ope_part u_part0 (
    .clk_core   (part_clk[0]),
    .rst_core_n (part_rst_n[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_negate (cfg_negate[0]),
    .cfg_relu   (cfg_relu[0]),
    .cfg_credit (cfg_credit[0]),
    .act_valid  (act_valid[0]),
    .act_enable (act_enable[0]),
    .act_row    (act_row[0]),
    .act_value  (act_value[0]),
    .act_last   (act_last[0]),
    .act_end    (act_end[0]),
    .act_credit (act_credit[0]),
    .wgt_valid  (wgt_valid[0]),
    .wgt_enable (wgt_enable[0]),
    .wgt_column (wgt_column[0]),
    .wgt_value  (wgt_value[0]),
    .wgt_last   (wgt_last[0]),
    .wgt_credit (wgt_credit[0]),
    .res_valid  (res_valid[0]),
    .res_ready  (res_ready[0]),
    .res_data   (res_data[0]),
    .res_last   (res_last[0]),
    .sts_ready  (sts_ready[0]),
    .sts_busy   (sts_busy[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  ope_part u_part1 (
    .clk_core   (part_clk[1]),
    .rst_core_n (part_rst_n[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_negate (cfg_negate[1]),
    .cfg_relu   (cfg_relu[1]),
    .cfg_credit (cfg_credit[1]),
    .act_valid  (act_valid[1]),
    .act_enable (act_enable[1]),
    .act_row    (act_row[1]),
    .act_value  (act_value[1]),
    .act_last   (act_last[1]),
    .act_end    (act_end[1]),
    .act_credit (act_credit[1]),
    .wgt_valid  (wgt_valid[1]),
    .wgt_enable (wgt_enable[1]),
    .wgt_column (wgt_column[1]),
    .wgt_value  (wgt_value[1]),
    .wgt_last   (wgt_last[1]),
    .wgt_credit (wgt_credit[1]),
    .res_valid  (res_valid[1]),
    .res_ready  (res_ready[1]),
    .res_data   (res_data[1]),
    .res_last   (res_last[1]),
    .sts_ready  (sts_ready[1]),
    .sts_busy   (sts_busy[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  ope_part u_part2 (
    .clk_core   (part_clk[2]),
    .rst_core_n (part_rst_n[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_negate (cfg_negate[2]),
    .cfg_relu   (cfg_relu[2]),
    .cfg_credit (cfg_credit[2]),
    .act_valid  (act_valid[2]),
    .act_enable (act_enable[2]),
    .act_row    (act_row[2]),
    .act_value  (act_value[2]),
    .act_last   (act_last[2]),
    .act_end    (act_end[2]),
    .act_credit (act_credit[2]),
    .wgt_valid  (wgt_valid[2]),
    .wgt_enable (wgt_enable[2]),
    .wgt_column (wgt_column[2]),
    .wgt_value  (wgt_value[2]),
    .wgt_last   (wgt_last[2]),
    .wgt_credit (wgt_credit[2]),
    .res_valid  (res_valid[2]),
    .res_ready  (res_ready[2]),
    .res_data   (res_data[2]),
    .res_last   (res_last[2]),
    .sts_ready  (sts_ready[2]),
    .sts_busy   (sts_busy[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  ope_part u_part3 (
    .clk_core   (part_clk[3]),
    .rst_core_n (part_rst_n[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_negate (cfg_negate[3]),
    .cfg_relu   (cfg_relu[3]),
    .cfg_credit (cfg_credit[3]),
    .act_valid  (act_valid[3]),
    .act_enable (act_enable[3]),
    .act_row    (act_row[3]),
    .act_value  (act_value[3]),
    .act_last   (act_last[3]),
    .act_end    (act_end[3]),
    .act_credit (act_credit[3]),
    .wgt_valid  (wgt_valid[3]),
    .wgt_enable (wgt_enable[3]),
    .wgt_column (wgt_column[3]),
    .wgt_value  (wgt_value[3]),
    .wgt_last   (wgt_last[3]),
    .wgt_credit (wgt_credit[3]),
    .res_valid  (res_valid[3]),
    .res_ready  (res_ready[3]),
    .res_data   (res_data[3]),
    .res_last   (res_last[3]),
    .sts_ready  (sts_ready[3]),
    .sts_busy   (sts_busy[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // TOP SCAN CHAINS
  // Chains 32 to 39 are tied low until scan insertion stitches the top's
  // own registers.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:32];
  assign scan_out[SCAN_CHAINS-1:32] = '0;

endmodule
