// ============================================================================
// fir_zero_qam64.sv : 64QAM leakage FIR sums with invalid selects
// ============================================================================
module fir_zero
  import icic_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [7:6]                             valid,
  input  logic [1:0][POL_LANES+2*SPAN-1:0][6:0]  open_select,
  input  logic [1:0][TAPS-1:0][TAP_BITS-1:0]     real_single,
  input  logic [1:0][TAPS-1:0][TAP_BITS+1:0]     real_triple,
  input  logic [1:0][TAPS-1:0][TAP_BITS+2:0]     real_quintuple,
  input  logic [1:0][TAPS-1:0][TAP_BITS+2:0]     real_septuple,
  input  logic [1:0][TAPS-1:0][TAP_BITS-1:0]     imag_single,
  input  logic [1:0][TAPS-1:0][TAP_BITS+1:0]     imag_triple,
  input  logic [1:0][TAPS-1:0][TAP_BITS+2:0]     imag_quintuple,
  input  logic [1:0][TAPS-1:0][TAP_BITS+2:0]     imag_septuple
);

  // The taps are free inputs, so the result holds whatever the LMS wrote
  // into them. Only the valid bit of each select is held clear, because the
  // signs and magnitudes reach the FIR unmasked and keep their power-up
  // value in a window that is never sent a word. OPEN_SELECT frees the
  // valid bits too, which the proof must reject.
  logic [1:0][POL_LANES+2*SPAN-1:0][6:0]    select;
  logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] sum_real;
  logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] sum_imag;

  always_comb begin
    select = open_select;
`ifndef OPEN_SELECT
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < POL_LANES + 2 * SPAN; q++) begin
        select[p][q][6] = 1'b0;
      end
    end
`endif
  end

  icic_carrier_fir u_fir (
    .clk            (clk),
    .scan_en        (scan_en),
    .valid          (valid),
    .select         (select),
    .real_single    (real_single),
    .real_triple    (real_triple),
    .real_quintuple (real_quintuple),
    .real_septuple  (real_septuple),
    .imag_single    (imag_single),
    .imag_triple    (imag_triple),
    .imag_quintuple (imag_quintuple),
    .imag_septuple  (imag_septuple),
    .sum_real       (sum_real),
    .sum_imag       (sum_imag)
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
