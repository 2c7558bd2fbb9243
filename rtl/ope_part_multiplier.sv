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

  // The mantissa product is split by the upper and lower half of b, and the
  // halves are added in M2, which has the shorter logic.
  logic [9:0] exponent_low;
  logic [9:0] exponent_high;

  assign exponent_low = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
  assign exponent_high = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd126;

  logic        m1_nan;
  logic        m1_inf;
  logic        m1_zero;
  logic        m1_sign;
  logic [11:0] m1_low;         // mantissa of a times b[3:0]
  logic [11:0] m1_high;        // mantissa of a times b[7:4]
  logic [7:0]  m1_exponent_low;
  logic [7:0]  m1_exponent_high;
  logic [1:0]  m1_overflow;    // without and with the carry into bit 15
  logic [1:0]  m1_underflow;

  always_ff @(posedge clk) begin
    m1_nan <= is_nan;
    m1_inf <= is_inf;
    m1_zero <= is_zero;
    m1_sign <= sign;
    m1_low <= {1'b1, a[6:0]} * {8'd0, b[3:0]};
    m1_high <= {1'b1, a[6:0]} * {9'd1, b[6:4]};
    m1_exponent_low <= exponent_low[7:0];
    m1_exponent_high <= exponent_high[7:0];
    m1_overflow <= {!exponent_high[9] && exponent_high[8:0] >= 9'd255, !exponent_low[9] && exponent_low[8:0] >= 9'd255};
    m1_underflow <= {exponent_high[9] || exponent_high == 10'd0, exponent_low[9] || exponent_low == 10'd0};
  end

  // STAGE M2
  logic [15:0] mantissa;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        overflow;
  logic        underflow;
  logic        out_sign;

  assign mantissa = {m1_high, 4'd0} + {4'd0, m1_low};
  assign exponent = mantissa[15] ? m1_exponent_high : m1_exponent_low;
  assign fraction = mantissa[15] ? {mantissa[14:0], 8'd0} : {mantissa[13:0], 9'd0};
  assign overflow = mantissa[15] ? m1_overflow[1] : m1_overflow[0];
  assign underflow = mantissa[15] ? m1_underflow[1] : m1_underflow[0];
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
      product = {out_sign, exponent, fraction};
    end
  end

endmodule
