// Rotation of eight-element memory words into the lane order of a pass with fewer than 8 lanes.
module lane_rotate #(
  parameter int LANES = 7,
  parameter int WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 take,       // word enters at the end of this cycle
  input  logic [8*WIDTH-1:0]   word,
  input  logic [2:0]           offset,     // of the window, one cycle after its take
  output logic [LANES*WIDTH-1:0] lanes
);

  // Offsets are multiples of the largest power of two that divides LANES.
  localparam int STEP = LANES % 4 == 0 ? 4 : LANES % 2 == 0 ? 2 : 1;

  // BUFFER
  logic [WIDTH-1:0] newest [8];
  logic [WIDTH-1:0] older [8];

  always_ff @(posedge clk) begin
    if (take) begin
      for (int p = 0; p < 8; p++) begin
        older[p] <= newest[p];
        newest[p] <= word[WIDTH * p +: WIDTH];
      end
    end
  end

  // ROTATION
  // A window that crosses a word boundary starts in the older word and ends in the newest.
  logic             crossing;
  logic [WIDTH-1:0] merged [8];

  assign crossing = offset > 3'(8 - LANES);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      merged[p] = crossing && 3'(p) >= offset ? older[p] : newest[p];
    end
  end

  always_comb begin
    lanes = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 8; s += STEP) begin
        if (offset == 3'(s)) begin
          lanes[WIDTH * l +: WIDTH] = merged[(s + l) % 8];
        end
      end
    end
  end

endmodule
