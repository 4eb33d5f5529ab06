// Scan shift testbench that measures every chain of the netlist by flushing it.
`timescale 1ps/1ps
module scan_tb;

  localparam int CHAINS = 40;
  localparam int MAX_LENGTH = 400;
  localparam int SEARCH = 700;            // longest chain the flush can still measure
  localparam int PATTERN = 1000;          // bits compared after each chain's flush
  localparam int CYCLES = SEARCH + PATTERN;
  localparam int PREAMBLE = 20;           // shift cycles before the pattern starts
  localparam int SWING = 64;              // 0011 part of the pattern
  localparam int WALK = 17 * 16;          // walking-one part of the pattern

  localparam int MC_PS = 1176;
  localparam int MAC_PS = 1000;
  localparam int REG_PS = 10000;
  localparam int SCAN_PS = 10000;

  logic clk_mc = 0;
  logic clk_mac = 0;
  logic clk_reg = 0;
  logic clk_scan = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit   pattern [CHAINS][CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  // CLOCKS
  // The functional clocks keep running in shift, at a random phase of their own.
  initial begin
    #($urandom_range(MC_PS - 1));
    forever #(MC_PS / 2) clk_mc = ~clk_mc;
  end

  initial begin
    #($urandom_range(MAC_PS - 1));
    forever #(MAC_PS / 2) clk_mac = ~clk_mac;
  end

  initial begin
    #($urandom_range(REG_PS - 1));
    forever #(REG_PS / 2) clk_reg = ~clk_reg;
  end

  initial begin
    forever #(SCAN_PS / 2) clk_scan = ~clk_scan;
  end

  // DESIGN
  hoki_nda dut (
    .clk_mc          (clk_mc),
    .rst_mc_n        (1'b0),
    .snoop_valid     ('0),
    .snoop_cmd       ('0),
    .snoop_rank      ('0),
    .snoop_bank      ('0),
    .snoop_row       ('0),
    .snoop_col       ('0),
    .accel_valid     (),
    .accel_cmd       (),
    .accel_rank      (),
    .accel_bank      (),
    .accel_row       (),
    .accel_col       (),
    .rank0_rd_data   ('0),
    .rank0_rd_valid  (1'b0),
    .rank1_rd_data   ('0),
    .rank1_rd_valid  (1'b0),
    .rank0_wr_data   (),
    .rank0_wr_valid  (),
    .rank1_wr_data   (),
    .rank1_wr_valid  (),
    .clk_mac         (clk_mac),
    .rst_mac_n       (1'b0),
    .clk_reg         (clk_reg),
    .rst_reg_n       (1'b0),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       (),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .capture_trigger (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PATTERNS
  // Each chain gets a pattern of its own, so that a chain reaching the wrong output fails too.
  task automatic make_patterns(input int unsigned seed);
    int unsigned state;
    for (int k = 0; k < CHAINS; k++) begin
      state = seed ^ (32'h9e37_79b9 * (k + 1));
      if (state == 0) state = 1;
      for (int t = 0; t < CYCLES; t++) begin
        if (t < SWING) begin
          pattern[k][t] = ((t + k) >> 1) & 1;
        end else if (t < SWING + WALK) begin
          pattern[k][t] = ((t - SWING) % 17) == (k % 17);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[k][t] = state[0];
        end
      end
    end
  endtask

  // ANALYSIS
  // A chain of length L with inversion parity p shows, at every sample t >= L, the bit
  // that went in L samples earlier, xor p. Exactly one pair (L, p) may fit.
  function automatic bit fits(int k, int length, bit parity);
    for (int t = length; t < CYCLES; t++) begin
      if (observed[t][k] !== (pattern[k][t - length] ^ parity)) return 0;
    end
    return 1;
  endfunction

  int lengths [CHAINS];
  int failures = 0;
  int total = 0;
  int longest = 0;

  task automatic analyse(input int expected_flops);
    int fitting;
    int unknown;
    bit parity;
    for (int k = 0; k < CHAINS; k++) begin
      fitting = 0;
      lengths[k] = 0;
      for (int length = 1; length <= SEARCH; length++) begin
        for (int p = 0; p < 2; p++) begin
          if (fits(k, length, p[0])) begin
            fitting++;
            if (fitting == 1) begin
              lengths[k] = length;
              parity = p[0];
            end
          end
        end
      end

      unknown = 0;
      for (int t = MAX_LENGTH + PREAMBLE; t < CYCLES; t++) begin
        if ($isunknown(observed[t][k])) unknown++;
      end

      if (fitting == 0) begin
        $display("chain %2d FAIL: pattern never appears, %0d unknown samples after cycle %0d",
                 k, unknown, MAX_LENGTH + PREAMBLE);
        failures++;
      end else if (fitting > 1) begin
        $display("chain %2d FAIL: %0d lengths fit the output", k, fitting);
        failures++;
      end else begin
        $display("chain %2d length %3d %s%s", k, lengths[k], parity ? "inverting" : "non-inverting",
                 lengths[k] > MAX_LENGTH ? " FAIL: longer than the limit" : "");
        if (lengths[k] > MAX_LENGTH) failures++;
        total += lengths[k];
        if (lengths[k] > longest) longest = lengths[k];
      end
    end

    if (expected_flops < 0) begin
      $display("FAIL: the scan flop count of the netlist was not given (+scan_flops=N)");
      failures++;
    end else if (failures == 0 && total != expected_flops) begin
      $display("FAIL: the chains hold %0d flops and the netlist has %0d scan flops", total, expected_flops);
      failures++;
    end
  endtask

  // SEQUENCE
  // Shift is entered through capture, as in test: test_mode first, then scan_en. The
  // preamble lets both controllers open their scan gates before the measured samples.
  int unsigned seed;
  int expected_flops;

  initial begin
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scan_flops=%d", expected_flops)) expected_flops = -1;
    make_patterns(seed);

    #300ns;
    @(negedge clk_scan) test_mode = 1;
    #200ns;
    @(negedge clk_scan) scan_en = 1;
    repeat (PREAMBLE) @(negedge clk_scan);

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk_scan);
      observed[t] = scan_out;
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][t];
    end

    analyse(expected_flops);
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, longest %0d", CHAINS, total, longest);
    end else begin
      $display("SCAN FAIL: %0d failed checks", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("SCAN FAIL: watchdog expired");
    $fatal(1, "watchdog expired");
  end

endmodule
