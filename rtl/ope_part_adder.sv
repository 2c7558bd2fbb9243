// FP32 adder in four stages with round to nearest even and flush to zero.
module ope_part_adder (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // STAGE A1 CLASSIFY AND ORDER
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic a_larger;

  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_larger = a[30:0] >= b[30:0];

  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;

  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_large;
  logic [23:0] s1_small;
  logic [7:0]  s1_shift;

  always_ff @(posedge clk) begin
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
    s1_zero_sign <= a[31] && b[31];
    s1_subtract <= a[31] ^ b[31];
    if (a_larger) begin
      s1_sign <= a[31];
      s1_exponent <= a[30:23];
      s1_large <= {a[30:23] != 8'd0, a[22:0]};
      s1_small <= {b[30:23] != 8'd0, b[22:0]};
      s1_shift <= a_minus_b;
    end else begin
      s1_sign <= b[31];
      s1_exponent <= b[30:23];
      s1_large <= {b[30:23] != 8'd0, b[22:0]};
      s1_small <= {a[30:23] != 8'd0, a[22:0]};
      s1_shift <= b_minus_a;
    end
  end

  // STAGE A2 ALIGN
  logic [4:0]  shift;
  logic [57:0] shifted;
  logic [26:0] aligned;

  assign shift = s1_shift > 8'd31 ? 5'd31 : s1_shift[4:0];
  assign shifted = {s1_small, 2'b00, 32'd0} >> shift;
  assign aligned = {shifted[57:32], shifted[31:0] != 32'd0};

  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;
  logic        s2_sign;
  logic        s2_subtract;
  logic [7:0]  s2_exponent;
  logic [26:0] s2_large;
  logic [26:0] s2_small;       // inverted for a subtraction

  always_ff @(posedge clk) begin
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_sign <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_exponent <= s1_exponent;
    s2_large <= {s1_large, 3'b000};
    s2_small <= s1_subtract ? ~aligned : aligned;
  end

  // STAGE A3 ADD AND COUNT LEADING ZEROS
  // The count is a tree over the sum with a one appended below bit 0, which
  // gives 28 for a zero sum. The zero test compares the operands, beside the
  // adder.
  function automatic logic [4:0] leading_zeros(input logic [31:0] bits);
    logic [31:0]      valid;
    logic [31:0][4:0] zeros;
    logic [31:0]      next_valid;
    logic [31:0][4:0] next_zeros;
    valid = bits;
    zeros = '0;
    for (int level = 1; level <= 5; level++) begin
      next_valid = '0;
      next_zeros = '0;
      for (int g = 0; g < (32 >> level); g++) begin
        next_valid[g] = valid[2*g+1] || valid[2*g];
        next_zeros[g] = valid[2*g+1] ? zeros[2*g+1] : (zeros[2*g] | (5'd1 << (level - 1)));
      end
      valid = next_valid;
      zeros = next_zeros;
    end
    return zeros[0];
  endfunction

  logic [27:0] total;
  logic [4:0]  leading;
  logic        exact_zero;

  assign total = {1'b0, s2_large} + {s2_subtract, s2_small} + 28'(s2_subtract);
  assign leading = leading_zeros({total, 4'b1000});
  assign exact_zero = s2_subtract ? (s2_large ^ s2_small) == '1 : (s2_large | s2_small) == '0;

  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic        s3_zero_sign;
  logic        s3_sign;
  logic        s3_exact_zero;
  logic [7:0]  s3_exponent;
  logic [27:0] s3_total;
  logic [4:0]  s3_leading;

  always_ff @(posedge clk) begin
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_zero_sign <= s2_zero_sign;
    s3_sign <= s2_sign;
    s3_exact_zero <= exact_zero;
    s3_exponent <= s2_exponent;
    s3_total <= total;
    s3_leading <= leading;
  end

  // STAGE A4 NORMALISE, ROUND AND PACK
  logic [26:0] normal;          // below the hidden bit
  logic [22:0] fraction;
  logic        round_up;
  logic        round_carry;
  logic [9:0]  exponent;
  logic [9:0]  exponent_carry;
  logic        underflow;
  logic        overflow;
  logic        overflow_carry;

  assign normal = 27'(s3_total << s3_leading);
  assign round_up = normal[3] && (normal[2:0] != 3'd0 || normal[4]);
  assign fraction = normal[26:4] + {22'd0, round_up};
  assign round_carry = round_up && normal[26:4] == '1;

  // Results below 2^-126 come only from exact cancellation, so they never
  // round up and the underflow test needs no rounding carry.
  assign exponent = {2'b00, s3_exponent} + 10'd1 - {5'd0, s3_leading};
  assign exponent_carry = {2'b00, s3_exponent} + 10'd2 - {5'd0, s3_leading};
  assign underflow = exponent[9] || exponent == 10'd0;
  assign overflow = !exponent[9] && exponent[8:0] >= 9'd255;
  assign overflow_carry = !exponent_carry[9] && exponent_carry[8:0] >= 9'd255;

  logic [31:0] packed_sum;

  always_comb begin
    if (s3_nan) begin
      packed_sum = 32'h7fc00000;
    end else if (s3_inf) begin
      packed_sum = {s3_inf_sign, 8'hff, 23'd0};
    end else if (s3_exact_zero || underflow) begin
      packed_sum = {s3_exact_zero ? s3_zero_sign : s3_sign, 31'd0};
    end else if (round_carry ? overflow_carry : overflow) begin
      packed_sum = {s3_sign, 8'hff, 23'd0};
    end else begin
      packed_sum = {s3_sign, round_carry ? exponent_carry[7:0] : exponent[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    sum <= packed_sum;
  end

endmodule
