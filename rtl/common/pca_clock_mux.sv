// ============================================================================
// pca_clock_mux.sv : functional or scan clock select
// ============================================================================
module pca_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // Kit cell, so that synthesis keeps one known cell on the clock path
  sg13g2_mux2_2 u_mux (
    .A0 (func_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
