// Partial-sum reduction, sigmoid lookup and scale, with the queue of scale values.
module reduce_sigmoid #(
  parameter int LANES = 8         // 6, 7 or 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] psum,
  input  logic         psum_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         psum_lead,      // ps of the cycle before the start, fewer than 8 lanes
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  label,
  input  logic         label_valid,
  input  logic [15:0]  scale,

  output logic         scale_valid,
  output logic [15:0]  scale_value,
  input  logic         scale_pop
);

  // SCHEDULE
  // Bit k of the schedule line is set k cycles after a sample's first partial
  // sums appear. Every adder is used at times less than 8 cycles apart or an
  // odd number of cycles apart, and samples start an even number of cycles
  // apart, at least 8, so no two samples ever meet on an adder. With fewer
  // lanes samples start P cycles apart, at least 10 and odd or even, so
  // sigmoid(z) - y has an adder of its own and no adder is used more than 7
  // cycles apart.
  logic [34:1] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[33:1], psum_start};
    end
  end

  // PARTIAL SUMS
  // Lane l gives ps[l][k] in cycle k. With P odd a pair comes first in
  // cycles 0 and 1 and the other in cycle 2 and in the cycle before the
  // start. The pairs then swap places in the sum of a lane, which changes no
  // bit of it.
  logic [31:0] part [4][8];
  logic        part_last;

  if (LANES < 8) begin : g_lead
    logic [3:0] lead_line;

    always_ff @(posedge clk) begin
      if (rst) begin
        lead_line <= 4'd0;
      end else begin
        lead_line <= {lead_line[2:0], psum_lead};
      end
    end

    assign part_last = psum_lead || (step[3] && !lead_line[3]);
  end else begin : g_lead
    assign part_last = step[3];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (psum_start) begin
        part[0][l] <= psum[32 * l +: 32];
      end
      if (step[1]) begin
        part[1][l] <= psum[32 * l +: 32];
      end
      if (step[2]) begin
        part[2][l] <= psum[32 * l +: 32];
      end
      if (part_last) begin
        part[3][l] <= psum[32 * l +: 32];
      end
    end
  end

  // LANE PAIRS
  // Adders 0 and 1 form ps0 + ps1 of lanes 0-3 and 4-7 in cycles 2 to 5, then
  // ps2 + ps3 in cycles 6 to 9.
  logic [31:0] pair_a [2];
  logic [31:0] pair_b [2];
  logic [31:0] pair_sum [2];
  logic [31:0] pair_line [2][4];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pair_a[h] = part[2][4 * h + 3];
      pair_b[h] = part[3][4 * h + 3];
      for (int j = 0; j < 4; j++) begin
        if (step[2 + j]) begin
          pair_a[h] = part[0][4 * h + j];
          pair_b[h] = part[1][4 * h + j];
        end
        if (step[6 + j]) begin
          pair_a[h] = part[2][4 * h + j];
          pair_b[h] = part[3][4 * h + j];
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_pair
    fp32_add u_add (
      .clk (clk),
      .a   (pair_a[h]),
      .b   (pair_b[h]),
      .sum (pair_sum[h])
    );
  end

  // The first pair sum of a lane waits four cycles for the second.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      pair_line[h][0] <= pair_sum[h];
      for (int i = 1; i < 4; i++) begin
        pair_line[h][i] <= pair_line[h][i - 1];
      end
    end
  end

  // LANE SUMS
  // Adders 2 and 3 form L of four lanes each in cycles 9 to 12, then the sums
  // of lane pairs in cycles 13 and 15.
  logic [31:0] lane_a [2];
  logic [31:0] lane_b [2];
  logic [31:0] lane_sum [2];
  logic [31:0] lane_line [2][4];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lane_a[h] = pair_line[h][3];
      lane_b[h] = pair_sum[h];
      if (step[13] || step[15]) begin
        lane_a[h] = lane_line[h][0];
        lane_b[h] = lane_sum[h];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_lane
    fp32_add u_add (
      .clk (clk),
      .a   (lane_a[h]),
      .b   (lane_b[h]),
      .sum (lane_sum[h])
    );
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      lane_line[h][0] <= lane_sum[h];
      for (int i = 1; i < 4; i++) begin
        lane_line[h][i] <= lane_line[h][i - 1];
      end
    end
  end

  // TOP OF THE TREE
  // Adder 4 forms (L0+L1)+(L2+L3) in cycle 18, (L4+L5)+(L6+L7) in cycle 20,
  // z in cycle 23 and, with 8 lanes, sigmoid(z) - y in cycle 29.
  logic [31:0] top_a;
  logic [31:0] top_b;
  logic [31:0] top_sum;
  logic [31:0] top_line [2];
  logic [15:0] sigmoid;
  logic [15:0] label_head;
  logic [31:0] error_sum;

  always_comb begin
    top_a = lane_line[0][1];
    top_b = lane_sum[0];
    if (step[20]) begin
      top_a = lane_line[1][3];
      top_b = lane_line[1][1];
    end
    if (step[23]) begin
      top_a = top_line[1];
      top_b = top_sum;
    end
    if (LANES == 8 && step[29]) begin
      top_a = {sigmoid, 16'd0};
      top_b = {~label_head[15], label_head[14:0], 16'd0};
    end
  end

  fp32_add u_top_add (
    .clk (clk),
    .a   (top_a),
    .b   (top_b),
    .sum (top_sum)
  );

  if (LANES < 8) begin : g_error
    fp32_add u_error_add (
      .clk (clk),
      .a   ({sigmoid, 16'd0}),
      .b   ({~label_head[15], label_head[14:0], 16'd0}),
      .sum (error_sum)
    );
  end else begin : g_error
    assign error_sum = top_sum;
  end

  always_ff @(posedge clk) begin
    top_line[0] <= top_sum;
    top_line[1] <= top_line[0];
  end

  // SIGMOID INDEX
  // k = floor(16 z) clamped to -128..127, plus 128. With z = m x 2^(e-127),
  // |16 z| has its integer part in the top (e - 122) bits of the mantissa.
  logic [7:0]  z_exp;
  logic [23:0] z_mant;
  logic [6:0]  z_whole;
  logic        z_part;
  logic [7:0]  index;
  logic [7:0]  index_q;

  assign z_exp = top_sum[30:23];
  assign z_mant = {z_exp != 8'd0, top_sum[22:0]};

  always_comb begin
    z_whole = 7'd0;
    z_part = z_mant != 24'd0;
    for (int s = 0; s < 7; s++) begin
      if (z_exp == 8'(123 + s)) begin
        z_whole = 7'(z_mant >> (23 - s));
        z_part = (z_mant & ~(24'hffffff << (23 - s))) != 24'd0;
      end
    end
  end

  always_comb begin
    if (z_exp >= 8'd130) begin
      index = top_sum[31] ? 8'd0 : 8'd255;
    end else if (top_sum[31]) begin
      index = 8'd128 - {1'b0, z_whole} - {7'd0, z_part};
    end else begin
      index = 8'd128 + {1'b0, z_whole};
    end
  end

  always_ff @(posedge clk) begin
    if (step[26]) begin
      index_q <= index;
    end
  end

  sigmoid_rom u_rom (
    .clk   (clk),
    .index (index_q),
    .value (sigmoid)
  );

  // LABELS
  logic [15:0] label_slot [4];
  logic [1:0]  label_write;
  logic [1:0]  label_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      label_write <= 2'd0;
      label_read <= 2'd0;
    end else begin
      if (label_valid) begin
        label_write <= label_write + 2'd1;
      end
      if (step[29]) begin
        label_read <= label_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (label_valid) begin
      label_slot[label_write] <= label;
    end
  end

  assign label_head = label_slot[label_read];

  // SCALE
  // s = BF16(SCALE x BF16(sigmoid(z) - y)); the difference leaves its adder
  // in cycle 32.
  logic [15:0] difference;
  logic [15:0] difference_q;
  logic [31:0] scaled;
  logic [15:0] scaled_bf16;

  fp32_to_bf16 u_round_difference (
    .value  (error_sum),
    .result (difference)
  );

  always_ff @(posedge clk) begin
    difference_q <= difference;
  end

  bf16_mul u_scale_mul (
    .clk     (clk),
    .a       (scale),
    .b       (difference_q),
    .product (scaled)
  );

  fp32_to_bf16 u_round_scaled (
    .value  (scaled),
    .result (scaled_bf16)
  );

  // SCALE QUEUE
  logic [15:0] queue [8];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (step[34]) begin
        queue_write <= queue_write + 3'd1;
      end
      if (scale_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, step[34]} - {3'd0, scale_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (step[34]) begin
      queue[queue_write] <= scaled_bf16;
    end
  end

  assign scale_valid = queue_count != 4'd0;
  assign scale_value = queue[queue_read];

endmodule
