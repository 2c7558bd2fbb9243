// Wrapper around the top-level testbench that marks the power window of a run.
`timescale 1ns/1ps

module ope_power_tb (
  output logic window
);

  ope_tb u_bench ();

  // SETTINGS
  // +window=pause follows the pause of the idle run. +window=compute opens a
  // margin of clk_core cycles after the first input beat is taken and stays
  // open for a fixed number of cycles.
  string window_kind = "compute";
  int    margin_cycles = 120;
  int    window_cycles = 1000;

  initial begin
    void'($value$plusargs("window=%s", window_kind));
    void'($value$plusargs("window_margin=%d", margin_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
  end

  // COMPUTE WINDOW
  // Only the engine's ports are watched, because the engine is verilated as
  // a block of its own. The search starts once in_ready has risen, because a
  // netlist holds arbitrary values until its reset has taken effect.
  int   cycle = 0;
  logic ready_seen = 1'b0;
  int   first_input = -1;
  int   first_result = -1;
  logic compute_open = 1'b0;

  always @(posedge u_bench.clk_core) begin
    cycle <= cycle + 1;
    if (u_bench.in_ready === 1'b1) ready_seen <= 1'b1;
    if (ready_seen && first_input < 0 && u_bench.in_valid && u_bench.in_ready) first_input <= cycle;
    if (first_input >= 0 && first_result < 0 && u_bench.out_valid) first_result <= cycle;
    compute_open <= first_input >= 0 && cycle >= first_input + margin_cycles
                    && cycle < first_input + margin_cycles + window_cycles;
  end

  assign window = window_kind == "pause" ? u_bench.pausing : compute_open;

  // REPORT
  // The driver rejects a compute window that ends less than the margin
  // before the first result beat.
  always @(posedge window) $display("POWER window_start_ns %0.3f", $realtime);
  always @(negedge window) $display("POWER window_end_ns %0.3f", $realtime);

  final begin
    $display("POWER window %s", window_kind);
    if (window_kind == "compute") begin
      $display("POWER first_input_cycle %0d", first_input);
      $display("POWER first_result_cycle %0d", first_result);
      $display("POWER window_last_cycle %0d", first_input + margin_cycles + window_cycles - 1);
      $display("POWER margin_cycles %0d", margin_cycles);
    end
  end

endmodule
