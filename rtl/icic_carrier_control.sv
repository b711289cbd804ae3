// ============================================================================
// icic_carrier_control.sv : word valid and settings pipeline
// ============================================================================
module icic_carrier_control
  import icic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 sample_valid,
  input  logic [1:0]           word_modulation,
  input  logic                 word_freeze,
  input  logic [STEP_BITS-1:0] word_step,
  output logic [14:1]          valid,
  output logic [1:0]           modulation_final,
  output logic [STEP_BITS-1:0] step_shift,
  output logic                 freeze_update
);

  // ==========================================================================
  // Valid bits
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[13:1], sample_valid};
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Stage 1 is held in the configuration unit. The settings are only read
  // together with their valid bit, so they need no reset and no gate.
  logic [11:2][1:0]           modulation;
  logic [14:2]                freeze;
  logic [13:2][STEP_BITS-1:0] step;

  always_ff @(posedge clk) begin
    modulation <= {modulation[10:2], word_modulation};
    freeze     <= {freeze[13:2], word_freeze};
    step       <= {step[12:2], word_step};
  end

  assign modulation_final = modulation[11];
  assign step_shift       = step[13];
  assign freeze_update    = freeze[14];

endmodule
