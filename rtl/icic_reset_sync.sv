// ============================================================================
// icic_reset_sync.sv : reset synchronizer with pulse filter
// ============================================================================
// Assertion needs rst_n low at two consecutive clock edges after the two
// synchronizer stages, so a single-cycle low pulse has no effect. Release
// follows the second stage directly. test_mode holds the reset inactive.
module icic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic filter_n;

  // synchronizer
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  // pulse filter
  always_ff @(posedge clk) begin
    filter_n <= stage2_n;
  end

  assign rst = ~test_mode & ~stage2_n & ~filter_n;

endmodule
