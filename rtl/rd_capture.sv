// Read data registers at the pins and capture of the accelerator's lines into the read FIFO.
module rd_capture (
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] rank0_rd_data,
  input  logic         rank0_rd_valid,
  input  logic [255:0] rank1_rd_data,
  input  logic         rank1_rd_valid,

  // RD at the command pins in this cycle
  input  logic         issue_rd,
  input  logic         issue_rank,
  input  logic         abort,

  output logic         rdf_wr_en,
  output logic [255:0] rdf_wr_data,
  input  logic         rdf_full,
  input  logic         rdf_ready,

  output logic         rd_overflow,
  output logic         rd_missing
);

  // PIN REGISTERS
  logic [1:0][255:0] pin_data;
  logic [1:0]        pin_valid;

  always_ff @(posedge clk) begin
    pin_data[0] <= rank0_rd_data;
    pin_data[1] <= rank1_rd_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= {rank1_rd_valid, rank0_rd_valid};
    end
  end

  // RETURN DELAY
  // The first half of an RD's line is in the pin registers 17 cycles after the RD is at the pins.
  localparam int FIRST = 16;

  logic [FIRST+1:0] expect_line;
  logic [FIRST+1:0] expect_rank;
  logic [FIRST+1:0] expect_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_line <= '0;
      expect_drop <= '0;
    end else begin
      expect_line <= {expect_line[FIRST:0], issue_rd};
      expect_drop <= {expect_drop[FIRST:0], 1'b0} | {(FIRST+2){abort}};
    end
  end

  always_ff @(posedge clk) begin
    expect_rank <= {expect_rank[FIRST:0], issue_rank};
  end

  // CAPTURE
  logic first_half;
  logic second_half;
  logic data_rank;

  assign first_half = expect_line[FIRST];
  assign second_half = expect_line[FIRST+1];
  assign data_rank = first_half ? expect_rank[FIRST] : expect_rank[FIRST+1];

  // WRITE
  // The read FIFO reports full unless a whole line fits, so the line is kept or
  // dropped at its first half.
  logic first_ready;
  logic second_ready;
  logic keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_ready <= 1'b0;
      second_ready <= 1'b0;
      keep <= 1'b0;
      rd_overflow <= 1'b0;
      rd_missing <= 1'b0;
    end else begin
      first_ready <= first_half & ~expect_drop[FIRST];
      second_ready <= second_half;
      keep <= first_ready & ~rdf_full & rdf_ready;
      rd_overflow <= first_ready & rdf_full & rdf_ready;
      rd_missing <= (first_half | second_half) & ~pin_valid[data_rank];
    end
  end

  always_ff @(posedge clk) begin
    rdf_wr_data <= pin_data[data_rank];
  end

  assign rdf_wr_en = ((first_ready & ~rdf_full) | (second_ready & keep)) & rdf_ready;

endmodule
