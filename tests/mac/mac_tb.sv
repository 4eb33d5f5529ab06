// Self-checking testbench of the array core at the LANES setting of the run.
`timescale 1ns/1ps
module mac_tb;

  import hoki_fp_pkg::fp32_add;
  import hoki_fp_pkg::bf16_mul;
  import hoki_fp_pkg::bf16_round;
  import hoki_fp_pkg::bf16_to_fp32;
  import hoki_fp_pkg::sigmoid_entry;
  import hoki_fp_pkg::sigmoid_index;

  localparam int LANES = `MAC_LANES;
  localparam logic [15:0] ONE = 16'h3f80;

  localparam logic [1:0] READ_SAMPLES = 2'd0;
  localparam logic [1:0] LOAD_WEIGHTS = 2'd1;
  localparam logic [1:0] CLEAR_GRAD = 2'd2;
  localparam logic [1:0] WRITE_GRAD = 2'd3;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [6:0]   rdf_words;
  logic [5:0]   rdf_head;
  logic         rdf_rd_en;
  logic [5:0]   rdf_rd_addr;
  logic [255:0] rdf_rd_data;
  logic         rdf_release;
  logic         resf_wr_en;
  logic [127:0] resf_wr_data;
  logic         desc_valid;
  logic [29:0]  desc_data;
  logic         desc_pop;
  logic         array_busy;
  logic         grad_valid;

  mac_core #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .rdf_words    (rdf_words),
    .rdf_head     (rdf_head),
    .rdf_rd_en    (rdf_rd_en),
    .rdf_rd_addr  (rdf_rd_addr),
    .rdf_rd_data  (rdf_rd_data),
    .rdf_release  (rdf_release),
    .rdf_ready    (1'b1),
    .resf_wr_en   (resf_wr_en),
    .resf_wr_data (resf_wr_data),
    .resf_full    (1'b0),
    .resf_ready   (1'b1),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_pop     (desc_pop),
    .desc_ready   (1'b1),
    .array_busy   (array_busy),
    .grad_valid   (grad_valid)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("MAC ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("MAC FAIL");
      $finish;
    end
  endtask

  // READ FIFO
  // 64 words. The words of the stream enter at push_rate words per cycle
  // while there is room, and every read must name a word that is held.
  logic [255:0] fifo [64];
  logic [255:0] stream [$];
  int           held = 0;
  int           head = 0;
  real          push_rate = 1.0;
  int           peak_held = 0;
  int           released = 0;

  always @(posedge clk) begin
    if (rst) begin
      held = 0;
      head = 0;
      rdf_rd_data <= 256'd0;
    end else begin
      if (rdf_rd_en) begin
        if ((int'(rdf_rd_addr) - head + 64) % 64 >= held) begin
          fail($sformatf("read of word %0d, head %0d, %0d held", rdf_rd_addr, head, held));
        end
        rdf_rd_data <= fifo[rdf_rd_addr];
      end else begin
        rdf_rd_data <= 256'd0;
      end
      if (rdf_release) begin
        if (held == 0) begin
          fail("release of an empty FIFO");
        end else begin
          head = (head + 1) % 64;
          held--;
          released++;
        end
      end
      if (stream.size() > 0 && held < 64 && $urandom_range(0, 999999) < int'(push_rate * 1.0e6)) begin
        fifo[(head + held) % 64] = stream.pop_front();
        held++;
      end
      if (held > peak_held) begin
        peak_held = held;
      end
    end
    rdf_words <= 7'(held);
    rdf_head <= 6'(head);
  end

  // DESCRIPTORS
  logic [29:0] descriptors [$];

  assign desc_valid = descriptors.size() > 0;
  assign desc_data = descriptors.size() > 0 ? descriptors[0] : 30'd0;

  always @(posedge clk) begin
    if (desc_pop) begin
      if (descriptors.size() == 0) begin
        fail("pop of an empty descriptor queue");
      end else begin
        void'(descriptors.pop_front());
      end
    end
  end

  // RESULT WORDS
  logic [127:0] results [$];

  always @(posedge clk) begin
    if (resf_wr_en) begin
      results.push_back(resf_wr_data);
    end
  end

  // REFERENCE
  logic [15:0] weight [1024];
  logic [31:0] grad [1024];
  logic [15:0] table_entry [256];

  function automatic logic [31:0] dot(logic [15:0] x [], int d);
    logic [31:0] partial [8][4];
    logic [31:0] lane_sum [8];
    logic [31:0] product;
    int          passes;
    int          j;

    foreach (partial[l, c]) begin
      partial[l][c] = 32'd0;
    end
    passes = (d + LANES - 1) / LANES;
    for (int c = 0; c < passes; c++) begin
      for (int l = 0; l < LANES; l++) begin
        j = LANES * c + l;
        product = j < d ? bf16_mul(weight[j], x[j]) : 32'd0;
        partial[l][c % 4] = fp32_add(partial[l][c % 4], product);
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (l < LANES) begin
        lane_sum[l] = fp32_add(fp32_add(partial[l][0], partial[l][1]), fp32_add(partial[l][2], partial[l][3]));
      end else begin
        lane_sum[l] = 32'd0;
      end
    end
    return fp32_add(fp32_add(fp32_add(lane_sum[0], lane_sum[1]), fp32_add(lane_sum[2], lane_sum[3])),
                    fp32_add(fp32_add(lane_sum[4], lane_sum[5]), fp32_add(lane_sum[6], lane_sum[7])));
  endfunction

  function automatic void reference_sample(logic [15:0] sample [], int d, logic [15:0] scale);
    logic [15:0] x [];
    logic [15:0] label;
    logic [31:0] z;
    logic [31:0] error;
    logic [15:0] s;

    x = sample;
    label = x[d - 1];
    x[d - 1] = ONE;
    z = dot(x, d);
    error = fp32_add(bf16_to_fp32(table_entry[sigmoid_index(z)]), bf16_to_fp32(label) ^ 32'h8000_0000);
    s = bf16_round(bf16_mul(scale, bf16_round(error)));
    for (int j = 0; j < d; j++) begin
      grad[j] = fp32_add(grad[j], bf16_mul(s, x[j]));
    end
  endfunction

  // STIMULUS
  function automatic logic [15:0] random_bf16(int low, int high);
    if ($urandom_range(0, 15) == 0) begin
      return 16'd0;
    end
    return {1'($urandom), 8'($urandom_range(low, high)), 7'($urandom)};
  endfunction

  function automatic logic [29:0] descriptor(logic [1:0] kind, int lines, int features, logic [15:0] scale);
    return {kind, 7'(lines), 5'(features), scale};
  endfunction

  task automatic load_weights();
    logic [255:0] word;
    for (int w = 0; w < 64; w++) begin
      for (int e = 0; e < 16; e++) begin
        weight[16 * w + e] = random_bf16(118, 127);
        word[16 * e +: 16] = weight[16 * w + e];
      end
      stream.push_back(word);
    end
    descriptors.push_back(descriptor(LOAD_WEIGHTS, 32, 0, 16'd0));
  endtask

  task automatic clear_grad();
    foreach (grad[j]) begin
      grad[j] = 32'd0;
    end
    descriptors.push_back(descriptor(CLEAR_GRAD, 0, 0, 16'd0));
  endtask

  // Samples of one READ_SAMPLES operation; the lines of an operation are at most 127.
  task automatic read_samples(int features, int samples, logic [15:0] scale);
    int           d;
    logic [15:0]  x [];
    logic [255:0] word;

    d = 32 * (features + 1);
    for (int n = 0; n < samples; n++) begin
      x = new[d];
      for (int j = 0; j < d; j++) begin
        x[j] = random_bf16(116, 130);
      end
      x[d - 1] = $urandom_range(0, 1) ? ONE : 16'd0;
      for (int w = 0; w < d / 16; w++) begin
        for (int e = 0; e < 16; e++) begin
          word[16 * e +: 16] = x[16 * w + e];
        end
        stream.push_back(word);
      end
      reference_sample(x, d, scale);
    end
    descriptors.push_back(descriptor(READ_SAMPLES, samples * d / 32, features, scale));
  endtask

  task automatic wait_quiet(int limit);
    int start;
    start = cycle;
    while (descriptors.size() > 0 || stream.size() > 0 || array_busy) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("time-out");
        $display("MAC FAIL");
        $finish;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_grad(string name);
    int bad;
    results.delete();
    descriptors.push_back(descriptor(WRITE_GRAD, 0, 0, 16'd0));
    wait_quiet(20000);
    if (results.size() != 256) begin
      fail($sformatf("%s: %0d result words", name, results.size()));
      return;
    end
    bad = 0;
    for (int j = 0; j < 1024; j++) begin
      if (results[j / 4][32 * (j % 4) +: 32] !== grad[j]) begin
        if (bad < 4) begin
          fail($sformatf("%s: g[%0d] is %h, expected %h", name, j, results[j / 4][32 * (j % 4) +: 32], grad[j]));
        end
        bad++;
      end
    end
    $display("MAC CHECK %s: %0d of 1024 gradient values differ", name, bad);
    if (bad > 0) begin
      errors++;
    end
  endtask

  // GRADIENT ACCESSES
  // In a sample's update pass each gradient word of the sample is read once
  // and written once, and the write comes before the next pass reads it.
  int reads [128];
  int writes [128];
  int read_cycle [128];
  int max_distance = 0;
  int min_reread = 1000;
  int last_read [128];

  initial begin
    foreach (reads[a]) begin
      reads[a] = 0;
      writes[a] = 0;
      last_read[a] = -1000;
    end
  end

  always @(posedge clk) begin
    if (!rst && dut.u_sequencer.grad_fetch) begin
      reads[dut.grad_raddr]++;
      if (reads[dut.grad_raddr] != writes[dut.grad_raddr] + 1) begin
        fail($sformatf("gradient word %0d read again before its write", dut.grad_raddr));
      end
      if (cycle - last_read[dut.grad_raddr] < min_reread) begin
        min_reread = cycle - last_read[dut.grad_raddr];
      end
      last_read[dut.grad_raddr] = cycle;
      read_cycle[dut.grad_raddr] = cycle;
    end
    if (!rst && dut.grad_we) begin
      writes[dut.grad_waddr]++;
      if (writes[dut.grad_waddr] != reads[dut.grad_waddr]) begin
        fail($sformatf("gradient word %0d written without its read", dut.grad_waddr));
      end
      if (cycle - read_cycle[dut.grad_waddr] > max_distance) begin
        max_distance = cycle - read_cycle[dut.grad_waddr];
      end
    end
  end

  // PASS TIMING
  // Cycles from a sample's dot start to its update start, and the FIFO words
  // that the array holds between its claim and the update pass's release.
  int dot_starts [$];
  int lag_low = 1000;
  int lag_high = 0;
  int claimed_peak = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_sequencer.dot_go) begin
      dot_starts.push_back(cycle);
    end
    if (!rst && dut.u_sequencer.upd_go) begin
      if (dot_starts.size() == 0) begin
        fail("update pass without a dot pass");
      end else begin
        lag_low = cycle - dot_starts[0] < lag_low ? cycle - dot_starts[0] : lag_low;
        lag_high = cycle - dot_starts[0] > lag_high ? cycle - dot_starts[0] : lag_high;
        void'(dot_starts.pop_front());
      end
    end
    if (dut.u_sequencer.claimed > claimed_peak) begin
      claimed_peak = dut.u_sequencer.claimed;
    end
  end

  // RATE
  // Lines x 32 / (cycles x LANES) over the releases of the middle samples.
  task automatic measure_rate(int features, int samples);
    int d;
    int words;
    int first;
    int last;
    int from_cycle;
    int to_cycle;
    real rate;

    d = 32 * (features + 1);
    words = d / 16;
    push_rate = 1.0;
    lag_low = 1000;
    lag_high = 0;
    claimed_peak = 0;
    first = released + 2 * words;
    last = released + (samples - 2) * words;
    for (int n = 0; n < samples; n += 96 / (d / 32)) begin
      read_samples(features, samples - n < 96 / (d / 32) ? samples - n : 96 / (d / 32), 16'h3c00);
    end
    while (released < first) begin
      @(posedge clk);
    end
    from_cycle = cycle;
    while (released < last) begin
      @(posedge clk);
    end
    to_cycle = cycle;
    rate = real'(last - first) / 2.0 * 32.0 / (real'(to_cycle - from_cycle) * real'(LANES));
    $display("MAC RATE d=%0d lanes=%0d lines=%0d cycles=%0d rate=%.3f", d, LANES, (last - first) / 2,
             to_cycle - from_cycle, rate);
    wait_quiet(100000);
    $display("MAC TIMING d=%0d lanes=%0d P=%0d update start %0d to %0d cycles after dot start, %0d words held",
             d, LANES, (d + LANES - 1) / LANES, lag_low, lag_high, claimed_peak);
  endtask

  // RUN
  initial begin
    foreach (table_entry[k]) begin
      table_entry[k] = sigmoid_entry(k);
    end
    foreach (grad[j]) begin
      grad[j] = 32'd0;
    end
    rst = 1'b1;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    // Arithmetic at every d from 64 to 256, then 512 and 1,024.
    load_weights();
    clear_grad();
    for (int f = 1; f <= 7; f++) begin
      read_samples(f, 3, random_bf16(120, 127));
    end
    wait_quiet(100000);
    check_grad("d 64 to 256");

    clear_grad();
    read_samples(15, 3, random_bf16(120, 127));
    read_samples(31, 3, random_bf16(120, 127));
    read_samples(1, 2, random_bf16(120, 127));
    wait_quiet(100000);
    check_grad("d 512 and 1024");

    // Back-to-back samples with the FIFO kept full, at the rate's d.
    clear_grad();
    for (int f = 1; f <= 7; f++) begin
      measure_rate(f, 12);
    end
    measure_rate(15, 8);
    measure_rate(31, 6);
    check_grad("rate runs");

    // Arrivals at 97% of the array's line rate, one word at a time.
    clear_grad();
    load_weights();
    wait_quiet(100000);
    peak_held = 0;
    push_rate = 0.97 * real'(LANES) / 16.0;
    read_samples(7, 7, 16'h3c00);
    read_samples(7, 7, 16'h3c00);
    read_samples(7, 7, 16'h3c00);
    wait_quiet(100000);
    $display("MAC OCCUPANCY d=256 lanes=%0d arrival=0.97 peak=%0d words", LANES, peak_held);
    push_rate = 1.0;
    check_grad("paced d 256");

    $display("MAC LOOP lanes=%0d read-to-write %0d cycles, rereads at least %0d cycles apart", LANES, max_distance,
             min_reread);
    if (errors == 0) begin
      $display("MAC PASS");
    end else begin
      $display("MAC FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("MAC FAIL watchdog");
    $finish;
  end

endmodule
