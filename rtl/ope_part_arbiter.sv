// Round-robin arbiter of one bank over the requesters.
module ope_part_arbiter
  import ope_part_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant,
  input  logic [REQUESTERS-1:0] accept,
  output logic [REQUESTERS-1:0] selected      // accepted grant of the previous cycle
);

  logic [REQUESTERS-1:0] eligible_mask;    // requesters at or after the pointer

  function automatic logic [REQUESTERS-1:0] lowest(input logic [REQUESTERS-1:0] bits);
    return bits & (~bits + REQUESTERS'(1));
  endfunction

  // GRANT
  logic [REQUESTERS-1:0] masked;

  assign masked = request & eligible_mask;
  assign grant = masked != '0 ? lowest(masked) : lowest(request);

  // POINTER AND SELECT
  // The pointer moves past a requester only when it accepts the grant. Only
  // the granted requester can accept, so the new mask is built from the
  // grant, beside the accept logic.
  logic [REQUESTERS-1:0] next_mask;

  always_comb begin
    next_mask = '0;
    for (int r = 1; r < REQUESTERS; r++) begin
      next_mask[r] = next_mask[r-1] | grant[r-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_mask <= '1;
      selected <= '0;
    end else begin
      selected <= accept;
      if (accept != '0) begin
        eligible_mask <= next_mask == '0 ? '1 : next_mask;
      end
    end
  end

endmodule
