// Saturating line counters of the accelerator's reads and writes per rank, with the held set of the last snapshot.
module traffic_count (
  input  logic             clk,
  input  logic             rst,

  input  logic             issue_rd,
  input  logic             issue_wr,
  input  logic             issue_rank,
  input  logic             snapshot,

  output logic [3:0][19:0] held,
  output logic             held_overflow
);

  // LINE CLASS
  // Index 0 and 1: reads from rank 0 and 1; 2 and 3: writes to rank 0 and 1.
  logic [3:0] line;

  assign line[0] = issue_rd & ~issue_rank;
  assign line[1] = issue_rd & issue_rank;
  assign line[2] = issue_wr & ~issue_rank;
  assign line[3] = issue_wr & issue_rank;

  // COUNTERS
  // A line in the snapshot's own cycle starts the new interval.
  logic [3:0][19:0] count;

  for (genvar i = 0; i < 4; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        count[i] <= 20'd0;
      end else if (snapshot) begin
        count[i] <= {19'd0, line[i]};
      end else if (line[i] && (count[i] != 20'hFFFFF)) begin
        count[i] <= count[i] + 20'd1;
      end
    end
  end

  // COUNT OVERFLOW
  // A line for a counter that already holds all ones goes uncounted, outside the snapshot's
  // own cycle, where the line restarts its counter. The live flag belongs to the open
  // interval and restarts with the counters.
  logic [3:0] lost;
  logic       overflow;

  for (genvar i = 0; i < 4; i++) begin : g_lost
    assign lost[i] = line[i] & (count[i] == 20'hFFFFF);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (snapshot) begin
      overflow <= 1'b0;
    end else if (|lost) begin
      overflow <= 1'b1;
    end
  end

  // HELD SET
  // No reset: only a snapshot writes it, so a reset of clk_mc alone leaves the set that
  // the register port may be copying. The held flag is the closed interval's.
  always_ff @(posedge clk) begin
    if (snapshot) begin
      held <= count;
      held_overflow <= overflow;
    end
  end

endmodule
