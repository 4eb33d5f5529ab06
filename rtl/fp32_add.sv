// Three-stage FP32 adder with round to nearest even, flush to zero and saturation.
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // UNPACK
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [23:0] a_mant;
  logic [23:0] b_mant;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max = a[30:23] == 8'd255;
  assign b_max = b[30:23] == 8'd255;
  assign a_exp = a_max ? 8'd254 : a[30:23];
  assign b_exp = b_max ? 8'd254 : b[30:23];
  assign a_mant = a_zero ? 24'd0 : {1'b1, a_max ? 23'h7fffff : a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, b_max ? 23'h7fffff : b[22:0]};

  // ORDER BY MAGNITUDE
  logic       a_larger;
  logic [7:0] diff_ab;
  logic [7:0] diff_ba;
  logic [7:0] exp_diff;

  assign a_larger = {a_exp, a_mant[22:0]} >= {b_exp, b_mant[22:0]};
  assign diff_ab = a_exp - b_exp;
  assign diff_ba = b_exp - a_exp;
  assign exp_diff = a_larger ? diff_ab : diff_ba;

  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exp;
  logic [23:0] s1_big;
  logic [23:0] s1_small;
  logic [4:0]  s1_shift;

  always_ff @(posedge clk) begin
    s1_sign <= a_larger ? a[31] : b[31];
    s1_subtract <= a[31] ^ b[31];
    s1_exp <= a_larger ? a_exp : b_exp;
    s1_big <= a_larger ? a_mant : b_mant;
    s1_small <= a_larger ? b_mant : a_mant;
    s1_shift <= exp_diff > 8'd31 ? 5'd31 : exp_diff[4:0];
  end

  // ALIGN AND ADD
  // Three bits below the mantissa keep guard, round and sticky.
  logic [26:0] small_wide;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        sticky;
  logic [26:0] small_aligned;
  logic [27:0] total;

  assign small_wide = {s1_small, 3'b000};
  assign small_shifted = small_wide >> s1_shift;
  assign lost_mask = ~(27'h7ffffff << s1_shift);
  assign sticky = |(small_wide & lost_mask);
  assign small_aligned = {small_shifted[26:1], small_shifted[0] | sticky};
  assign total = s1_subtract ? {1'b0, s1_big, 3'b000} - {1'b0, small_aligned}
                             : {1'b0, s1_big, 3'b000} + {1'b0, small_aligned};

  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic [27:0] s2_total;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exp <= s1_exp;
    s2_total <= total;
  end

  // NORMALIZE
  logic [4:0]  lead_zeros;
  logic [27:0] normal;
  logic [9:0]  exp_normal;         // two's complement

  always_comb begin
    lead_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (s2_total[i]) begin
        lead_zeros = 5'(27 - i);
      end
    end
  end

  assign normal = s2_total << lead_zeros;
  assign exp_normal = {2'b00, s2_exp} + 10'd1 - {5'd0, lead_zeros};

  // ROUND AND PACK
  // A carry out of the rounding clears the leading one.
  logic        round_up;
  logic [23:0] rounded;
  logic        exp_carry;
  logic        underflow;
  logic        overflow;

  assign round_up = normal[3] & (normal[4] | (|normal[2:0]));
  assign rounded = normal[27:4] + {23'd0, round_up};
  assign exp_carry = !rounded[23];
  assign underflow = s2_total == 28'd0 || exp_normal[9] || exp_normal == 10'd0;
  assign overflow = (exp_normal > 10'd254 && !exp_normal[9]) || (exp_normal == 10'd254 && exp_carry);

  always_ff @(posedge clk) begin
    if (underflow) begin
      sum <= 32'd0;
    end else if (overflow) begin
      sum <= {s2_sign, 8'hfe, 23'h7fffff};
    end else begin
      sum <= {s2_sign, exp_normal[7:0] + {7'd0, exp_carry}, rounded[22:0]};
    end
  end

endmodule
