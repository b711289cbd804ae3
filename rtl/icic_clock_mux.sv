// ============================================================================
// icic_clock_mux.sv : root clock multiplexer for test
// ============================================================================
// test_mode is static in every mode and scan_clk is held low in functional
// use, so a plain multiplexer is glitch-free.
module icic_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? test_clk : func_clk;

endmodule
