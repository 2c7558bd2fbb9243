// Behavioural models of the kit's flip-flops and latches for gate-level runs in Verilator.

// The kit's models build these cells from sequential primitives, which
// Verilator evaluates as combinational logic, so that a register takes the
// value that its neighbour takes at the same edge. Each module here stands
// for every drive strength and threshold voltage of its family.

module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFLQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  always_ff @(negedge CLK) QN <= ~D;
endmodule

module DHLx1_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);
  always_latch if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);
  always_latch if (!CLK) Q = D;
endmodule
