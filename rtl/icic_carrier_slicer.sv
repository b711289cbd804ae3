// ============================================================================
// icic_carrier_slicer.sv : tentative slicer and exchange outputs
// ============================================================================
module icic_carrier_slicer
  import icic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 input_valid,
  input  logic [WORD_BITS-1:0] input_data,
  input  logic [1:0]           modulation,
  output logic                 west_out_valid,
  output logic [DEC_WORD-1:0]  west_out_dec,
  output logic                 east_out_valid,
  output logic [DEC_WORD-1:0]  east_out_dec
);

  // ==========================================================================
  // Decisions
  // ==========================================================================
  logic                dense;
  logic [DEC_WORD-1:0] decision;

  assign dense = (modulation == MOD_16QAM);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [SAMPLE_BITS-1:0] sample_i;
    logic signed [SAMPLE_BITS-1:0] sample_q;
    logic                          outer_i;
    logic                          outer_q;

    assign sample_i = input_data[16*l+8 +: SAMPLE_BITS];
    assign sample_q = input_data[16*l +: SAMPLE_BITS];
    assign outer_i  = dense & ((sample_i >= 8'sd64) | (sample_i <= -8'sd64));
    assign outer_q  = dense & ((sample_q >= 8'sd64) | (sample_q <= -8'sd64));

    assign decision[6*l +: 6] = {sample_i[SAMPLE_BITS-1], 1'b0, outer_i, sample_q[SAMPLE_BITS-1], 1'b0, outer_q};
  end

  // ==========================================================================
  // Exchange registers
  // ==========================================================================
  // One copy per edge because the two ports are placed on opposite sides.
  logic next_valid;
  logic decision_enable;
  logic decision_clk;

  assign next_valid      = input_valid & ~rst;
  assign decision_enable = input_valid | west_out_valid | rst;

  icic_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_enable),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      west_out_valid <= 1'b0;
      east_out_valid <= 1'b0;
    end else begin
      west_out_valid <= input_valid;
      east_out_valid <= input_valid;
    end
  end

  always_ff @(posedge decision_clk) begin
    west_out_dec <= next_valid ? decision : '0;
    east_out_dec <= next_valid ? decision : '0;
  end

endmodule
