// ============================================================================
// icic_carrier_lms.sv : sign-data LMS correlation of one tap group
// ============================================================================
module icic_carrier_lms
  import icic_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic [14:11]                           valid,
  input  logic [STEP_BITS-1:0]                   step,
  input  logic                                   freeze,
  input  logic                                   preload_write,
  input  logic [POL_LANES-1:0][10:0]             error_sum,
  input  logic [POL_LANES-1:0][10:0]             error_difference,
  input  logic [POL_LANES+2*SPAN-1:0][1:0]       sign,
  input  logic [POL_LANES+2*SPAN-1:0]            sign_valid,
  output logic                                   update,
  output logic [TAPS-1:0][13:0]                  delta_real,
  output logic [TAPS-1:0][13:0]                  delta_imag,
  output logic [TAPS-1:0]                        round_real,
  output logic [TAPS-1:0]                        round_imag
);

  localparam int ERROR_BITS   = 11;
  localparam int PART_BITS    = 13;
  localparam int DELTA_BITS   = 14;
  localparam int HALF_LANES   = POL_LANES / 2;

  // rail index of sign
  localparam int RAIL_I = 1;
  localparam int RAIL_Q = 0;

  // ==========================================================================
  // Stale marks
  // ==========================================================================
  // A word that read its taps before a preload of this group was written
  // must not update them, so every word between the tap read (stage 6) and
  // the update (stage 14) is marked when the preload is written.
  logic [14:6] stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= '0;
    end else begin
      stale <= {stale[13:6] | {8{preload_write}}, preload_write};
    end
  end

  // ==========================================================================
  // Stage 12: term selects
  // ==========================================================================
  // With A = eI + eQ and B = eI - eQ the real term eI*sI + eQ*sQ is +-A when
  // the signs agree and +-B otherwise, negated for sI. The imaginary term
  // eQ*sI - eI*sQ takes the other one, negated for ~sQ. Each lane and tap
  // gets its own copy of {agree, differ, negate real, negate imaginary},
  // cleared for an invalid symbol, which keeps the fanout of the signs low.
  logic [TAPS-1:0][POL_LANES-1:0][3:0] select;
  logic                                stage12_clk;

  icic_clock_gate u_stage12_gate (
    .clk         (clk),
    .enable      (valid[11]),
    .test_enable (scan_en),
    .gated_clk   (stage12_clk)
  );

  always_ff @(posedge stage12_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      for (int j = 0; j < POL_LANES; j++) begin
        logic enable;
        logic sign_i;
        logic sign_q;

        enable = sign_valid[j+i];
        sign_i = sign[j+i][RAIL_I];
        sign_q = sign[j+i][RAIL_Q];
        select[i][j] <= {enable & (sign_i == sign_q), enable & (sign_i != sign_q), enable & sign_i, enable & ~sign_q};
      end
    end
  end

  // ==========================================================================
  // Stage 13: half-polarization sums
  // ==========================================================================
  // A negated term is taken as its ones' complement plus a carry.
  function automatic logic [ERROR_BITS-1:0] choose(
    input logic                  first_enable,
    input logic                  second_enable,
    input logic                  negate,
    input logic [ERROR_BITS-1:0] first,
    input logic [ERROR_BITS-1:0] second
  );
    return ((first_enable ? first : '0) | (second_enable ? second : '0)) ^ {ERROR_BITS{negate}};
  endfunction

  logic [TAPS-1:0][1:0][PART_BITS-1:0] part_real;
  logic [TAPS-1:0][1:0][PART_BITS-1:0] part_imag;
  logic                                stage13_clk;

  icic_clock_gate u_stage13_gate (
    .clk         (clk),
    .enable      (valid[12]),
    .test_enable (scan_en),
    .gated_clk   (stage13_clk)
  );

  always_ff @(posedge stage13_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      for (int h = 0; h < 2; h++) begin
        logic signed [PART_BITS-1:0] real_total;
        logic signed [PART_BITS-1:0] imag_total;

        real_total = '0;
        imag_total = '0;
        for (int j = HALF_LANES * h; j < HALF_LANES * (h + 1); j++) begin
          logic agree;
          logic differ;
          logic negate_real;
          logic negate_imag;

          {agree, differ, negate_real, negate_imag} = select[i][j];
          real_total = real_total + PART_BITS'(signed'(choose(agree, differ, negate_real, error_sum[j], error_difference[j]))) + PART_BITS'(negate_real);
          imag_total = imag_total + PART_BITS'(signed'(choose(agree, differ, negate_imag, error_difference[j], error_sum[j]))) + PART_BITS'(negate_imag);
        end
        part_real[i][h] <= real_total;
        part_imag[i][h] <= imag_total;
      end
    end
  end

  // ==========================================================================
  // Stage 14: correlation and step
  // ==========================================================================
  // round(g / 2^mu) is (g >>> mu) plus bit mu-1 of g, and that bit is added
  // as a carry in the tap update.
  function automatic logic [DELTA_BITS:0] scale(
    input logic [PART_BITS-1:0] first,
    input logic [PART_BITS-1:0] second,
    input logic [STEP_BITS-1:0] shift
  );
    logic signed [DELTA_BITS-1:0] total;
    logic        [DELTA_BITS+1:0] round_select;
    total        = DELTA_BITS'(signed'(first)) + DELTA_BITS'(signed'(second));
    round_select = {total[DELTA_BITS-1], total, 1'b0};
    return {total >>> shift, round_select[shift]};
  endfunction

  logic stage14_clk;

  icic_clock_gate u_stage14_gate (
    .clk         (clk),
    .enable      (valid[13]),
    .test_enable (scan_en),
    .gated_clk   (stage14_clk)
  );

  always_ff @(posedge stage14_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      {delta_real[i], round_real[i]} <= scale(part_real[i][0], part_real[i][1], step);
      {delta_imag[i], round_imag[i]} <= scale(part_imag[i][0], part_imag[i][1], step);
    end
  end

  assign update = valid[14] & ~freeze & ~stale[14];

endmodule
