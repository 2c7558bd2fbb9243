// Reset synchronizer with asynchronous assertion and a scan bypass.
module ope_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The cells have only a QN output, so the first flop is cleared and the
  // second preset, which chains QN to D without an inverter. Both are explicit
  // non-scan cells because the library's scan flops have no asynchronous reset.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (stage2_qn)
  );

  // Scan bypass
  assign rst_sync_n = test_mode ? rst_async_n : stage2_qn;

endmodule
