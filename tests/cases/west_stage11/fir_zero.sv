// ============================================================================
// fir_zero.sv : leakage FIR sums with clear selects
// ============================================================================
module fir_zero
  import icic_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic [7:6]                         valid,
  input  logic [LANES-1:0][TAPS-1:0][7:0]    open_select,
  input  logic [1:0][TAPS-1:0][TAP_BITS-1:0] real_single,
  input  logic [1:0][TAPS-1:0][TAP_BITS+1:0] real_triple,
  input  logic [1:0][TAPS-1:0][TAP_BITS-1:0] imag_single,
  input  logic [1:0][TAPS-1:0][TAP_BITS+1:0] imag_triple
);

  // The taps are free inputs, so the result holds whatever the LMS wrote
  // into them. OPEN_SELECT frees the selects, which the proof must reject.
  logic [LANES-1:0][TAPS-1:0][7:0] select;
  logic [LANES-1:0][1:0][16:0]     sum_real;
  logic [LANES-1:0][1:0][16:0]     sum_imag;

`ifdef OPEN_SELECT
  assign select = open_select;
`else
  assign select = '0;
`endif

  icic_carrier_fir u_fir (
    .clk         (clk),
    .scan_en     (scan_en),
    .valid       (valid),
    .select      (select),
    .real_single (real_single),
    .real_triple (real_triple),
    .imag_single (imag_single),
    .imag_triple (imag_triple),
    .sum_real    (sum_real),
    .sum_imag    (sum_imag)
  );

  // ==========================================================================
  // Properties
  // ==========================================================================
  always_comb begin
    assert (sum_real == '0);
    assert (sum_imag == '0);
  end

  // products of each lane, as induction helpers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      assert (u_fir.g_lane[l].u_lane.product_real == '0);
      assert (u_fir.g_lane[l].u_lane.product_imag == '0);
    end
  end

endmodule
