// One array lane: a dot product MAC and a gradient update MAC.
module mac_lane (
  input  logic        clk,

  input  logic [15:0] dot_x,
  input  logic [15:0] dot_weight,
  input  logic        dot_first,      // adder stage, partial sum starts at +0
  output logic [31:0] dot_sum,

  input  logic [15:0] upd_x,
  input  logic [15:0] upd_scale,
  input  logic [31:0] upd_grad,       // one cycle ahead of the adder stage
  output logic [31:0] upd_sum
);

  // DOT PASS
  // The adder's three stages and the hold register form a loop of four
  // cycles, so the four partial sums of the lane circulate in it.
  logic [31:0] dot_product;
  logic [31:0] dot_hold;
  logic [31:0] dot_addend;

  bf16_mul u_dot_mul (
    .clk     (clk),
    .a       (dot_x),
    .b       (dot_weight),
    .product (dot_product)
  );

  assign dot_addend = dot_first ? 32'd0 : dot_hold;

  fp32_add u_dot_add (
    .clk (clk),
    .a   (dot_product),
    .b   (dot_addend),
    .sum (dot_sum)
  );

  always_ff @(posedge clk) begin
    dot_hold <= dot_sum;
  end

  // UPDATE PASS
  logic [31:0] upd_product;
  logic [31:0] upd_grad_q;

  bf16_mul u_upd_mul (
    .clk     (clk),
    .a       (upd_x),
    .b       (upd_scale),
    .product (upd_product)
  );

  always_ff @(posedge clk) begin
    upd_grad_q <= upd_grad;
  end

  fp32_add u_upd_add (
    .clk (clk),
    .a   (upd_grad_q),
    .b   (upd_product),
    .sum (upd_sum)
  );

endmodule
