// BF16 multiplier with an exact, registered FP32 product.
module bf16_mul (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // UNPACK
  logic       a_zero;
  logic       b_zero;
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [7:0] a_mant;
  logic [7:0] b_mant;

  assign a_zero = a[14:7] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_exp = a[14:7] == 8'd255 ? 8'd254 : a[14:7];
  assign b_exp = b[14:7] == 8'd255 ? 8'd254 : b[14:7];
  assign a_mant = {1'b1, a[14:7] == 8'd255 ? 7'h7f : a[6:0]};
  assign b_mant = {1'b1, b[14:7] == 8'd255 ? 7'h7f : b[6:0]};

  // MULTIPLY
  logic [15:0] mant_product;
  logic [9:0]  exp_low;           // two's complement, product below 2.0
  logic [9:0]  exp_high;          // two's complement, product of 2.0 or more
  logic [9:0]  exp_result;
  logic [22:0] fraction;

  assign mant_product = a_mant * b_mant;
  assign exp_low = {2'b00, a_exp} + {2'b00, b_exp} - 10'd127;
  assign exp_high = {2'b00, a_exp} + {2'b00, b_exp} - 10'd126;
  assign exp_result = mant_product[15] ? exp_high : exp_low;
  assign fraction = mant_product[15] ? {mant_product[14:0], 8'd0} : {mant_product[13:0], 9'd0};

  // FLUSH AND SATURATE
  logic sign;
  logic underflow;
  logic overflow;

  assign sign = a[15] ^ b[15];
  assign underflow = a_zero || b_zero || exp_result[9] || exp_result == 10'd0;
  assign overflow = exp_result > 10'd254;

  always_ff @(posedge clk) begin
    if (underflow) begin
      product <= 32'd0;
    end else if (overflow) begin
      product <= {sign, 8'hfe, 23'h7fffff};
    end else begin
      product <= {sign, exp_result[7:0], fraction};
    end
  end

endmodule
