// ============================================================================
// icic_carrier_fir_lane.sv : leakage FIR of one lane and one neighbour
// ============================================================================
module icic_carrier_fir_lane
  import icic_pkg::*;
(
  input  logic                             stage7_clk,
  input  logic                             stage8_clk,
  input  logic [TAPS-1:0][7:0]             select,
  input  logic [TAPS-1:0][TAP_BITS-1:0]    real_single,
  input  logic [TAPS-1:0][TAP_BITS+1:0]    real_triple,
  input  logic [TAPS-1:0][TAP_BITS-1:0]    imag_single,
  input  logic [TAPS-1:0][TAP_BITS+1:0]    imag_triple,
  output logic [1:0][16:0]                 sum_real,
  output logic [1:0][16:0]                 sum_imag
);

  localparam int TERM_BITS    = TAP_BITS + 2;
  localparam int PRODUCT_BITS = TERM_BITS + 1;
  localparam int HALF_BITS    = 17;
  localparam int FIRST_HALF   = (TAPS + 1) / 2;

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // A select is one-hot {-3, -1, +3, +1} or clear. A negative term is taken
  // as the ones' complement of the multiple, and the missing one is added as
  // a carry in the product sum.
  function automatic logic [TERM_BITS-1:0] term(
    input logic [3:0]           level,
    input logic [TAP_BITS-1:0]  single,
    input logic [TERM_BITS-1:0] triple
  );
    logic [TERM_BITS-1:0] single_wide;
    single_wide = {{2{single[TAP_BITS-1]}}, single};
    return (level[0] ? single_wide : '0) | (level[1] ? triple : '0) | (level[2] ? ~single_wide : '0) | (level[3] ? ~triple : '0);
  endfunction

  // negating a level swaps its sign bits
  function automatic logic [3:0] negated(input logic [3:0] level);
    return {level[1:0], level[3:2]};
  endfunction

  // ==========================================================================
  // Stage 7: complex product per tap
  // ==========================================================================
  logic [TAPS-1:0][PRODUCT_BITS-1:0] product_real;
  logic [TAPS-1:0][PRODUCT_BITS-1:0] product_imag;

  always_ff @(posedge stage7_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      logic [3:0] level_i;
      logic [3:0] level_q;

      level_i = select[i][7:4];
      level_q = select[i][3:0];

      // Tr*Dr - Ti*Di
      product_real[i] <= PRODUCT_BITS'(signed'(term(level_i, real_single[i], real_triple[i])))
                       + PRODUCT_BITS'(signed'(term(negated(level_q), imag_single[i], imag_triple[i])))
                       + PRODUCT_BITS'(|level_i[3:2])
                       + PRODUCT_BITS'(|level_q[1:0]);

      // Tr*Di + Ti*Dr
      product_imag[i] <= PRODUCT_BITS'(signed'(term(level_q, real_single[i], real_triple[i])))
                       + PRODUCT_BITS'(signed'(term(level_i, imag_single[i], imag_triple[i])))
                       + PRODUCT_BITS'(|level_q[3:2])
                       + PRODUCT_BITS'(|level_i[3:2]);
    end
  end

  // ==========================================================================
  // Stage 8: sums of each half of the taps
  // ==========================================================================
  always_ff @(posedge stage8_clk) begin
    logic [1:0][HALF_BITS-1:0] real_total;
    logic [1:0][HALF_BITS-1:0] imag_total;

    real_total = '0;
    imag_total = '0;
    for (int i = 0; i < TAPS; i++) begin
      if (i < FIRST_HALF) begin
        real_total[0] = real_total[0] + HALF_BITS'(signed'(product_real[i]));
        imag_total[0] = imag_total[0] + HALF_BITS'(signed'(product_imag[i]));
      end else begin
        real_total[1] = real_total[1] + HALF_BITS'(signed'(product_real[i]));
        imag_total[1] = imag_total[1] + HALF_BITS'(signed'(product_imag[i]));
      end
    end
    sum_real <= real_total;
    sum_imag <= imag_total;
  end

endmodule
