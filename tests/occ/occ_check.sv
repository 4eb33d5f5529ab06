// Pulse checker for one controlled clock in the OCC testbench.
`timescale 1ps/1ps
module occ_check #(
  parameter string NAME = "clk",
  parameter int FUNC_PS = 1000,
  parameter int SCAN_PS = 10000
) (
  input logic clk
);

  localparam time TOLERANCE_PS = 2;

  int   rises;
  int   errors;
  int   pairs;
  time  last_rise;
  time  last_fall;
  bit   seen_rise;
  bit   seen_fall;

  initial begin
    rises = 0;
    errors = 0;
    pairs = 0;
    seen_rise = 0;
    seen_fall = 0;
  end

  function automatic bit near(time value, time target);
    return (value + TOLERANCE_PS >= target) && (value <= target + TOLERANCE_PS);
  endfunction

  // Every high phase must be a whole pulse of one source, and no low phase
  // may be shorter than the faster source's.
  always @(posedge clk) begin
    if (seen_fall && ($time - last_fall + TOLERANCE_PS < FUNC_PS / 2)) begin
      $error("%s: low phase of %0t ps ends at %0t", NAME, $time - last_fall, $time);
      errors++;
    end
    last_rise = $time;
    seen_rise = 1;
    rises++;
  end

  always @(negedge clk) begin
    if (seen_rise && !near($time - last_rise, FUNC_PS / 2) && !near($time - last_rise, SCAN_PS / 2)) begin
      $error("%s: high phase of %0t ps ends at %0t", NAME, $time - last_rise, $time);
      errors++;
    end
    last_fall = $time;
    seen_fall = 1;
  end

  // Rising edges since the last mark; a negative expectation only restarts the count.
  task automatic mark(input int expected);
    if (expected >= 0 && rises != expected) begin
      $error("%s: %0d rising edges where %0d were expected, at %0t", NAME, rises, expected, $time);
      errors++;
    end
    if (expected == 2) begin
      pairs++;
    end
    rises = 0;
  endtask

  task automatic expect_at_least(input int expected);
    if (rises < expected) begin
      $error("%s: %0d rising edges where at least %0d were expected, at %0t", NAME, rises, expected, $time);
      errors++;
    end
    if (expected == 2) begin
      pairs++;
    end
    rises = 0;
  endtask

endmodule
