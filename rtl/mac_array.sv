// Lane array with its operand staging and pass control pipelines.
module mac_array #(
  parameter int LANES = 8         // 8 only; the rotation stage for 6 and 7 is not built
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] rd_word,
  input  logic         load_capture,
  output logic [255:0] load_word,
  input  logic [127:0] weight,

  input  logic         dot_valid,
  input  logic         dot_even,
  input  logic         dot_first,
  input  logic         dot_last,
  input  logic         dot_tail,

  input  logic         upd_valid,
  input  logic         upd_even,
  input  logic         upd_first,
  input  logic         upd_last,
  input  logic [6:0]   upd_addr,
  input  logic [15:0]  upd_scale,
  input  logic [255:0] grad,          // one cycle after the update controls

  output logic [255:0] psum,
  output logic         psum_start,
  output logic [15:0]  label,
  output logic         label_valid,

  output logic         grad_we,
  output logic [6:0]   grad_waddr,
  output logic [255:0] grad_wdata,
  output logic         upd_done
);

  localparam logic [15:0] ONE = 16'h3f80;

  // DOT OPERANDS
  // A FIFO word feeds two dot cycles, low half first. In the last cycle of a
  // sample the label leaves the top element and the bias input 1.0 takes its
  // place. A weight load passes its FIFO words through the same registers.
  logic [127:0] dot_x;
  logic [127:0] dot_upper;
  logic [127:0] dot_weight;

  always_ff @(posedge clk) begin
    dot_weight <= weight;
    if ((dot_valid && dot_even) || load_capture) begin
      dot_x <= rd_word[127:0];
      dot_upper <= rd_word[255:128];
    end else if (dot_valid && dot_last) begin
      dot_x <= {ONE, dot_upper[111:0]};
      label <= dot_upper[127:112];
    end else if (dot_valid) begin
      dot_x <= dot_upper;
    end
  end

  assign load_word = {dot_upper, dot_x};

  // DOT CONTROL
  logic       first_mul;
  logic       first_add;
  logic [4:0] tail_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      label_valid <= 1'b0;
      first_mul <= 1'b0;
      first_add <= 1'b0;
      tail_line <= 5'd0;
    end else begin
      label_valid <= dot_valid && dot_last;
      first_mul <= dot_valid && dot_first;
      first_add <= first_mul;
      tail_line <= {tail_line[3:0], dot_valid && dot_tail};
    end
  end

  assign psum_start = tail_line[4];

  // UPDATE OPERANDS
  logic [127:0] upd_x;
  logic [127:0] upd_upper;
  logic [15:0]  scale;

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      if (upd_first) begin
        scale <= upd_scale;
      end
      if (upd_even) begin
        upd_x <= rd_word[127:0];
        upd_upper <= rd_word[255:128];
      end else if (upd_last) begin
        upd_x <= {ONE, upd_upper[111:0]};
      end else begin
        upd_x <= upd_upper;
      end
    end
  end

  // UPDATE CONTROL
  logic [4:0] valid_line;
  logic [4:0] last_line;
  logic [6:0] addr_line [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= 5'd0;
      last_line <= 5'd0;
    end else begin
      valid_line <= {valid_line[3:0], upd_valid};
      last_line <= {last_line[3:0], upd_valid && upd_last};
    end
  end

  always_ff @(posedge clk) begin
    addr_line[0] <= upd_addr;
    for (int i = 1; i < 5; i++) begin
      addr_line[i] <= addr_line[i - 1];
    end
  end

  assign grad_we = valid_line[4];
  assign grad_waddr = addr_line[4];
  assign upd_done = last_line[4];

  // LANES
  for (genvar l = 0; l < 8; l++) begin : g_lane
    if (l < LANES) begin : g_used
      mac_lane u_lane (
        .clk        (clk),
        .dot_x      (dot_x[16 * l +: 16]),
        .dot_weight (dot_weight[16 * l +: 16]),
        .dot_first  (first_add),
        .dot_sum    (psum[32 * l +: 32]),
        .upd_x      (upd_x[16 * l +: 16]),
        .upd_scale  (scale),
        .upd_grad   (grad[32 * l +: 32]),
        .upd_sum    (grad_wdata[32 * l +: 32])
      );
    end else begin : g_unused
      assign psum[32 * l +: 32] = 32'd0;
      assign grad_wdata[32 * l +: 32] = 32'd0;
    end
  end

endmodule
