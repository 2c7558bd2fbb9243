// Distribution side of the top level: staging, feeders, spine and root clock gates.
module ope_distribution
  import ope_pkg::*;
  import ope_distribution_pkg::*;
(
  input  logic                                           clk_core,
  input  logic                                           rst_n,
  input  logic                                           scan_en,

  // LOAD STREAM
  input  logic                                           load_valid,
  output logic                                           load_ready,
  input  logic [2:0]                                     load_op,
  input  logic                                           load_first,
  input  logic                                           load_last,
  input  logic                                           load_abort,
  input  logic [STREAM_BITS-1:0]                         load_data,
  output logic                                           engine_ready,

  // PARTITION LINKS
  output logic [PARTITIONS-1:0]                          part_clk,
  output logic [PARTITIONS-1:0]                          part_rst_n,
  output logic [PARTITIONS-1:0]                          cfg_valid,
  output logic [PARTITIONS-1:0]                          cfg_negate,
  output logic [PARTITIONS-1:0]                          cfg_relu,
  input  logic [PARTITIONS-1:0]                          cfg_credit,
  output logic [PARTITIONS-1:0]                          act_valid,
  output logic [PARTITIONS-1:0][ACT_ENTRIES-1:0]         act_enable,
  output logic [PARTITIONS-1:0][ROW_BITS*ACT_ENTRIES-1:0] act_row,
  output logic [PARTITIONS-1:0][16*ACT_ENTRIES-1:0]      act_value,
  output logic [PARTITIONS-1:0]                          act_last,
  output logic [PARTITIONS-1:0]                          act_end,
  input  logic [PARTITIONS-1:0]                          act_credit,
  output logic [PARTITIONS-1:0]                          wgt_valid,
  output logic [PARTITIONS-1:0][WEIGHT_LANES-1:0]        wgt_enable,
  output logic [PARTITIONS-1:0][COLUMN_BITS*WEIGHT_LANES-1:0] wgt_column,
  output logic [PARTITIONS-1:0][16*WEIGHT_LANES-1:0]     wgt_value,
  output logic [PARTITIONS-1:0]                          wgt_last,
  input  logic [PARTITIONS-1:0]                          wgt_credit,
  input  logic [PARTITIONS-1:0]                          sts_ready,
  input  logic [PARTITIONS-1:0]                          sts_busy
);

  // STAGING
  logic [PARTITIONS-1:0][STAGE_HALVES-1:0]    half_available;
  logic [STAGE_HALVES-1:0]                    half_starts;
  logic [STAGE_HALVES-1:0]                    half_ends;
  logic [STAGE_HALVES-1:0]                    half_negate;
  logic [STAGE_HALVES-1:0]                    half_relu;
  logic [STAGE_HALVES-1:0][8:0]               half_rows;
  logic [PARTITIONS-1:0]                      release_valid;
  logic [PARTITIONS-1:0]                      release_half;
  logic [PARTITIONS-1:0]                      waiting;
  logic [PARTITIONS-1:0]                      read_request;
  logic [PARTITIONS-1:0]                      read_half;
  logic [PARTITIONS-1:0][1:0]                 read_sram;
  logic [PARTITIONS-1:0][7:0]                 read_address;
  logic [PARTITIONS-1:0]                      read_grant;
  logic [PARTITIONS-1:0][STAGE_WORD_BITS-1:0] read_data;

  ope_staging u_staging (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_op        (load_op),
    .load_first     (load_first),
    .load_last      (load_last),
    .load_abort     (load_abort),
    .load_data      (load_data),
    .half_available (half_available),
    .half_starts    (half_starts),
    .half_ends      (half_ends),
    .half_negate    (half_negate),
    .half_relu      (half_relu),
    .half_rows      (half_rows),
    .release_valid  (release_valid),
    .release_half   (release_half),
    .waiting        (waiting),
    .read_request   (read_request),
    .read_half      (read_half),
    .read_sram      (read_sram),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_data      (read_data)
  );

  // FEEDERS AND SPINE
  logic [PARTITIONS-1:0] link_ready;
  logic [PARTITIONS-1:0] root_enable;

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_link
    logic                                feed_cfg_valid;
    logic                                feed_cfg_negate;
    logic                                feed_cfg_relu;
    logic                                feed_act_valid;
    logic [ACT_ENTRIES-1:0]              feed_act_enable;
    logic [ROW_BITS*ACT_ENTRIES-1:0]     feed_act_row;
    logic [16*ACT_ENTRIES-1:0]           feed_act_value;
    logic                                feed_act_last;
    logic                                feed_act_end;
    logic                                feed_wgt_valid;
    logic [WEIGHT_LANES-1:0]             feed_wgt_enable;
    logic [COLUMN_BITS*WEIGHT_LANES-1:0] feed_wgt_column;
    logic [16*WEIGHT_LANES-1:0]          feed_wgt_value;
    logic                                feed_wgt_last;
    logic                                feed_in_flight;
    logic                                link_cfg_credit;
    logic                                link_act_credit;
    logic                                link_wgt_credit;

    ope_feeder #(
      .PARTITION (p)
    ) u_feeder (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .half_available  (half_available[p]),
      .half_starts     (half_starts),
      .half_ends       (half_ends),
      .half_negate     (half_negate),
      .half_relu       (half_relu),
      .half_rows       (half_rows),
      .release_valid   (release_valid[p]),
      .release_half    (release_half[p]),
      .waiting         (waiting[p]),
      .read_request    (read_request[p]),
      .read_half       (read_half[p]),
      .read_sram       (read_sram[p]),
      .read_address    (read_address[p]),
      .read_grant      (read_grant[p]),
      .read_data       (read_data[p]),
      .link_ready      (link_ready[p]),
      .link_cfg_credit (link_cfg_credit),
      .link_act_credit (link_act_credit),
      .link_wgt_credit (link_wgt_credit),
      .cfg_valid       (feed_cfg_valid),
      .cfg_negate      (feed_cfg_negate),
      .cfg_relu        (feed_cfg_relu),
      .act_valid       (feed_act_valid),
      .act_enable      (feed_act_enable),
      .act_row         (feed_act_row),
      .act_value       (feed_act_value),
      .act_last        (feed_act_last),
      .act_end         (feed_act_end),
      .wgt_valid       (feed_wgt_valid),
      .wgt_enable      (feed_wgt_enable),
      .wgt_column      (feed_wgt_column),
      .wgt_value       (feed_wgt_value),
      .wgt_last        (feed_wgt_last),
      .in_flight       (feed_in_flight)
    );

    ope_spine u_spine (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .feed_cfg_valid  (feed_cfg_valid),
      .feed_cfg_negate (feed_cfg_negate),
      .feed_cfg_relu   (feed_cfg_relu),
      .feed_act_valid  (feed_act_valid),
      .feed_act_enable (feed_act_enable),
      .feed_act_row    (feed_act_row),
      .feed_act_value  (feed_act_value),
      .feed_act_last   (feed_act_last),
      .feed_act_end    (feed_act_end),
      .feed_wgt_valid  (feed_wgt_valid),
      .feed_wgt_enable (feed_wgt_enable),
      .feed_wgt_column (feed_wgt_column),
      .feed_wgt_value  (feed_wgt_value),
      .feed_wgt_last   (feed_wgt_last),
      .feed_in_flight  (feed_in_flight),
      .link_ready      (link_ready[p]),
      .link_cfg_credit (link_cfg_credit),
      .link_act_credit (link_act_credit),
      .link_wgt_credit (link_wgt_credit),
      .part_rst_n      (part_rst_n[p]),
      .cfg_valid       (cfg_valid[p]),
      .cfg_negate      (cfg_negate[p]),
      .cfg_relu        (cfg_relu[p]),
      .cfg_credit      (cfg_credit[p]),
      .act_valid       (act_valid[p]),
      .act_enable      (act_enable[p]),
      .act_row         (act_row[p]),
      .act_value       (act_value[p]),
      .act_last        (act_last[p]),
      .act_end         (act_end[p]),
      .act_credit      (act_credit[p]),
      .wgt_valid       (wgt_valid[p]),
      .wgt_enable      (wgt_enable[p]),
      .wgt_column      (wgt_column[p]),
      .wgt_value       (wgt_value[p]),
      .wgt_last        (wgt_last[p]),
      .wgt_credit      (wgt_credit[p]),
      .sts_ready       (sts_ready[p]),
      .sts_busy        (sts_busy[p]),
      .root_enable     (root_enable[p])
    );
  end

  // ROOT CLOCK GATES
  // Only a register drives each gate's enable, because these gates sit at
  // the root of the partition trees and have the least slack of any.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_root
    logic enable_q;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        enable_q <= 1'b1;
      end else begin
        enable_q <= root_enable[p];
      end
    end

    ope_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (enable_q),
      .test_enable (scan_en),
      .clk_out     (part_clk[p])
    );
  end

  // ENGINE READY
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      engine_ready <= 1'b0;
    end else begin
      engine_ready <= (&link_ready) && (&part_rst_n);
    end
  end

endmodule
