// Bit-exact reference of the array's BF16 and FP32 arithmetic.
package hoki_fp_pkg;

  localparam logic [31:0] FP32_MAX = 32'h7F7F_FFFF;
  localparam logic [15:0] BF16_ONE = 16'h3F80;

  // OPERAND READING
  function automatic logic [31:0] fp32_read(logic [31:0] x);
    if (x[30:23] == 8'd0)
      return 32'd0;
    if (x[30:23] == 8'hFF)
      return {x[31], FP32_MAX[30:0]};
    return x;
  endfunction

  function automatic logic [15:0] bf16_read(logic [15:0] x);
    if (x[14:7] == 8'd0)
      return 16'd0;
    if (x[14:7] == 8'hFF)
      return {x[15], 15'h7F7F};
    return x;
  endfunction

  function automatic logic [31:0] bf16_to_fp32(logic [15:0] x);
    return {bf16_read(x), 16'd0};
  endfunction

  // FP32 ADDITION
  // The smaller operand is aligned into a 64-bit word with 32 guard bits and
  // a sticky bit, which is enough for round to nearest even.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic [31:0] x;
    logic [31:0] y;
    logic [63:0] major;
    logic [63:0] minor;
    logic [63:0] sum;
    logic [23:0] mant;
    logic [31:0] rest;
    logic        sign;
    int          shift;
    int          lead;
    int          exponent;

    x = fp32_read(a);
    y = fp32_read(b);
    if (x[30:0] == 0)
      return y;
    if (y[30:0] == 0)
      return x;
    if (y[30:0] > x[30:0]) begin
      x = fp32_read(b);
      y = fp32_read(a);
    end

    sign = x[31];
    major = {8'd0, 1'b1, x[22:0], 32'd0};
    minor = {8'd0, 1'b1, y[22:0], 32'd0};
    shift = int'(x[30:23]) - int'(y[30:23]);
    if (shift >= 60)
      minor = 64'd1;
    else if (shift > 0)
      minor = (minor >> shift) | 64'((minor & ((64'd1 << shift) - 1)) != 0);

    if (x[31] == y[31])
      sum = major + minor;
    else
      sum = major - minor;
    if (sum == 0)
      return 32'd0;

    lead = 63;
    while (!sum[lead])
      lead--;
    exponent = int'(x[30:23]) + lead - 55;
    if (lead > 55)
      sum = (sum >> 1) | 64'(sum[0]);
    else if (lead < 55)
      sum = sum << (55 - lead);

    mant = sum[55:32];
    rest = sum[31:0];
    if (rest > 32'h8000_0000 || (rest == 32'h8000_0000 && mant[0])) begin
      if (mant == 24'hFF_FFFF) begin
        mant = 24'h80_0000;
        exponent++;
      end
      else begin
        mant = mant + 1;
      end
    end

    if (exponent <= 0)
      return 32'd0;
    if (exponent >= 255)
      return {sign, FP32_MAX[30:0]};
    return {sign, 8'(exponent), mant[22:0]};
  endfunction

  // BF16 PRODUCT, EXACT IN FP32
  function automatic logic [31:0] bf16_mul(logic [15:0] a, logic [15:0] b);
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] product;
    logic [22:0] fraction;
    int          exponent;

    x = bf16_read(a);
    y = bf16_read(b);
    if (x[14:0] == 0 || y[14:0] == 0)
      return 32'd0;
    product = {8'd1, x[6:0]} * {8'd1, y[6:0]};
    exponent = int'(x[14:7]) + int'(y[14:7]) - 127;
    if (product[15]) begin
      exponent++;
      fraction = {product[14:0], 8'd0};
    end
    else begin
      fraction = {product[13:0], 9'd0};
    end
    if (exponent <= 0)
      return 32'd0;
    if (exponent >= 255)
      return {x[15] ^ y[15], FP32_MAX[30:0]};
    return {x[15] ^ y[15], 8'(exponent), fraction};
  endfunction

  // FP32 TO BF16
  function automatic logic [15:0] bf16_round(logic [31:0] v);
    logic [31:0] x;
    logic [15:0] upper;

    x = fp32_read(v);
    if (x[30:0] == 0)
      return 16'd0;
    upper = x[31:16];
    if (x[15:0] > 16'h8000 || (x[15:0] == 16'h8000 && upper[0]))
      upper = upper + 1;
    if (upper[14:7] == 8'hFF)
      upper = {x[31], 15'h7F7F};
    return upper;
  endfunction

  // SIGMOID TABLE
  // Entry k is computed in double precision and rounded once to BF16.
  function automatic logic [15:0] sigmoid_entry(int k);
    real         value;
    logic [63:0] bits;
    logic [6:0]  fraction;
    logic [44:0] rest;
    int          exponent;

    value = 1.0 / (1.0 + $exp(-(real'(k - 128) + 0.5) / 16.0));
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    fraction = bits[51:45];
    rest = bits[44:0];
    if (rest > 45'h1000_0000_0000 || (rest == 45'h1000_0000_0000 && fraction[0])) begin
      if (fraction == 7'h7F) begin
        fraction = 7'd0;
        exponent++;
      end
      else begin
        fraction = fraction + 1;
      end
    end
    return {1'b0, 8'(exponent), fraction};
  endfunction

  function automatic real fp32_to_real(logic [31:0] x);
    logic [63:0] bits;
    if (x[30:23] == 8'd0)
      return 0.0;
    bits = {x[31], 11'(int'(x[30:23]) - 127 + 1023), x[22:0], 29'd0};
    return $bitstoreal(bits);
  endfunction

  function automatic int sigmoid_index(logic [31:0] z);
    real scaled;
    scaled = $floor(16.0 * fp32_to_real(fp32_read(z)));
    if (scaled < -128.0)
      return 0;
    if (scaled > 127.0)
      return 255;
    return int'(scaled) + 128;
  endfunction

  // ARRAY MODEL
  // Samples are processed whole and in order, in the summation order of the
  // lanes, so the gradient is exact whatever the array's timing.
  class hoki_array_model;
    int          lanes;            // 6, 7 or 8, as the array is built
    logic [15:0] weight [1024];
    logic [31:0] grad [1024];
    logic [15:0] table_entry [256];
    logic [15:0] pending [$];
    int          pending_d;
    logic [15:0] pending_scale;
    bit          grad_valid;
    bit          grad_known;       // the gradient's value follows from the operations
    int          samples;

    function new(int lane_count);
      lanes = lane_count;
      foreach (weight[j])
        weight[j] = 16'd0;
      foreach (grad[j])
        grad[j] = 32'd0;
      foreach (table_entry[k])
        table_entry[k] = sigmoid_entry(k);
      grad_valid = 0;
      grad_known = 1;
      samples = 0;
      pending_d = 0;
      pending_scale = 16'd0;
    endfunction

    // rst_mc_n: samples in progress are lost at a point that the array's
    // timing decides, so the gradient's value is unknown until a CLEAR_GRAD.
    function void lose_samples();
      pending.delete();
      grad_valid = 0;
      grad_known = 0;
    endfunction

    // rst_mac_n: every gradient word reads as +0 afterwards.
    function void reset_lanes();
      pending.delete();
      foreach (grad[j])
        grad[j] = 32'd0;
      grad_valid = 0;
    endfunction

    // An operation other than READ_SAMPLES with the same d and scale ends
    // the incomplete sample.
    function void order_point();
      pending.delete();
    endfunction

    function void clear_grad();
      order_point();
      foreach (grad[j])
        grad[j] = 32'd0;
      grad_valid = 1;
      grad_known = 1;
    endfunction

    function void load_weight_line(int line, logic [511:0] data);
      if (line == 0)
        order_point();
      for (int e = 0; e < 32; e++)
        if (32 * line + e < 1024)
          weight[32 * line + e] = data[16 * e +: 16];
    endfunction

    function logic [31:0] dot(logic [15:0] x [], int d);
      logic [31:0] partial [8][4];
      logic [31:0] lane_sum [8];
      logic [31:0] product;
      int          passes;
      int          j;

      foreach (partial[l, c])
        partial[l][c] = 32'd0;
      passes = (d + lanes - 1) / lanes;
      for (int c = 0; c < passes; c++)
        for (int l = 0; l < lanes; l++) begin
          j = lanes * c + l;
          product = j < d ? bf16_mul(weight[j], x[j]) : 32'd0;
          partial[l][c % 4] = fp32_add(partial[l][c % 4], product);
        end
      for (int l = 0; l < 8; l++)
        if (l < lanes)
          lane_sum[l] = fp32_add(fp32_add(partial[l][0], partial[l][1]),
                                 fp32_add(partial[l][2], partial[l][3]));
        else
          lane_sum[l] = 32'd0;
      return fp32_add(fp32_add(fp32_add(lane_sum[0], lane_sum[1]), fp32_add(lane_sum[2], lane_sum[3])),
                      fp32_add(fp32_add(lane_sum[4], lane_sum[5]), fp32_add(lane_sum[6], lane_sum[7])));
    endfunction

    function logic [15:0] scale_of(logic [31:0] z, logic [15:0] label, logic [15:0] scale);
      logic [31:0] error;
      error = fp32_add(bf16_to_fp32(table_entry[sigmoid_index(z)]), bf16_to_fp32(label) ^ 32'h8000_0000);
      return bf16_round(bf16_mul(scale, bf16_round(error)));
    endfunction

    function void sample(logic [15:0] x [], int d, logic [15:0] scale);
      logic [31:0] z;
      logic [15:0] s;
      logic [15:0] label;

      label = x[d - 1];
      x[d - 1] = BF16_ONE;
      z = dot(x, d);
      s = scale_of(z, label, scale);
      for (int j = 0; j < d; j++)
        grad[j] = fp32_add(grad[j], bf16_mul(s, x[j]));
      samples++;
    endfunction

    function void sample_line(logic [511:0] data, int d, logic [15:0] scale);
      logic [15:0] x [];
      if (d != pending_d || scale != pending_scale)
        order_point();
      pending_d = d;
      pending_scale = scale;
      for (int e = 0; e < 32; e++)
        pending.push_back(data[16 * e +: 16]);
      if (pending.size() >= d) begin
        x = new[d];
        for (int j = 0; j < d; j++)
          x[j] = pending.pop_front();
        sample(x, d, scale);
      end
    endfunction

    function logic [511:0] grad_line(int line);
      logic [511:0] data;
      for (int e = 0; e < 16; e++)
        data[32 * e +: 32] = grad[16 * line + e];
      return data;
    endfunction
  endclass

endpackage
