// Collection of lane results from a pass with fewer than 8 lanes into whole gradient words.
module lane_collect #(
  parameter int LANES = 7
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         valid,         // lane sums of a window
  input  logic [2:0]   offset,
  input  logic [6:0]   start,
  input  logic         last,
  input  logic [32*LANES-1:0] sums,

  output logic         we,
  output logic [6:0]   waddr,
  output logic [255:0] wdata,
  output logic         done
);

  localparam int STEP = LANES % 4 == 0 ? 4 : LANES % 2 == 0 ? 2 : 1;

  // ROTATION
  // Element p of the start word, and element p of the next word for a window that crosses,
  // both come from lane (p - offset) mod 8.
  logic [31:0] placed [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      placed[p] = 32'd0;
      for (int s = 0; s < 8; s += STEP) begin
        if (offset == 3'(s) && (p - s + 8) % 8 < LANES) begin
          placed[p] = sums[32 * ((p - s + 8) % 8) +: 32];
        end
      end
    end
  end

  // MERGE
  // The word in progress holds the elements that earlier windows gave it. A window that
  // reaches the end of its start word completes that word.
  logic        crossing;
  logic        complete;
  logic [31:0] partial [8];
  logic [31:0] merged [8];

  assign crossing = offset > 3'(8 - LANES);
  assign complete = valid && offset >= 3'(8 - LANES);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      merged[p] = 3'(p) >= offset ? placed[p] : partial[p];
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      for (int p = 0; p < 8; p++) begin
        if (!crossing) begin
          partial[p] <= merged[p];
        end else if (p + 8 - LANES < int'(offset)) begin
          partial[p] <= placed[p];
        end
      end
    end
  end

  // WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      we <= 1'b0;
      done <= 1'b0;
    end else begin
      we <= complete;
      done <= valid && last;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      waddr <= start;
      for (int p = 0; p < 8; p++) begin
        wdata[32 * p +: 32] <= merged[p];
      end
    end
  end

endmodule
