// Idle four-state benches that watch the control outputs after reset.
`timescale 1ns/1ps

module xcheck_top_tb;
  import ope_pkg::*;

  localparam real CORE_HALF_NS = 0.357;
  localparam real FAB_HALF_NS = 0.5;
  localparam real FAB_OFFSET_NS = 0.3;
  localparam real RESET_NS = 10.0;
  localparam int ERROR_LIMIT = 10;

  // PORTS
  logic                   clk_core = 1'b0;
  logic                   clk_fab = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   rst_fab_n = 1'b0;
  wire                    in_ready;
  wire                    out_valid;
  wire                    out_last;
  wire [STREAM_BITS-1:0]  out_data;
  wire [SCAN_CHAINS-1:0]  scan_out;

  ope_top dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_last    (1'b0),
    .in_data    ('0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_last   (out_last),
    .out_data   (out_data),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(FAB_OFFSET_NS);
    forever #(FAB_HALF_NS) clk_fab = ~clk_fab;
  end

  // CHECKS
  int  cycles = 400;
  int  checked = 0;
  int  errors = 0;
  int  data_unknown = 0;
  int  unknown [string];
  bit  watching = 1'b0;

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      unknown[name] = unknown.exists(name) ? unknown[name] + 1 : 1;
      if (errors <= ERROR_LIMIT) begin
        $error("XCHECK ERROR %0.3f ns %s is %b", $realtime, name, value);
      end
    end
  endtask

  // Both edges are judged, so a value that is unknown for half a cycle is seen.
  always @(clk_fab) begin
    if (watching) begin
      judge("in_ready", in_ready);
      judge("out_valid", out_valid);
      judge("out_last", out_last);
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        errors++;
        $error("XCHECK ERROR %0.3f ns out_data unknown while out_valid is high", $realtime);
      end
      if (out_valid === 1'b0 && $isunknown(out_data)) begin
        data_unknown++;
      end
      checked++;
    end
  end

  // RESET AND WINDOW
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #(RESET_NS);
    @(negedge clk_fab);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    watching = 1'b1;
    repeat (cycles) @(posedge clk_fab);
    watching = 1'b0;
    $display("XCHECK NOTE %0d edges judged, out_data unknown with out_valid low at %0d of them, in_ready %b",
             checked, data_unknown, in_ready);
    foreach (unknown[name]) begin
      $display("XCHECK NOTE %s unknown at %0d edges", name, unknown[name]);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown values", errors);
    end
    $finish;
  end

endmodule

module xcheck_part_tb;

  localparam real CORE_HALF_NS = 0.357;
  localparam real RESET_NS = 10.0;
  localparam int ERROR_LIMIT = 10;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  wire          cfg_credit;
  wire          act_credit;
  wire          wgt_credit;
  wire          res_valid;
  wire [255:0]  res_data;
  wire          res_last;
  wire          sts_ready;
  wire          sts_busy;
  wire [7:0]    scan_out;

  ope_part dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cfg_valid  (1'b0),
    .cfg_negate (1'b0),
    .cfg_relu   (1'b0),
    .cfg_credit (cfg_credit),
    .act_valid  (1'b0),
    .act_enable ('0),
    .act_row    ('0),
    .act_value  ('0),
    .act_last   (1'b0),
    .act_end    (1'b0),
    .act_credit (act_credit),
    .wgt_valid  (1'b0),
    .wgt_enable ('0),
    .wgt_column ('0),
    .wgt_value  ('0),
    .wgt_last   (1'b0),
    .wgt_credit (wgt_credit),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .res_last   (res_last),
    .sts_ready  (sts_ready),
    .sts_busy   (sts_busy),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  // CHECKS
  int  cycles = 400;
  int  checked = 0;
  int  errors = 0;
  int  data_unknown = 0;
  int  unknown [string];
  bit  watching = 1'b0;

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      unknown[name] = unknown.exists(name) ? unknown[name] + 1 : 1;
      if (errors <= ERROR_LIMIT) begin
        $error("XCHECK ERROR %0.3f ns %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(clk_core) begin
    if (watching) begin
      judge("cfg_credit", cfg_credit);
      judge("act_credit", act_credit);
      judge("wgt_credit", wgt_credit);
      judge("res_valid", res_valid);
      judge("res_last", res_last);
      judge("sts_ready", sts_ready);
      judge("sts_busy", sts_busy);
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        errors++;
        $error("XCHECK ERROR %0.3f ns res_data unknown while res_valid is high", $realtime);
      end
      if (res_valid === 1'b0 && $isunknown(res_data)) begin
        data_unknown++;
      end
      checked++;
    end
  end

  // RESET AND WINDOW
  // The partition's reset is synchronous, so the release is one clock edge
  // like any other input.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #(RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    watching = 1'b1;
    repeat (cycles) @(posedge clk_core);
    watching = 1'b0;
    $display("XCHECK NOTE %0d edges judged, res_data unknown with res_valid low at %0d of them, sts_ready %b",
             checked, data_unknown, sts_ready);
    foreach (unknown[name]) begin
      $display("XCHECK NOTE %s unknown at %0d edges", name, unknown[name]);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown values", errors);
    end
    $finish;
  end

endmodule
