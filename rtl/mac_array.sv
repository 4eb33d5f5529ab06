// Lane array with its operand staging and pass control pipelines.
module mac_array #(
  parameter int LANES = 8         // 6, 7 or 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] rd_word,
  input  logic         load_capture,
  output logic [255:0] load_word,
  input  logic [127:0] weight,

  // Each LANES setting leaves some of the pass controls unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         dot_valid,
  input  logic         dot_even,      // 8 lanes
  input  logic         dot_first,
  input  logic         dot_last,
  input  logic         dot_tail,
  input  logic         dot_lead,      // fewer than 8 lanes from here on
  input  logic         dot_fetch,
  input  logic [2:0]   dot_offset,
  input  logic         dot_take,
  input  logic         dot_high,
  input  logic         dot_late,
  input  logic         dot_beyond,

  input  logic         upd_valid,
  input  logic         upd_even,      // 8 lanes
  input  logic         upd_first,
  input  logic         upd_last,
  input  logic [6:0]   upd_addr,
  input  logic [15:0]  upd_scale,
  input  logic         upd_label,     // fewer than 8 lanes from here on
  input  logic         upd_fetch,
  input  logic [2:0]   upd_offset,
  input  logic         upd_take,
  input  logic         upd_high,
  input  logic         upd_late,
  input  logic         upd_beyond,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] grad,          // one cycle after the update controls, two with fewer lanes

  output logic [255:0] psum,
  output logic         psum_start,
  output logic         psum_lead,
  output logic [15:0]  label,
  output logic         label_valid,

  output logic         grad_we,
  output logic [6:0]   grad_waddr,
  output logic [255:0] grad_wdata,
  output logic         upd_done
);

  localparam logic [15:0] ONE = 16'h3f80;

  // Operands as the lanes see them, and their update sums.
  logic [16*LANES-1:0] lane_dot_x;
  logic [16*LANES-1:0] lane_dot_weight;
  logic                lane_dot_first;
  logic [16*LANES-1:0] lane_upd_x;
  logic [15:0]         lane_scale;
  logic [32*LANES-1:0] lane_grad;
  logic [32*LANES-1:0] lane_upd_sum;

  if (LANES == 8) begin : g_direct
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
    assign psum_lead = 1'b0;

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
    assign grad_wdata = lane_upd_sum;
    assign upd_done = last_line[4];

    assign lane_dot_x = dot_x;
    assign lane_dot_weight = dot_weight;
    assign lane_dot_first = first_add;
    assign lane_upd_x = upd_x;
    assign lane_scale = scale;
    assign lane_grad = grad;
  end else begin : g_rotate
    // FIFO WORDS
    // Each pass keeps the FIFO word that it read last, for the upper half. A
    // weight load passes its FIFO words through the dot pass's register.
    logic [255:0] dot_word;
    logic [255:0] upd_word;

    always_ff @(posedge clk) begin
      if (dot_fetch || load_capture) begin
        dot_word <= rd_word;
      end
      if (upd_fetch) begin
        upd_word <= rd_word;
      end
    end

    assign load_word = dot_word;

    // DOT PASS, STAGE 2
    // The entering half word goes into the rotation buffers with its weights.
    // The label leaves the top element of the sample and the bias input 1.0
    // takes its place.
    logic         dot_take_2;
    logic         dot_high_2;
    logic         dot_late_2;
    logic         dot_beyond_2;
    logic         dot_label_2;
    logic [2:0]   dot_offset_2;
    logic [2:0]   dot_offset_3;
    logic [127:0] dot_half;

    always_ff @(posedge clk) begin
      if (rst) begin
        dot_take_2 <= 1'b0;
        label_valid <= 1'b0;
      end else begin
        dot_take_2 <= dot_valid && dot_take;
        label_valid <= dot_take_2 && dot_label_2;
      end
    end

    always_ff @(posedge clk) begin
      dot_high_2 <= dot_high;
      dot_late_2 <= dot_late;
      dot_beyond_2 <= dot_beyond;
      dot_label_2 <= dot_last;
      dot_offset_2 <= dot_offset;
      dot_offset_3 <= dot_offset_2;
      if (dot_take_2 && dot_label_2) begin
        label <= dot_word[255:240];
      end
    end

    always_comb begin
      dot_half = dot_late_2 ? rd_word[127:0] : dot_word[127:0];
      if (dot_high_2) begin
        dot_half = dot_label_2 ? {ONE, dot_word[239:128]} : dot_word[255:128];
      end
      if (dot_beyond_2) begin
        dot_half = 128'd0;
      end
    end

    // DOT PASS, STAGE 3
    logic [16*LANES-1:0] dot_x_rotated;
    logic [16*LANES-1:0] dot_weight_rotated;
    logic [16*LANES-1:0] dot_x;
    logic [16*LANES-1:0] dot_weight;

    lane_rotate #(
      .LANES (LANES),
      .WIDTH (16)
    ) u_dot_x (
      .clk    (clk),
      .take   (dot_take_2),
      .word   (dot_half),
      .offset (dot_offset_3),
      .lanes  (dot_x_rotated)
    );

    lane_rotate #(
      .LANES (LANES),
      .WIDTH (16)
    ) u_dot_weight (
      .clk    (clk),
      .take   (dot_take_2),
      .word   (weight),
      .offset (dot_offset_3),
      .lanes  (dot_weight_rotated)
    );

    always_ff @(posedge clk) begin
      dot_x <= dot_x_rotated;
      dot_weight <= dot_weight_rotated;
    end

    // DOT CONTROL
    // The lanes multiply in stage 4 and add in stage 5; the sums of a cycle
    // leave the adders in stage 8.
    logic [3:0] first_line;
    logic [6:0] tail_line;
    logic [6:0] lead_line;

    always_ff @(posedge clk) begin
      if (rst) begin
        first_line <= 4'd0;
        tail_line <= 7'd0;
        lead_line <= 7'd0;
      end else begin
        first_line <= {first_line[2:0], dot_valid && dot_first};
        tail_line <= {tail_line[5:0], dot_valid && dot_tail};
        lead_line <= {lead_line[5:0], dot_valid && dot_lead};
      end
    end

    assign psum_start = tail_line[6];
    assign psum_lead = lead_line[6];

    // UPDATE PASS, STAGE 2
    logic         upd_take_2;
    logic         upd_take_3;
    logic         upd_high_2;
    logic         upd_late_2;
    logic         upd_beyond_2;
    logic         upd_label_2;
    logic [127:0] upd_half;

    always_ff @(posedge clk) begin
      if (rst) begin
        upd_take_2 <= 1'b0;
        upd_take_3 <= 1'b0;
      end else begin
        upd_take_2 <= upd_valid && upd_take;
        upd_take_3 <= upd_take_2;
      end
    end

    always_ff @(posedge clk) begin
      upd_high_2 <= upd_high;
      upd_late_2 <= upd_late;
      upd_beyond_2 <= upd_beyond;
      upd_label_2 <= upd_label;
    end

    always_comb begin
      upd_half = upd_late_2 ? rd_word[127:0] : upd_word[127:0];
      if (upd_high_2) begin
        upd_half = upd_label_2 ? {ONE, upd_word[239:128]} : upd_word[255:128];
      end
      if (upd_beyond_2) begin
        upd_half = 128'd0;
      end
    end

    // UPDATE CONTROL
    // Stage k of a window is element k - 2 of these lines. The gradient word
    // is read in stage 2, rotated in stage 4, and the sums leave the adders
    // in stage 8.
    logic [6:0] valid_line;
    logic [6:0] last_line;
    logic [1:0] first_line_upd;
    logic [2:0] offset_line [7];
    logic [6:0] start_line [7];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_line <= 7'd0;
        last_line <= 7'd0;
        first_line_upd <= 2'd0;
      end else begin
        valid_line <= {valid_line[5:0], upd_valid};
        last_line <= {last_line[5:0], upd_valid && upd_last};
        first_line_upd <= {first_line_upd[0], upd_valid && upd_first};
      end
    end

    always_ff @(posedge clk) begin
      offset_line[0] <= upd_offset;
      start_line[0] <= upd_addr;
      for (int i = 1; i < 7; i++) begin
        offset_line[i] <= offset_line[i - 1];
        start_line[i] <= start_line[i - 1];
      end
    end

    // UPDATE PASS, STAGE 3
    // The scale is taken with the first operands of the pass, so that the
    // last cycle of the previous pass still multiplies with its own.
    logic [16*LANES-1:0] upd_x_rotated;
    logic [16*LANES-1:0] upd_x;
    logic [15:0]         scale;

    lane_rotate #(
      .LANES (LANES),
      .WIDTH (16)
    ) u_upd_x (
      .clk    (clk),
      .take   (upd_take_2),
      .word   (upd_half),
      .offset (offset_line[1]),
      .lanes  (upd_x_rotated)
    );

    always_ff @(posedge clk) begin
      upd_x <= upd_x_rotated;
      if (first_line_upd[1]) begin
        scale <= upd_scale;
      end
    end

    // UPDATE PASS, STAGE 4
    lane_rotate #(
      .LANES (LANES),
      .WIDTH (32)
    ) u_upd_grad (
      .clk    (clk),
      .take   (upd_take_3),
      .word   (grad),
      .offset (offset_line[2]),
      .lanes  (lane_grad)
    );

    // UPDATE PASS, STAGE 8
    lane_collect #(
      .LANES (LANES)
    ) u_collect (
      .clk    (clk),
      .rst    (rst),
      .valid  (valid_line[6]),
      .offset (offset_line[6]),
      .start  (start_line[6]),
      .last   (last_line[6]),
      .sums   (lane_upd_sum),
      .we     (grad_we),
      .waddr  (grad_waddr),
      .wdata  (grad_wdata),
      .done   (upd_done)
    );

    assign lane_dot_x = dot_x;
    assign lane_dot_weight = dot_weight;
    assign lane_dot_first = first_line[3];
    assign lane_upd_x = upd_x;
    assign lane_scale = scale;
  end

  // LANES
  for (genvar l = 0; l < 8; l++) begin : g_lane
    if (l < LANES) begin : g_used
      mac_lane u_lane (
        .clk        (clk),
        .dot_x      (lane_dot_x[16 * l +: 16]),
        .dot_weight (lane_dot_weight[16 * l +: 16]),
        .dot_first  (lane_dot_first),
        .dot_sum    (psum[32 * l +: 32]),
        .upd_x      (lane_upd_x[16 * l +: 16]),
        .upd_scale  (lane_scale),
        .upd_grad   (lane_grad[32 * l +: 32]),
        .upd_sum    (lane_upd_sum[32 * l +: 32])
      );
    end else begin : g_unused
      assign psum[32 * l +: 32] = 32'd0;
    end
  end

endmodule
