// ============================================================================
// icic_top_exchange.sv : decision exchange register, one direction
// ============================================================================
module icic_top_exchange
  import icic_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [DEC_WORD-1:0] in_dec,
  output logic                out_valid,
  output logic [DEC_WORD-1:0] out_dec
);

  logic dec_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The decisions keep their last value while invalid, which the partition
  // reads as zero because out_valid is low.
  icic_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    out_dec <= in_dec;
  end

endmodule
