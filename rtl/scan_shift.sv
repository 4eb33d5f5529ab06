// Shift enable of the scan flops, which scan_en raises only in test mode.
module scan_shift (
  input  logic test_mode,
  input  logic scan_en,
  output logic shift
);

  // The scan swap joins every scan flop's SE to this cell's output, which nothing in the
  // RTL reads, so the cell is kept. In functional mode scan_en then holds only the memories.
  (* keep *)
  AND2x4_ASAP7_75t_L u_and (
    .A (scan_en),
    .B (test_mode),
    .Y (shift)
  );

endmodule
