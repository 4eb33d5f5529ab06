// Window walk of one pass with fewer than 8 lanes: FIFO reads, memory reads and rotation control.
module lane_window #(
  parameter int LANES = 7
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       go,             // pass starts in the next cycle
  input  logic       on,             // a window of the pass in this cycle
  input  logic       slot,           // the pass may read the FIFO in this cycle
  input  logic [6:0] last_word,      // d/8 - 1

  output logic       read,           // FIFO read of the pass in this cycle

  // One cycle after the window
  output logic [2:0] offset,         // first element of the window in its start word
  output logic [6:0] start,          // start word of the window
  output logic       take,           // a word enters the rotation buffers
  output logic       high,           // from the upper half of the FIFO word
  output logic       late,           // the FIFO word is read in this cycle
  output logic       beyond,         // past the sample, enters as zeros
  output logic       label,          // the last word of the sample, with the label
  output logic       fetch,          // memory read of the entering word
  output logic [6:0] fetch_word
);

  // POSITION
  // The window starts at element LANES x c of the sample, word position[9:3], element
  // position[2:0]. It crosses into the next word when it does not fit in the rest of its own.
  logic [9:0] position;
  logic       crossing;
  logic       enter;
  logic [7:0] end_word;
  logic       past;
  logic       need;
  logic       defer;

  assign crossing = position[2:0] > 3'(8 - LANES);
  assign enter = on && (position[2:0] == 3'd0 || crossing);
  assign end_word = {1'b0, position[9:3]} + {7'd0, crossing};
  assign past = end_word > {1'b0, last_word};
  assign need = enter && !end_word[0] && !past;

  always_ff @(posedge clk) begin
    if (go) begin
      position <= 10'd0;
    end else if (on) begin
      position <= position + 10'(LANES);
    end
  end

  // FIFO READ
  // A FIFO word that is needed outside the pass's slot is read one cycle late, and the
  // array then takes its lower half straight from the read data.
  always_ff @(posedge clk) begin
    if (rst) begin
      defer <= 1'b0;
    end else begin
      defer <= need && !slot;
    end
  end

  assign read = (need && slot) || defer;
  assign late = defer;

  // CONTROL TO THE ARRAY
  always_ff @(posedge clk) begin
    if (rst) begin
      take <= 1'b0;
      fetch <= 1'b0;
    end else begin
      take <= enter;
      fetch <= enter && !past;
    end
  end

  always_ff @(posedge clk) begin
    offset <= position[2:0];
    start <= position[9:3];
    high <= end_word[0];
    beyond <= past;
    label <= end_word == {1'b0, last_word};
    fetch_word <= end_word[6:0];
  end

endmodule
