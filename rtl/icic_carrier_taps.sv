// ============================================================================
// icic_carrier_taps.sv : tap registers and multiples of one tap group
// ============================================================================
module icic_carrier_taps
  import icic_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               stage5_valid,
  input  logic                               preload_write,
  input  logic [PRELOAD_BITS-1:0]            preload_data,
  input  logic                               update,
  input  logic [TAPS-1:0][13:0]              delta_real,
  input  logic [TAPS-1:0][13:0]              delta_imag,
  input  logic [TAPS-1:0]                    round_real,
  input  logic [TAPS-1:0]                    round_imag,
  output logic [TAPS-1:0][TAP_BITS-1:0]      real_single,
  output logic [TAPS-1:0][TAP_BITS+1:0]      real_triple,
  output logic [TAPS-1:0][TAP_BITS-1:0]      imag_single,
  output logic [TAPS-1:0][TAP_BITS+1:0]      imag_triple
);

  localparam int DELTA_BITS = 14;
  localparam int FIRST_SLOT = (TAP_SLOTS - TAPS) / 2;

  // ==========================================================================
  // Update arithmetic
  // ==========================================================================
  function automatic logic [TAP_BITS-1:0] saturate(
    input logic [TAP_BITS-1:0]   tap,
    input logic [DELTA_BITS-1:0] delta,
    input logic                  round
  );
    logic signed [DELTA_BITS:0] total;
    total = (DELTA_BITS+1)'(signed'(tap)) + (DELTA_BITS+1)'(signed'(delta)) + (DELTA_BITS+1)'(round);
    if (total > (DELTA_BITS+1)'(2047)) begin
      return TAP_BITS'(2047);
    end else if (total < -(DELTA_BITS+1)'(2048)) begin
      return TAP_BITS'(-2048);
    end else begin
      return total[TAP_BITS-1:0];
    end
  endfunction

  // ==========================================================================
  // Tap registers
  // ==========================================================================
  // A preload wins over an update in the same cycle.
  logic [TAPS-1:0][TAP_BITS-1:0] tap_real;
  logic [TAPS-1:0][TAP_BITS-1:0] tap_imag;
  logic                          tap_enable;
  logic                          tap_clk;

  assign tap_enable = rst | preload_write | update;

  icic_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_enable),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      if (rst) begin
        tap_real[i] <= '0;
        tap_imag[i] <= '0;
      end else if (preload_write) begin
        tap_real[i] <= preload_data[2*TAP_BITS*(FIRST_SLOT+i) +: TAP_BITS];
        tap_imag[i] <= preload_data[2*TAP_BITS*(FIRST_SLOT+i)+TAP_BITS +: TAP_BITS];
      end else begin
        tap_real[i] <= saturate(tap_real[i], delta_real[i], round_real[i]);
        tap_imag[i] <= saturate(tap_imag[i], delta_imag[i], round_imag[i]);
      end
    end
  end

  // ==========================================================================
  // Stage 6: tap multiples
  // ==========================================================================
  logic multiple_clk;

  icic_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      real_single[i] <= tap_real[i];
      real_triple[i] <= (TAP_BITS+2)'(signed'(tap_real[i])) + {tap_real[i][TAP_BITS-1], tap_real[i], 1'b0};
      imag_single[i] <= tap_imag[i];
      imag_triple[i] <= (TAP_BITS+2)'(signed'(tap_imag[i])) + {tap_imag[i][TAP_BITS-1], tap_imag[i], 1'b0};
    end
  end

endmodule
