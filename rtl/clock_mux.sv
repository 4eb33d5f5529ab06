// Glitch-free clock mux of the register domain, clk_scan in test mode.
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_n,
  output logic clk_out,
  output logic rst
);

  // FUNCTIONAL SIDE
  logic test_mode_func;
  logic func_open;

  sync_2ff u_sync_test_mode_func (
    .clk (clk_func),
    .rst (1'b0),
    .d   (test_mode),
    .q   (test_mode_func)
  );

  always_ff @(posedge clk_func) begin
    func_open <= ~test_mode_func;
  end

  logic clk_func_gated;

  clock_gate u_func_gate (
    .clk         (clk_func),
    .enable      (func_open),
    .test_enable (1'b0),
    .gated_clk   (clk_func_gated)
  );

  // SCAN SIDE
  // Opens only once the functional gate is seen closed. test_mode also cuts
  // the enable directly, so the scan clock stops at its next low phase when
  // test mode ends, well before the functional side opens. clk_scan may never
  // have run, so these flops are cleared without a clock while test_mode is
  // low, the functional gate taken as open, and every entry starts closed.
  logic scan_clear;
  logic test_mode_scan;
  logic func_on_scan;
  logic scan_open;

  assign scan_clear = ~test_mode;

  sync_2ff_clear u_sync_test_mode_scan (
    .clk   (clk_scan),
    .clear (scan_clear),
    .d     (test_mode),
    .q     (test_mode_scan)
  );

  sync_2ff_clear #(
    .CLEAR_VALUE (1'b1)
  ) u_sync_func_on (
    .clk   (clk_scan),
    .clear (scan_clear),
    .d     (func_open),
    .q     (func_on_scan)
  );

  always_ff @(posedge clk_scan or posedge scan_clear) begin
    if (scan_clear) begin
      scan_open <= 1'b0;
    end else begin
      scan_open <= test_mode_scan & ~func_on_scan;
    end
  end

  logic clk_scan_gated;

  clock_gate u_scan_gate (
    .clk         (clk_scan),
    .enable      (scan_open & test_mode),
    .test_enable (1'b0),
    .gated_clk   (clk_scan_gated)
  );

  // DOMAIN RESET
  // The functional gate powers up closed for as many as three clk_func edges,
  // longer than a reset pulse of two cycles. Its synchronizer therefore runs on
  // the ungated clock, and the domain takes the reset at its first edge.
  reset_sync u_rst (
    .clk       (clk_func),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // OUTPUT
  clock_or u_or (
    .clk_a   (clk_func_gated),
    .clk_b   (clk_scan_gated),
    .clk_out (clk_out)
  );

endmodule
