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
  logic test_mode = 0;
  logic scan_en = 0;
  logic capture_trigger = 0;

  logic clk_mc_out;
  logic clk_mac_out;
  logic clk_reg_out;

  // CLOCKS
  // Each clock starts at its own random phase.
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
    #($urandom_range(SCAN_PS - 1));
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
    .clk_out   (clk_reg_out)
  );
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
    for (int round = 0; round < ROUNDS; round++) begin
      test_mode = 1;
      check_capture();
      scan_en = 1;
      check_shift();
      scan_en = 0;
      check_capture();
      test_mode = 0;
      check_func();
    end

    if (u_check_mc.errors + u_check_mac.errors + u_check_reg.errors == 0) begin
      $display("OCC PASS: %0d pulse pairs on clk_mc, %0d on clk_mac, %0d mode switches",
               u_check_mc.pairs, u_check_mac.pairs, 4 * ROUNDS);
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

endmodule
