// ============================================================================
// window_miter_qam64.sv : 64QAM west window with and without the mutant
// ============================================================================
module window_miter
  import icic_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [10:4]         valid,
  input  logic                open_valid,
  input  logic [DEC_WORD-1:0] open_dec
);

  localparam int WINDOW = POL_LANES + 2 * SPAN;

  // ==========================================================================
  // Exchange inputs
  // ==========================================================================
  // The top ties carrier 1's west inputs low. OPEN_WEST drives them instead,
  // which the proof must reject.
  logic                in_valid;
  logic [DEC_WORD-1:0] in_dec;

`ifdef OPEN_WEST
  assign in_valid = open_valid;
  assign in_dec   = open_dec;
`else
  assign in_valid = 1'b0;
  assign in_dec   = '0;
`endif

  // ==========================================================================
  // Both copies
  // ==========================================================================
  logic [1:0][WINDOW-1:0][6:0] original_select;
  logic [1:0][WINDOW-1:0][1:0] original_sign;
  logic [WINDOW-1:0]           original_sign_valid;
  logic [1:0][WINDOW-1:0][6:0] mutant_select;
  logic [1:0][WINDOW-1:0][1:0] mutant_sign;
  logic [WINDOW-1:0]           mutant_sign_valid;

  icic_carrier_window u_original (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .valid      (valid),
    .in_valid   (in_valid),
    .in_dec     (in_dec),
    .fir_select (original_select),
    .lms_sign   (original_sign),
    .lms_valid  (original_sign_valid)
  );

  icic_carrier_window_mutant u_mutant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .valid      (valid),
    .in_valid   (in_valid),
    .in_dec     (in_dec),
    .fir_select (mutant_select),
    .lms_sign   (mutant_sign),
    .lms_valid  (mutant_sign_valid)
  );

  // ==========================================================================
  // Properties
  // ==========================================================================
  // The FIR selects stay clear in both copies. They carry the stage 6
  // signs and the registered magnitudes unmasked, so the decision registers
  // behind them join the valid flags as the induction's helpers. COMPARE_SIGNS
  // asks instead for equal LMS signs, which the mutant breaks once the west
  // inputs are driven.
  always_comb begin
`ifdef COMPARE_SIGNS
    assert (original_sign == mutant_sign && original_sign_valid == mutant_sign_valid);
`else
    assert (original_select == '0);
    assert (mutant_select == '0);
    assert (!u_original.exchange_valid && !u_original.history_valid);
    assert (!u_original.current_valid && !u_original.previous_valid);
    assert (!u_mutant.exchange_valid && !u_mutant.history_valid);
    assert (!u_mutant.current_valid && !u_mutant.previous_valid);
    assert (u_original.exchange_dec == '0 && u_original.history_dec == '0);
    assert (u_original.current_dec == '0 && u_original.previous_dec == '0);
    assert (u_mutant.exchange_dec == '0 && u_mutant.history_dec == '0);
    assert (u_mutant.current_dec == '0 && u_mutant.previous_dec == '0);
`endif
  end

endmodule
