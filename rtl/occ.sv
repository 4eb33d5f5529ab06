// On-chip clock controller of one fast clock domain.
module occ (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_trigger,
  output logic clk_out
);

  logic scan_open;

  // FUNCTIONAL SIDE
  logic test_mode_func;
  logic scan_en_func;
  logic scan_on_func;
  logic trigger_func;

  sync_2ff u_sync_test_mode_func (
    .clk (clk_func),
    .rst (1'b0),
    .d   (test_mode),
    .q   (test_mode_func)
  );

  sync_2ff u_sync_scan_en_func (
    .clk (clk_func),
    .rst (1'b0),
    .d   (scan_en),
    .q   (scan_en_func)
  );

  sync_2ff u_sync_scan_on_func (
    .clk (clk_func),
    .rst (1'b0),
    .d   (scan_open),
    .q   (scan_on_func)
  );

  sync_2ff u_sync_trigger (
    .clk (clk_func),
    .rst (1'b0),
    .d   (capture_trigger),
    .q   (trigger_func)
  );

  // Capture pulse counter
  // A trigger edge loads 2, and the gate stays open while the count is not 0,
  // which passes exactly two rising edges. Outside capture the count is held
  // at 0, which also clears it after power-up without a reset.
  logic       capture_mode;
  logic       trigger_last;
  logic       trigger_rise;
  logic [1:0] pulse_count;
  logic [1:0] pulse_count_next;
  logic       func_open;
  logic       func_parked;

  assign capture_mode = test_mode_func & ~scan_en_func & ~scan_on_func;
  assign trigger_rise = trigger_func & ~trigger_last;

  always_comb begin
    if (!capture_mode) begin
      pulse_count_next = 2'd0;
    end else if (pulse_count != 2'd0) begin
      pulse_count_next = pulse_count - 2'd1;
    end else if (trigger_rise) begin
      pulse_count_next = 2'd2;
    end else begin
      pulse_count_next = 2'd0;
    end
  end

  // With test_mode low the gate opens without waiting for the scan side,
  // because clk_scan may be stopped in functional operation.
  always_ff @(posedge clk_func) begin
    trigger_last <= trigger_func;
    pulse_count <= pulse_count_next;
    func_open <= ~test_mode_func | (pulse_count_next != 2'd0);
    func_parked <= test_mode_func & scan_en_func;
  end

  logic clk_func_gated;

  clock_gate u_func_gate (
    .clk         (clk_func),
    .enable      (func_open),
    .test_enable (1'b0),
    .gated_clk   (clk_func_gated)
  );

  // SCAN SIDE
  // The scan gate opens only after the functional side has parked. Its enable
  // is also cut by the pins directly, so that the scan clock stops at its next
  // low phase when scan_en or test_mode falls, before the functional side opens.
  // clk_scan may never have run, so these flops are cleared without a clock
  // while scan_en is low, and every shift starts from a closed scan side.
  logic scan_clear;
  logic test_mode_scan;
  logic scan_en_scan;
  logic parked_scan;

  assign scan_clear = ~scan_en;

  sync_2ff_clear u_sync_test_mode_scan (
    .clk   (clk_scan),
    .clear (scan_clear),
    .d     (test_mode),
    .q     (test_mode_scan)
  );

  sync_2ff_clear u_sync_scan_en_scan (
    .clk   (clk_scan),
    .clear (scan_clear),
    .d     (scan_en),
    .q     (scan_en_scan)
  );

  sync_2ff_clear u_sync_parked (
    .clk   (clk_scan),
    .clear (scan_clear),
    .d     (func_parked),
    .q     (parked_scan)
  );

  always_ff @(posedge clk_scan or posedge scan_clear) begin
    if (scan_clear) begin
      scan_open <= 1'b0;
    end else begin
      scan_open <= test_mode_scan & scan_en_scan & parked_scan;
    end
  end

  logic clk_scan_gated;

  clock_gate u_scan_gate (
    .clk         (clk_scan),
    .enable      (scan_open & test_mode & scan_en),
    .test_enable (1'b0),
    .gated_clk   (clk_scan_gated)
  );

  // OUTPUT
  clock_or u_or (
    .clk_a   (clk_func_gated),
    .clk_b   (clk_scan_gated),
    .clk_out (clk_out)
  );

endmodule
