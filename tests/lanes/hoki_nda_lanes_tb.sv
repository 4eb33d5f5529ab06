// Testbench of hoki_nda built with fewer than 8 lanes, on the main bench's runs.
module hoki_nda_lanes_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = `BENCH_LANES;

  `include "hoki_nda_bench.svh"

  defparam dut.LANES = LANES;

  // A simulator that drops the defparam would run eight lanes against this model.
  initial begin
    if (dut.LANES != LANES)
      $fatal(1, "the design runs %0d lanes, the bench models %0d", dut.LANES, LANES);
  end

endmodule
