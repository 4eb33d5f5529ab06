// Gray-coded pointer brought into another clock and turned into binary.
module gray_sync #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_synced;
  logic [WIDTH-1:0] gray_decoded;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sync_2ff u_sync (
      .clk (clk),
      .rst (1'b0),
      .d   (gray[i]),
      .q   (gray_synced[i])
    );
  end

  always_comb begin
    gray_decoded[WIDTH-1] = gray_synced[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      gray_decoded[i] = gray_decoded[i+1] ^ gray_synced[i];
    end
  end

  always_ff @(posedge clk) begin
    binary <= gray_decoded;
  end

endmodule
