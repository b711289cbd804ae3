// ============================================================================
// icic_carrier_fir.sv : leakage FIR of one neighbour, all lanes
// ============================================================================
module icic_carrier_fir
  import icic_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic [7:6]                               valid,
  input  logic [1:0][POL_LANES+2*SPAN-1:0][5:0]    window_dec,
  input  logic [2:0]                               window_valid,
  input  logic [1:0][TAPS-1:0][TAP_BITS-1:0]       real_single,
  input  logic [1:0][TAPS-1:0][TAP_BITS+1:0]       real_triple,
  input  logic [1:0][TAPS-1:0][TAP_BITS-1:0]       imag_single,
  input  logic [1:0][TAPS-1:0][TAP_BITS+1:0]       imag_triple,
  output logic [LANES-1:0][17:0]                   sum_real,
  output logic [LANES-1:0][17:0]                   sum_imag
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
  // Tap i of lane j reads window position j+i, which holds the neighbour
  // symbol at offset i-SPAN.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int P = l / POL_LANES;
    localparam int J = l % POL_LANES;

    logic [TAPS-1:0][5:0] decision;
    logic [TAPS-1:0]      decision_valid;

    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      localparam int Q = J + i;

      assign decision[i] = window_dec[P][Q];

      if (Q < SPAN) begin : g_previous
        assign decision_valid[i] = window_valid[0];
      end else if (Q < SPAN + POL_LANES) begin : g_current
        assign decision_valid[i] = window_valid[1];
      end else begin : g_next
        assign decision_valid[i] = window_valid[2];
      end
    end

    icic_carrier_fir_lane u_lane (
      .stage7_clk     (stage7_clk),
      .stage8_clk     (stage8_clk),
      .decision       (decision),
      .decision_valid (decision_valid),
      .real_single    (real_single[P]),
      .real_triple    (real_triple[P]),
      .imag_single    (imag_single[P]),
      .imag_triple    (imag_triple[P]),
      .sum_real       (sum_real[l]),
      .sum_imag       (sum_imag[l])
    );
  end

endmodule
