// Testbench of hoki_nda for the directed protocol, reset and test-mode cases.
module hoki_nda_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;

  `include "hoki_nda_bench.svh"

  // SHIFT MODE BEFORE THE RUN
  // With +shift_first the block goes through capture into shift once its
  // resets are done, and an ARM_READ with nothing pushed is written there. Its
  // acknowledgement and its ARM_ERROR both come from clk_mc, which in shift
  // runs on clk_scan through its clock controller.
  localparam int SHIFT_ACK_LIMIT = 64;                     // clk_reg cycles

  bit shift_waiting = 0;
  int shift_waited = 0;

  always @(negedge clk_reg) begin
    if (shift_waiting && !finished) begin
      shift_waited++;
      if (shift_waited == SHIFT_ACK_LIMIT)
        fail($sformatf("shift: no reg_ack for ARM_READ within %0d clk_reg cycles", SHIFT_ACK_LIMIT));
    end
  end

  initial begin
    bit accepted;
    if ($test$plusargs("shift_first")) begin
      // start_up holds the named run until cycle checks_from, and the pins
      // are not compared before it. Their values in test mode are not
      // specified, so the window is kept open until shift has been left.
      checks_from = 64'h7FFF_FFFF;
      while (cycle < 80)
        @(posedge clk_mc);

      // capture, then shift
      @(negedge clk_reg);
      test_mode = 1;
      settle_reg(8);
      scan_en = 1;
      settle_reg(8);

      // arm in shift
      shift_waited = 0;
      shift_waiting = 1;
      arm(0, accepted);
      shift_waiting = 0;
      if (accepted)
        fail("shift: the replica accepts an ARM_READ with nothing pushed");
      $display("NOTE shift: ARM_READ acknowledged after %0d clk_reg cycles", shift_waited);

      // back through capture to functional mode
      scan_en = 0;
      settle_reg(8);
      test_mode = 0;
      settle_reg(8);
      rdata_watch = 1;
      expect_status(16'hFF7F, 16'h1040, "shift: STATUS after the refused arm");
      clear_errors();
      checks_from = cycle + 2;
    end
  end

endmodule
