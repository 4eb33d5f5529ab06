// Gradient memory, 128 words of eight FP32 values in four register files, with a valid bit per word.
module grad_mem (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         we,
  input  logic [6:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         re,
  input  logic [6:0]   raddr,
  output logic [255:0] rdata
);

  // VALID BITS
  // A word whose bit is clear reads as +0, so a clear takes one cycle.
  logic [127:0] valid;
  logic         read_valid;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
    end else if (we) begin
      valid[waddr] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (re) begin
      read_valid <= valid[raddr];
    end
  end

  // MACROS
  // Address a holds g[8a] to g[8a+7], two values in each macro.
  logic [255:0] stored;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    rf_128x64 u_rf (
      .wclk  (clk),
      .we    (we),
      .waddr (waddr),
      .wdata (wdata[64 * m +: 64]),
      .rclk  (clk),
      .re    (re),
      .raddr (raddr),
      .rdata (stored[64 * m +: 64])
    );
  end

  assign rdata = read_valid ? stored : 256'd0;

endmodule
