// Write data from the result FIFO to the write data registers at the pins.
module wr_stage (
  input  logic         clk,
  input  logic         rst,

  // WR at the command pins in this cycle
  input  logic         issue_wr,
  input  logic         issue_rank,
  input  logic         abort,

  output logic         resf_rd_en,
  input  logic [127:0] resf_rd_data,
  input  logic [6:0]   resf_count,

  output logic [255:0] rank0_wr_data,
  output logic         rank0_wr_valid,
  output logic [255:0] rank1_wr_data,
  output logic         rank1_wr_valid,

  output logic         res_underflow
);

  // WRITE DELAY
  // The line is read 7 to 10 cycles after its WR and is at the pins 12 and 13 cycles after it.
  localparam int READ = 6;
  localparam int SEND = 10;

  logic [SEND+1:0] pending;
  logic [SEND+1:0] pending_rank;
  logic [READ:0]   pending_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      pending_drop <= '0;
    end else begin
      pending <= {pending[SEND:0], issue_wr};
      pending_drop <= {pending_drop[READ-1:0], 1'b0} | {(READ+1){abort}};
    end
  end

  always_ff @(posedge clk) begin
    pending_rank <= {pending_rank[SEND:0], issue_rank};
  end

  // RESULT FIFO READS
  // The words present when the line starts are read; the rest of the line is sent as zero.
  logic       line_start;
  logic [3:0] present;
  logic [2:0] scheduled;
  logic       returned;

  assign line_start = pending[READ] & ~pending_drop[READ];
  assign present = {resf_count >= 7'd4, resf_count >= 7'd3, resf_count >= 7'd2, resf_count != 7'd0};
  assign resf_rd_en = (line_start & present[0]) | scheduled[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      scheduled <= '0;
      returned <= 1'b0;
      res_underflow <= 1'b0;
    end else begin
      scheduled <= line_start ? present[3:1] : {1'b0, scheduled[2:1]};
      returned <= resf_rd_en;
      res_underflow <= line_start & ~present[3];
    end
  end

  // LINE BUFFER
  logic [3:0][127:0] word;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (pending[READ+1+j]) begin
        word[j] <= returned ? resf_rd_data : 128'd0;
      end
    end
  end

  // PIN REGISTERS
  // The data registers need no reset: they load zero whenever no line is sent.
  logic [255:0] half;
  logic         sending;
  logic         send_rank;

  assign sending = pending[SEND] | pending[SEND+1];
  assign send_rank = pending[SEND] ? pending_rank[SEND] : pending_rank[SEND+1];
  assign half = pending[SEND] ? {word[1], word[0]} : {word[3], word[2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      rank0_wr_valid <= 1'b0;
      rank1_wr_valid <= 1'b0;
    end else begin
      rank0_wr_valid <= sending & ~send_rank;
      rank1_wr_valid <= sending & send_rank;
    end
  end

  always_ff @(posedge clk) begin
    rank0_wr_data <= (sending & ~send_rank) ? half : 256'd0;
    rank1_wr_data <= (sending & send_rank) ? half : 256'd0;
  end

endmodule
