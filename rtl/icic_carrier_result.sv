// ============================================================================
// icic_carrier_result.sv : subtractor, final slicer and LMS error
// ============================================================================
module icic_carrier_result
  import icic_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic [11:8]                          valid,
  input  logic [1:0]                           modulation,
  input  logic [LANES-1:0][1:0][16:0]          west_real,
  input  logic [LANES-1:0][1:0][16:0]          west_imag,
  input  logic [LANES-1:0][1:0][16:0]          east_real,
  input  logic [LANES-1:0][1:0][16:0]          east_imag,
  input  logic [WORD_BITS-1:0]                 buffer_data,
  output logic                                 result_valid,
  output logic [SOFT_WORD-1:0]                 result_soft,
  output logic [DEC_WORD-1:0]                  result_hard,
  output logic [LANES-1:0][SOFT_BITS:0]        error_sum,
  output logic [LANES-1:0][SOFT_BITS:0]        error_difference
);

  localparam int SUM_BITS     = 19;
  localparam int ROUNDED_BITS = 15;

  // rail index: 1 is I (real), 0 is Q (imaginary)
  localparam int RAIL_I = 1;
  localparam int RAIL_Q = 0;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================
  logic stage9_clk;
  logic stage10_clk;
  logic stage11_clk;
  logic error_clk;
  logic result_clk;
  logic next_valid;

  assign next_valid = valid[11] & ~rst;

  icic_clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (valid[8]),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  icic_clock_gate u_stage10_gate (
    .clk         (clk),
    .enable      (valid[9]),
    .test_enable (scan_en),
    .gated_clk   (stage10_clk)
  );

  icic_clock_gate u_stage11_gate (
    .clk         (clk),
    .enable      (valid[10]),
    .test_enable (scan_en),
    .gated_clk   (stage11_clk)
  );

  icic_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (valid[11]),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // The result registers also run for the cycle after a word and in reset
  // so that they return to zero.
  icic_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid[11] | result_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ==========================================================================
  // Stage 9: both neighbours, rounded
  // ==========================================================================
  // Only (c + 8) >>> 4 is kept, since the low bits of c are not used again.
  logic [LANES-1:0][1:0][ROUNDED_BITS-1:0] rounded;

  always_ff @(posedge stage9_clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [SUM_BITS-1:0] real_total;
      logic signed [SUM_BITS-1:0] imag_total;

      real_total = SUM_BITS'(signed'(west_real[l][0])) + SUM_BITS'(signed'(west_real[l][1])) + SUM_BITS'(signed'(east_real[l][0])) + SUM_BITS'(signed'(east_real[l][1])) + SUM_BITS'(8);
      imag_total = SUM_BITS'(signed'(west_imag[l][0])) + SUM_BITS'(signed'(west_imag[l][1])) + SUM_BITS'(signed'(east_imag[l][0])) + SUM_BITS'(signed'(east_imag[l][1])) + SUM_BITS'(8);
      rounded[l][RAIL_I] <= real_total[SUM_BITS-1:4];
      rounded[l][RAIL_Q] <= imag_total[SUM_BITS-1:4];
    end
  end

  // ==========================================================================
  // Stage 10: FIR sum beside the buffered sample
  // ==========================================================================
  logic [LANES-1:0][1:0][ROUNDED_BITS-1:0] fir;
  logic [WORD_BITS-1:0]                    sample;

  always_ff @(posedge stage10_clk) begin
    fir    <= rounded;
    sample <= buffer_data;
  end

  // ==========================================================================
  // Stage 11: subtraction
  // ==========================================================================
  logic [LANES-1:0][1:0][SOFT_BITS-1:0] cleaned;

  always_ff @(posedge stage11_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 2; r++) begin
        logic signed [ROUNDED_BITS:0] difference;

        difference = (ROUNDED_BITS+1)'(signed'({sample[16*l+8*r +: SAMPLE_BITS], 1'b0})) - (ROUNDED_BITS+1)'(signed'(fir[l][r]));
        if (difference > (ROUNDED_BITS+1)'(511)) begin
          cleaned[l][r] <= SOFT_BITS'(511);
        end else if (difference < -(ROUNDED_BITS+1)'(512)) begin
          cleaned[l][r] <= SOFT_BITS'(-512);
        end else begin
          cleaned[l][r] <= difference[SOFT_BITS-1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Stage 12: final slicer, result and error
  // ==========================================================================
  logic                                 dense;
  logic [LANES-1:0][1:0][2:0]           decision;
  logic [LANES-1:0][1:0][SOFT_BITS-1:0] error;
  logic [LANES-1:0][SOFT_BITS:0]        sum;
  logic [LANES-1:0][SOFT_BITS:0]        difference;
  logic [SOFT_WORD-1:0]                 soft_word;
  logic [DEC_WORD-1:0]                  hard_word;

  assign dense = (modulation == MOD_16QAM);

  // The reference level is a multiple of 64, so only the upper four bits of
  // the error differ from the soft value.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < 2; r++) begin
        logic signed [SOFT_BITS-1:0] value;
        logic                        negative;
        logic                        outer;
        logic [3:0]                  level;

        value    = cleaned[l][r];
        negative = value[SOFT_BITS-1];
        outer    = dense & ((value >= 10'sd128) | (value <= -10'sd128));
        if (negative) begin
          level = outer ? -4'sd3 : -4'sd1;
        end else begin
          level = outer ? 4'sd3 : 4'sd1;
        end
        decision[l][r] = {negative, 1'b0, outer};
        error[l][r]    = {value[SOFT_BITS-1:6] - level, value[5:0]};
      end
      sum[l]        = (SOFT_BITS+1)'(signed'(error[l][RAIL_I])) + (SOFT_BITS+1)'(signed'(error[l][RAIL_Q]));
      difference[l] = (SOFT_BITS+1)'(signed'(error[l][RAIL_I])) - (SOFT_BITS+1)'(signed'(error[l][RAIL_Q]));
      soft_word[SOFT_BITS*2*l +: 2*SOFT_BITS] = {cleaned[l][RAIL_I], cleaned[l][RAIL_Q]};
      hard_word[6*l +: 6]                     = {decision[l][RAIL_I], decision[l][RAIL_Q]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid[11];
    end
  end

  always_ff @(posedge result_clk) begin
    result_soft <= next_valid ? soft_word : '0;
    result_hard <= next_valid ? hard_word : '0;
  end

  always_ff @(posedge error_clk) begin
    error_sum        <= sum;
    error_difference <= difference;
  end

endmodule
