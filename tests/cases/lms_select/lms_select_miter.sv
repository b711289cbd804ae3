// ============================================================================
// lms_select_miter.sv : original and mutated LMS side by side
// ============================================================================
module lms_select_miter
  import icic_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [14:11]                     valid,
  input  logic [STEP_BITS-1:0]             step,
  input  logic                             freeze,
  input  logic                             preload_write,
  input  logic [POL_LANES-1:0][10:0]       error_sum,
  input  logic [POL_LANES-1:0][10:0]       error_difference,
  input  logic [POL_LANES+2*SPAN-1:0][1:0] sign,
  input  logic [POL_LANES+2*SPAN-1:0]      sign_valid
);

  localparam int TAP  = `MUTANT_TAP;
  localparam int LANE = 2 - TAP;

  // ==========================================================================
  // Both copies
  // ==========================================================================
  icic_carrier_lms u_original (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .valid            (valid),
    .step             (step),
    .freeze           (freeze),
    .preload_write    (preload_write),
    .error_sum        (error_sum),
    .error_difference (error_difference),
    .sign             (sign),
    .sign_valid       (sign_valid),
    .update           (),
    .delta_real       (),
    .delta_imag       (),
    .round_real       (),
    .round_imag       ()
  );

  icic_carrier_lms_mutant u_mutant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .valid            (valid),
    .step             (step),
    .freeze           (freeze),
    .preload_write    (preload_write),
    .error_sum        (error_sum),
    .error_difference (error_difference),
    .sign             (sign),
    .sign_valid       (sign_valid),
    .update           (),
    .delta_real       (),
    .delta_imag       (),
    .round_real       (),
    .round_imag       ()
  );

  // ==========================================================================
  // Invariant
  // ==========================================================================
  // The mutated gate drives only the real negate bit of select[TAP][LANE],
  // and only the real sum of the first half of that tap reads it. When that
  // sum is equal in both copies, every other register and output is the same
  // function of equal registers and inputs, so the copies stay equal.
  //
  // For an invalid symbol agree and differ are 0, and the mutant may still
  // set the negate bit. The term is then all ones plus a carry of one, which
  // adds zero just as the original's zero term does.
  always_comb begin
    assert (u_original.part_real[TAP][0] == u_mutant.part_real[TAP][0]);
    assert (u_original.u_stage12_gate.u_icg.enable_latch == u_mutant.u_stage12_gate.u_icg.enable_latch);
    assert (u_original.u_stage13_gate.u_icg.enable_latch == u_mutant.u_stage13_gate.u_icg.enable_latch);
    for (int j = 0; j < POL_LANES / 2; j++) begin
      assert (u_original.select[TAP][j][3:2] == u_mutant.select[TAP][j][3:2]);
      assert (u_original.select[TAP][j][0] == u_mutant.select[TAP][j][0]);
      if (j == LANE) begin
        assert (u_original.select[TAP][j][1] == (u_mutant.select[TAP][j][1] & (|u_original.select[TAP][j][3:2])));
      end else begin
        assert (u_original.select[TAP][j][1] == u_mutant.select[TAP][j][1]);
      end
    end
  end

endmodule
