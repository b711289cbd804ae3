// ============================================================================
// icic_carrier_fir_lane.sv : leakage FIR of one lane and one neighbour
// ============================================================================
module icic_carrier_fir_lane
  import icic_pkg::*;
(
  input  logic                             stage7_clk,
  input  logic                             stage8_clk,
  input  logic [TAPS-1:0][5:0]             decision,
  input  logic [TAPS-1:0]                  decision_valid,
  input  logic [TAPS-1:0][TAP_BITS-1:0]    real_single,
  input  logic [TAPS-1:0][TAP_BITS+1:0]    real_triple,
  input  logic [TAPS-1:0][TAP_BITS-1:0]    imag_single,
  input  logic [TAPS-1:0][TAP_BITS+1:0]    imag_triple,
  output logic [17:0]                      sum_real,
  output logic [17:0]                      sum_imag
);

  localparam int TERM_BITS  = TAP_BITS + 2;
  localparam int GROUPS     = (TAPS + 1) / 2;
  localparam int GROUP_BITS = TERM_BITS + 2;
  localparam int SUM_BITS   = 18;

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // A negative term is taken as its ones' complement, and the missing ones
  // are added as carry bits in the group sum.
  function automatic logic [TERM_BITS-1:0] term(
    input logic                 enable,
    input logic                 outer,
    input logic                 negate,
    input logic [TAP_BITS-1:0]  single,
    input logic [TERM_BITS-1:0] triple
  );
    logic [TERM_BITS-1:0] magnitude;
    magnitude = outer ? triple : {{2{single[TAP_BITS-1]}}, single};
    return enable ? (magnitude ^ {TERM_BITS{negate}}) : '0;
  endfunction

  logic [TAPS-1:0][3:0][TERM_BITS-1:0] product;
  logic [TAPS-1:0][3:0]                carry;

  // product 0 and 1 form the real part, 2 and 3 the imaginary part
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      logic enable;
      logic sign_i;
      logic outer_i;
      logic sign_q;
      logic outer_q;

      enable  = decision_valid[i];
      sign_i  = decision[i][5];
      outer_i = decision[i][3];
      sign_q  = decision[i][2];
      outer_q = decision[i][0];

      // Tr*Dr - Ti*Di
      product[i][0] = term(enable, outer_i, sign_i, real_single[i], real_triple[i]);
      carry[i][0]   = enable & sign_i;
      product[i][1] = term(enable, outer_q, ~sign_q, imag_single[i], imag_triple[i]);
      carry[i][1]   = enable & ~sign_q;

      // Tr*Di + Ti*Dr
      product[i][2] = term(enable, outer_q, sign_q, real_single[i], real_triple[i]);
      carry[i][2]   = enable & sign_q;
      product[i][3] = term(enable, outer_i, sign_i, imag_single[i], imag_triple[i]);
      carry[i][3]   = enable & sign_i;
    end
  end

  // ==========================================================================
  // Stage 7: sums of tap pairs
  // ==========================================================================
  logic signed [GROUPS-1:0][GROUP_BITS-1:0] group_real;
  logic signed [GROUPS-1:0][GROUP_BITS-1:0] group_imag;

  always_ff @(posedge stage7_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [GROUP_BITS-1:0] real_total;
      logic signed [GROUP_BITS-1:0] imag_total;

      real_total = '0;
      imag_total = '0;
      for (int i = 2 * g; i < 2 * g + 2; i++) begin
        if (i < TAPS) begin
          real_total = real_total + GROUP_BITS'(signed'(product[i][0])) + GROUP_BITS'(signed'(product[i][1])) + GROUP_BITS'(carry[i][0]) + GROUP_BITS'(carry[i][1]);
          imag_total = imag_total + GROUP_BITS'(signed'(product[i][2])) + GROUP_BITS'(signed'(product[i][3])) + GROUP_BITS'(carry[i][2]) + GROUP_BITS'(carry[i][3]);
        end
      end
      group_real[g] <= real_total;
      group_imag[g] <= imag_total;
    end
  end

  // ==========================================================================
  // Stage 8: neighbour sum
  // ==========================================================================
  always_ff @(posedge stage8_clk) begin
    logic signed [SUM_BITS-1:0] real_total;
    logic signed [SUM_BITS-1:0] imag_total;

    real_total = '0;
    imag_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      real_total = real_total + SUM_BITS'(signed'(group_real[g]));
      imag_total = imag_total + SUM_BITS'(signed'(group_imag[g]));
    end
    sum_real <= real_total;
    sum_imag <= imag_total;
  end

endmodule
