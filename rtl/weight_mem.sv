// Snapshot weight memory, 128 words of eight BF16 weights in two SRAM macros.
module weight_mem (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Address a holds w[8a] to w[8a+7], low weights in macro 0.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_128x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata[64 * m +: 64]),
      .rdata (rdata[64 * m +: 64])
    );
  end

endmodule
