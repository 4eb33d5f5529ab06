// Two-flop synchronizer held at a fixed value by an asynchronous clear.
module sync_2ff_clear #(
  parameter logic CLEAR_VALUE = 1'b0
) (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      meta <= CLEAR_VALUE;
      q <= CLEAR_VALUE;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
