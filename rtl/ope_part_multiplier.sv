// Exact BF16 by BF16 product in FP32, two pipeline stages.
module ope_part_multiplier (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        negate,
  output logic [31:0] product
);

  // STAGE M1
  logic       a_zero;
  logic       b_zero;
  logic       a_special;
  logic       b_special;
  logic       is_nan;
  logic       is_inf;
  logic       is_zero;
  logic       sign;

  assign a_zero = a[14:7] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_special = a[14:7] == 8'hff;
  assign b_special = b[14:7] == 8'hff;
  assign is_nan = (a_special && a[6:0] != 7'd0) || (b_special && b[6:0] != 7'd0)
               || (a_special && b_zero) || (b_special && a_zero);
  assign is_inf = a_special || b_special;
  assign is_zero = a_zero || b_zero;
  assign sign = a[15] ^ b[15];

  logic        m1_nan;
  logic        m1_inf;
  logic        m1_zero;
  logic        m1_sign;
  logic [15:0] m1_mantissa;
  logic [9:0]  m1_exponent;    // biased, before normalisation

  always_ff @(posedge clk) begin
    m1_nan <= is_nan;
    m1_inf <= is_inf;
    m1_zero <= is_zero;
    m1_sign <= sign;
    m1_mantissa <= {1'b1, a[6:0]} * {1'b1, b[6:0]};
    m1_exponent <= {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
  end

  // STAGE M2
  logic [9:0]  exponent;
  logic [22:0] fraction;
  logic        overflow;
  logic        underflow;
  logic        out_sign;

  assign exponent = m1_exponent + {9'd0, m1_mantissa[15]};
  assign fraction = m1_mantissa[15] ? {m1_mantissa[14:0], 8'd0} : {m1_mantissa[13:0], 9'd0};
  assign overflow = !exponent[9] && exponent[8:0] >= 9'd255;
  assign underflow = exponent[9] || exponent == 10'd0;
  assign out_sign = m1_sign ^ negate;

  always_comb begin
    if (m1_nan) begin
      product = 32'h7fc00000;
    end else if (m1_inf) begin
      product = {out_sign, 8'hff, 23'd0};
    end else if (m1_zero || underflow) begin
      product = {out_sign, 31'd0};
    end else if (overflow) begin
      product = {out_sign, 8'hff, 23'd0};
    end else begin
      product = {out_sign, exponent[7:0], fraction};
    end
  end

endmodule
