// Testbench of the clock controllers.
`timescale 1ps/1ps
module occ_tb;

  localparam int MC_PS = 1176;
  localparam int MAC_PS = 1000;
  localparam int REG_PS = 10000;
  localparam int SCAN_PS = 10000;
  localparam int ROUNDS = 6;
  localparam int TRIGGERS = 4;

  logic clk_mc = 0;
  logic clk_mac = 0;
  logic clk_reg = 0;
  logic clk_scan = 0;
  logic test_mode = 1;                                     // falls at 1 ps, with scan_en
  logic scan_en = 1;
  logic capture_trigger = 0;

  logic clk_mc_out;
  logic clk_mac_out;
  logic clk_reg_out;

  // CLOCKS
  // Each clock starts at its own random phase. clk_scan stays low from power-up
  // until the sequence starts it.
  bit scan_running = 0;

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
    int phase;
    phase = $urandom_range(SCAN_PS - 1);
    wait (scan_running);
    #(phase);
    forever #(SCAN_PS / 2) clk_scan = ~clk_scan;
  end

  // DESIGN
`ifdef NETLIST
  // The whole block, with the controller outputs reached by the paths given at compile time.
  logic [39:0] scan_out;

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
    .capture_trigger (capture_trigger),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  assign clk_mc_out = `PROBE_MC;
  assign clk_mac_out = `PROBE_MAC;
  assign clk_reg_out = `PROBE_REG;
`else
  occ u_occ_mc (
    .clk_func        (clk_mc),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .capture_trigger (capture_trigger),
    .clk_out         (clk_mc_out)
  );

  occ u_occ_mac (
    .clk_func        (clk_mac),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .capture_trigger (capture_trigger),
    .clk_out         (clk_mac_out)
  );

  clock_mux u_clkmux_reg (
    .clk_func  (clk_reg),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .rst_n     (1'b0),
    .clk_out   (clk_reg_out),
    .rst       ()
  );

  // SCAN SIDES AT POWER-UP
  // Until clk_scan runs, the scan-side flops keep their power-up values. Each
  // starts at the value that holds the scan side open longest: the scan gates
  // enabled, test mode and parking seen, and the register mux's functional
  // gate seen closed. The netlist starts them at X instead.
  initial begin
    force u_occ_mc.scan_open = 1'b1;
    force u_occ_mc.u_sync_test_mode_scan.meta = 1'b1;
    force u_occ_mc.u_sync_test_mode_scan.q = 1'b1;
    force u_occ_mc.u_sync_scan_en_scan.meta = 1'b1;
    force u_occ_mc.u_sync_scan_en_scan.q = 1'b1;
    force u_occ_mc.u_sync_parked.meta = 1'b1;
    force u_occ_mc.u_sync_parked.q = 1'b1;
    force u_occ_mac.scan_open = 1'b1;
    force u_occ_mac.u_sync_test_mode_scan.meta = 1'b1;
    force u_occ_mac.u_sync_test_mode_scan.q = 1'b1;
    force u_occ_mac.u_sync_scan_en_scan.meta = 1'b1;
    force u_occ_mac.u_sync_scan_en_scan.q = 1'b1;
    force u_occ_mac.u_sync_parked.meta = 1'b1;
    force u_occ_mac.u_sync_parked.q = 1'b1;
    force u_clkmux_reg.scan_open = 1'b1;
    force u_clkmux_reg.u_sync_test_mode_scan.meta = 1'b1;
    force u_clkmux_reg.u_sync_test_mode_scan.q = 1'b1;
    force u_clkmux_reg.u_sync_func_on.meta = 1'b0;
    force u_clkmux_reg.u_sync_func_on.q = 1'b0;
    #1;
    release u_occ_mc.scan_open;
    release u_occ_mc.u_sync_test_mode_scan.meta;
    release u_occ_mc.u_sync_test_mode_scan.q;
    release u_occ_mc.u_sync_scan_en_scan.meta;
    release u_occ_mc.u_sync_scan_en_scan.q;
    release u_occ_mc.u_sync_parked.meta;
    release u_occ_mc.u_sync_parked.q;
    release u_occ_mac.scan_open;
    release u_occ_mac.u_sync_test_mode_scan.meta;
    release u_occ_mac.u_sync_test_mode_scan.q;
    release u_occ_mac.u_sync_scan_en_scan.meta;
    release u_occ_mac.u_sync_scan_en_scan.q;
    release u_occ_mac.u_sync_parked.meta;
    release u_occ_mac.u_sync_parked.q;
    release u_clkmux_reg.scan_open;
    release u_clkmux_reg.u_sync_test_mode_scan.meta;
    release u_clkmux_reg.u_sync_test_mode_scan.q;
    release u_clkmux_reg.u_sync_func_on.meta;
    release u_clkmux_reg.u_sync_func_on.q;
  end
`endif

  // CHECKERS
  occ_check #(.NAME("clk_mc"), .FUNC_PS(MC_PS), .SCAN_PS(SCAN_PS)) u_check_mc (.clk(clk_mc_out));
  occ_check #(.NAME("clk_mac"), .FUNC_PS(MAC_PS), .SCAN_PS(SCAN_PS)) u_check_mac (.clk(clk_mac_out));
  occ_check #(.NAME("clk_reg"), .FUNC_PS(REG_PS), .SCAN_PS(SCAN_PS)) u_check_reg (.clk(clk_reg_out));

  task automatic mark_fast(input int expected);
    u_check_mc.mark(expected);
    u_check_mac.mark(expected);
  endtask

  // Random offset so that each switch meets the clocks at another phase.
  task automatic settle(input int ns);
    #(ns * 1000 + $urandom_range(SCAN_PS));
  endtask

  // Functional mode: both fast clocks run free, the register clock is clk_reg.
  task automatic check_func();
    settle(60);
    mark_fast(-1);
    u_check_reg.mark(-1);
    #200ns;
    u_check_mc.expect_at_least(200000 / MC_PS - 1);
    u_check_mac.expect_at_least(200000 / MAC_PS - 1);
    u_check_reg.expect_at_least(200000 / REG_PS - 1);
  endtask

  // Capture: nothing while idle, then exactly two pulses per trigger edge.
  task automatic check_capture();
    settle(60);
    mark_fast(-1);
    #50ns;
    mark_fast(0);
    for (int i = 0; i < TRIGGERS; i++) begin
      capture_trigger = 1;
      #($urandom_range(60000, 30000));
      mark_fast(2);
      capture_trigger = 0;
      #($urandom_range(60000, 30000));
      mark_fast(0);
    end
  endtask

  // Shift: every controlled clock is clk_scan.
  task automatic check_shift();
    settle(100);
    mark_fast(-1);
    u_check_reg.mark(-1);
    #300ns;
    u_check_mc.expect_at_least(300000 / SCAN_PS - 1);
    u_check_mac.expect_at_least(300000 / SCAN_PS - 1);
    u_check_reg.expect_at_least(300000 / SCAN_PS - 1);
  endtask

  initial begin
    check_func();

    // Capture with clk_scan never run since power-up, then the register mux
    // as clk_scan starts at or just after the rise of test_mode.
    test_mode = 1;
    check_capture();
    test_mode = 0;
    check_func();
    test_mode = 1;
    scan_running = 1;
    u_check_reg.mark(-1);
    check_capture();
    u_check_reg.expect_at_least(250000 / SCAN_PS);

    for (int round = 0; round < ROUNDS; round++) begin
      if (round > 0) begin
        test_mode = 1;
        check_capture();
      end
      scan_en = 1;
      check_shift();
      scan_en = 0;
      check_capture();
      test_mode = 0;
      check_func();
    end

    if (u_check_mc.errors + u_check_mac.errors + u_check_reg.errors == 0) begin
      $display("OCC PASS: %0d pulse pairs on clk_mc, %0d on clk_mac, %0d mode switches",
               u_check_mc.pairs, u_check_mac.pairs, 4 * ROUNDS + 2);
    end else begin
      $display("OCC FAIL: %0d errors", u_check_mc.errors + u_check_mac.errors + u_check_reg.errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $error("watchdog expired");
    $finish;
  end

  // The test pins fall at 1 ps, after the scan sides' values are put in, so that
  // a clear from the pins acts on those values as it would in silicon. This
  // process comes last, so that the random phases of the others stay.
  initial begin
    #1;
    test_mode = 0;
    scan_en = 0;
  end

endmodule
