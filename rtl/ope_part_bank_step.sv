// Step that one bank serves, with its product counters and the step guard.
module ope_part_bank_step
  import ope_part_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Products counted as they enter the skid queues
  input  logic [4:0]           increment,
  input  logic [STEP_BITS-1:0] increment_step,
  input  logic [STEP_BITS-1:0] counted_step,    // oldest step not yet counted in full

  input  logic                 granted,         // accepted grant of the previous cycle

  output logic [STEP_BITS-1:0] step,
  output logic [3:0]           next_step_onehot,
  output logic [3:0]           pending          // products left of each step tag
);

  logic [COUNT_BITS-1:0] count [4];
  logic [3:0]            step_onehot;
  logic                  granted_before;     // accepted grant two cycles ago

  // COUNTERS
  for (genvar t = 0; t < 4; t++) begin : gen_count
    logic [5:0]            added;
    logic                  removed;
    logic [5:0]            change;       // added less removed, two's complement

    assign added = increment_step == STEP_BITS'(t) ? {1'b0, increment} : '0;
    assign removed = granted && step == STEP_BITS'(t);
    logic [COUNT_BITS-1:0] change_wide;

    assign change = added - 6'(removed);
    assign change_wide = {{(COUNT_BITS-6){change[5]}}, change};

    // The flag is registered beside the count, from a compare that needs
    // no sum, so the step switch and the array stall read it at once.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[t] <= '0;
        pending[t] <= 1'b0;
      end else begin
        count[t] <= count[t] + change_wide;
        pending[t] <= count[t] != COUNT_BITS'(-change_wide);
      end
    end
  end

  // STEP SWITCH
  // A zero count rules out a grant in this cycle and the previous one, and
  // granted_before the one before that. The first grant of the next step,
  // one cycle after the switch, is then at least four cycles after the last.
  logic advance;

  assign advance = step != counted_step && (pending & step_onehot) == '0 && !granted_before;
  assign next_step_onehot = advance ? {step_onehot[2:0], step_onehot[3]} : step_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      step_onehot <= 4'b0001;
      granted_before <= 1'b0;
    end else begin
      granted_before <= granted;
      if (advance) begin
        step <= step + STEP_BITS'(1);
      end
      step_onehot <= next_step_onehot;
    end
  end

endmodule
