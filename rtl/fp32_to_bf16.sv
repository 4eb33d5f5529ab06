// FP32 to BF16 conversion with round to nearest even, flush to zero and saturation.
module fp32_to_bf16 (
  input  logic [31:0] value,
  output logic [15:0] result
);

  logic        zero;
  logic        infinite;
  logic        round_up;
  logic [14:0] rounded;

  assign zero = value[30:23] == 8'd0;
  assign infinite = value[30:23] == 8'd255;
  assign round_up = value[15] & (value[16] | (|value[14:0]));
  assign rounded = value[30:16] + {14'd0, round_up};

  always_comb begin
    if (zero) begin
      result = 16'd0;
    end else if (infinite || rounded[14:7] == 8'd255) begin
      result = {value[31], 15'h7f7f};
    end else begin
      result = {value[31], rounded[14:0]};
    end
  end

endmodule
