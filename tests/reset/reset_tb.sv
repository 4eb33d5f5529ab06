// Reset testbench: the netlist starts from X and must reach known control outputs.
`timescale 1ns/1ps
module reset_tb;

  localparam realtime MC_NS = 1.1765;
  localparam realtime MAC_NS = 1.0;
  localparam realtime REG_NS = 10.0;
  localparam realtime SCAN_NS = 10.0;
  localparam realtime RESET_NS = 300.0;   // 255 clk_mc, 300 clk_mac and 30 clk_reg cycles
  localparam realtime SETTLE_NS = 150.0;  // controllers open and the synchronizers assert
  localparam realtime RUN_NS = 1500.0;

  logic clk_mc = 0;
  logic clk_mac = 0;
  logic clk_reg = 0;
  logic clk_scan = 0;
  logic rst_mc_n = 0;
  logic rst_mac_n = 0;
  logic rst_reg_n = 0;

  logic [3:0]  accel_valid;
  logic [15:0] accel_cmd;
  logic [3:0]  accel_rank;
  logic [19:0] accel_bank;
  logic [71:0] accel_row;
  logic [43:0] accel_col;
  logic        rank0_wr_valid;
  logic        rank1_wr_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [39:0] scan_out;

  // CLOCKS
  // clk_scan may be stopped in functional operation, and is unless +scan_clock is given.
  initial begin
    #($urandom_range(1000) * MC_NS / 1000.0);
    forever #(MC_NS / 2) clk_mc = ~clk_mc;
  end

  initial begin
    #($urandom_range(1000) * MAC_NS / 1000.0);
    forever #(MAC_NS / 2) clk_mac = ~clk_mac;
  end

  initial begin
    #($urandom_range(1000) * REG_NS / 1000.0);
    forever #(REG_NS / 2) clk_reg = ~clk_reg;
  end

  initial begin
    if ($test$plusargs("scan_clock")) begin
      forever #(SCAN_NS / 2) clk_scan = ~clk_scan;
    end
  end

  // DESIGN
  hoki_nda dut (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .snoop_valid     ('0),
    .snoop_cmd       ('0),
    .snoop_rank      ('0),
    .snoop_bank      ('0),
    .snoop_row       ('0),
    .snoop_col       ('0),
    .accel_valid     (accel_valid),
    .accel_cmd       (accel_cmd),
    .accel_rank      (accel_rank),
    .accel_bank      (accel_bank),
    .accel_row       (accel_row),
    .accel_col       (accel_col),
    .rank0_rd_data   ('0),
    .rank0_rd_valid  (1'b0),
    .rank1_rd_data   ('0),
    .rank1_rd_valid  (1'b0),
    .rank0_wr_data   (),
    .rank0_wr_valid  (rank0_wr_valid),
    .rank1_wr_data   (),
    .rank1_wr_valid  (rank1_wr_valid),
    .clk_mac         (clk_mac),
    .rst_mac_n       (rst_mac_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_scan        (clk_scan),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .capture_trigger (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // CHECKS
  // Phase 0 is the end of reset, phase 1 the run after it. For each output bit the first
  // sample that is unknown or not 0 is kept, since no batch and no register access is made.
  localparam int PHASES = 2;
  localparam string PHASE_NAME [PHASES] = '{"in reset", "after reset"};

  bit      checking [PHASES];
  realtime unknown_at [PHASES][string][int];
  realtime nonzero_at [PHASES][string][int];
  int      samples [PHASES];

  task automatic check(input int phase, input string name, input int width, input logic [255:0] value);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (!unknown_at[phase].exists(name) || !unknown_at[phase][name].exists(bit_index)) begin
          unknown_at[phase][name][bit_index] = $realtime;
        end
      end else if (value[bit_index] !== 1'b0) begin
        if (!nonzero_at[phase].exists(name) || !nonzero_at[phase][name].exists(bit_index)) begin
          nonzero_at[phase][name][bit_index] = $realtime;
        end
      end
    end
  endtask

  function automatic int phase_now();
    return checking[1] ? 1 : checking[0] ? 0 : -1;
  endfunction

  always @(negedge clk_mc) begin
    automatic int phase = phase_now();
    if (phase >= 0) begin
      check(phase, "accel_valid", 4, accel_valid);
      check(phase, "accel_cmd", 16, accel_cmd);
      check(phase, "accel_rank", 4, accel_rank);
      check(phase, "accel_bank", 20, accel_bank);
      check(phase, "accel_row", 72, accel_row);
      check(phase, "accel_col", 44, accel_col);
      check(phase, "rank0_wr_valid", 1, rank0_wr_valid);
      check(phase, "rank1_wr_valid", 1, rank1_wr_valid);
      samples[phase]++;
    end
  end

  always @(negedge clk_reg) begin
    automatic int phase = phase_now();
    if (phase >= 0) begin
      check(phase, "reg_ack", 1, reg_ack);
      check(phase, "reg_rdata", 32, reg_rdata);
    end
  end

  // Bits of one port as ranges, such as [71:64,3].
  function automatic string ranges(int bits [int]);
    string text = "";
    int high;
    int low;
    int keys [$];
    foreach (bits[index]) keys.push_back(index);
    keys.rsort();
    for (int i = 0; i < keys.size(); i = i + 1) begin
      high = keys[i];
      low = high;
      while (i + 1 < keys.size() && keys[i + 1] == low - 1) begin
        i = i + 1;
        low = keys[i];
      end
      text = {text, text == "" ? "" : ",", high == low ? $sformatf("%0d", high) : $sformatf("%0d:%0d", high, low)};
    end
    return {"[", text, "]"};
  endfunction

  // Returns the number of distinct output bits found in either phase.
  function automatic int report(input string what, input realtime found [PHASES][string][int]);
    bit counted [string];
    int bits [int];
    realtime first;
    for (int phase = 0; phase < PHASES; phase++) begin
      foreach (found[phase][name]) begin
        bits.delete();
        first = 0;
        foreach (found[phase][name][index]) begin
          bits[index] = 1;
          counted[$sformatf("%s[%0d]", name, index)] = 1;
          if (first == 0 || found[phase][name][index] < first) first = found[phase][name][index];
        end
        $display("%s %s: %s%s, first at %0.3f ns", what, PHASE_NAME[phase], name, ranges(bits), first);
      end
    end
    return counted.num();
  endfunction

  // SEQUENCE
  // A reset named by +inactive=NAME is never asserted, which the check must catch.
  string inactive;
  realtime release_at;
  int unknown;
  int nonzero;
  int unknown_at_start;

  initial begin
    if (!$value$plusargs("inactive=%s", inactive)) inactive = "";
    if (inactive == "rst_mc_n") rst_mc_n = 1;
    if (inactive == "rst_mac_n") rst_mac_n = 1;
    if (inactive == "rst_reg_n") rst_reg_n = 1;
    if (inactive != "") $display("reset %s is never asserted", inactive);

    // The outputs come from flops, so they must start unknown, or the run proves nothing.
    #(MC_NS * 2);
    unknown_at_start = $countbits({accel_valid, accel_cmd, accel_rank, accel_bank, accel_row, accel_col,
                                   rank0_wr_valid, rank1_wr_valid}, 1'bx, 1'bz);

    #(SETTLE_NS - MC_NS * 2);
    checking[0] = 1;
    #(RESET_NS - SETTLE_NS);

    // Each reset is released at its own random time within one clk_reg cycle.
    fork
      begin #($urandom_range(1000) * REG_NS / 1000.0) rst_mc_n = 1; end
      begin #($urandom_range(1000) * REG_NS / 1000.0) rst_mac_n = 1; end
      begin #($urandom_range(1000) * REG_NS / 1000.0) rst_reg_n = 1; end
    join
    release_at = $realtime;
    checking[0] = 0;
    checking[1] = 1;
    #(RUN_NS);
    checking[1] = 0;

    $display("reset released by %0.3f ns, %0d clk_mc samples in reset and %0d after",
             release_at, samples[0], samples[1]);
    unknown = report("unknown", unknown_at);
    nonzero = report("not 0", nonzero_at);
    $display("%0d of 162 clk_mc control bits unknown at %0.3f ns", unknown_at_start, MC_NS * 2);
    if (unknown_at_start == 0) begin
      $display("RESET FAIL: the outputs were known before any reset, so the run did not start from X");
    end else if (samples[0] == 0 || samples[1] == 0) begin
      $display("RESET FAIL: no samples taken");
    end else if (unknown + nonzero == 0) begin
      $display("RESET PASS: every control output known and 0 from %0.0f ns to %0.0f ns",
               SETTLE_NS, $realtime);
    end else begin
      $display("RESET FAIL: %0d output bits unknown, %0d not 0", unknown, nonzero);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RESET_NS + RUN_NS + 1000.0);
    $display("RESET FAIL: watchdog expired");
    $fatal(1, "watchdog expired");
  end

endmodule
