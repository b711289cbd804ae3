// ============================================================================
// icic_carrier_fir.sv : leakage FIR of one neighbour, all lanes
// ============================================================================
module icic_carrier_fir
  import icic_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic [7:6]                               valid,
  input  logic [LANES-1:0][TAPS-1:0][7:0]          select,
  input  logic [1:0][TAPS-1:0][TAP_BITS-1:0]       real_single,
  input  logic [1:0][TAPS-1:0][TAP_BITS+1:0]       real_triple,
  input  logic [1:0][TAPS-1:0][TAP_BITS-1:0]       imag_single,
  input  logic [1:0][TAPS-1:0][TAP_BITS+1:0]       imag_triple,
  output logic [LANES-1:0][1:0][16:0]              sum_real,
  output logic [LANES-1:0][1:0][16:0]              sum_imag
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================
  logic stage7_clk;
  logic stage8_clk;

  icic_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (valid[6]),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  icic_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (valid[7]),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int P = l / POL_LANES;

    icic_carrier_fir_lane u_lane (
      .stage7_clk  (stage7_clk),
      .stage8_clk  (stage8_clk),
      .select      (select[l]),
      .real_single (real_single[P]),
      .real_triple (real_triple[P]),
      .imag_single (imag_single[P]),
      .imag_triple (imag_triple[P]),
      .sum_real    (sum_real[l]),
      .sum_imag    (sum_imag[l])
    );
  end

endmodule
