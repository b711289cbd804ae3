// ============================================================================
// icic_top_xcheck_tb.sv : top reset from an unknown state
// ============================================================================
`timescale 1ns/1ps

module icic_top_xcheck_tb;

  import icic_pkg::*;

  `include "icic_xcheck_registers.svh"

  localparam realtime PERIOD       = 0.714;
  localparam realtime SCAN_PERIOD  = 5.0;
  localparam int      RESET_START  = 4;
  localparam int      RESET_CYCLES = 2;
  localparam int      RESET_END    = RESET_START + RESET_CYCLES - 1;
  localparam int      LAST_CYCLE   = RESET_END + 40;

  // ==========================================================================
  // Design in functional mode
  // ==========================================================================
  logic                       clk      = 1'b0;
  logic                       scan_clk = 1'b0;
  logic                       rst_n;
  logic [3:0]                 eq_valid;
  logic [35:0]                scan_out;
  logic [3:0]                 fec_valid;
  logic [3:0][SOFT_WORD-1:0]  fec_soft;
  logic [3:0][DEC_WORD-1:0]   fec_hard;

  always #(PERIOD / 2) clk = ~clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Packet flags, data and scan inputs stay unknown throughout.
  icic_top dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out),
    .eq1_valid  (eq_valid[0]),
    .eq1_packet (1'bx),
    .eq1_data   ('x),
    .eq2_valid  (eq_valid[1]),
    .eq2_packet (1'bx),
    .eq2_data   ('x),
    .eq3_valid  (eq_valid[2]),
    .eq3_packet (1'bx),
    .eq3_data   ('x),
    .eq4_valid  (eq_valid[3]),
    .eq4_packet (1'bx),
    .eq4_data   ('x),
    .fec1_valid (fec_valid[0]),
    .fec1_soft  (fec_soft[0]),
    .fec1_hard  (fec_hard[0]),
    .fec2_valid (fec_valid[1]),
    .fec2_soft  (fec_soft[1]),
    .fec2_hard  (fec_hard[1]),
    .fec3_valid (fec_valid[2]),
    .fec3_soft  (fec_soft[2]),
    .fec3_hard  (fec_hard[2]),
    .fec4_valid (fec_valid[3]),
    .fec4_soft  (fec_soft[3]),
    .fec4_hard  (fec_hard[3])
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int    checks;
  int    unknown;
  int    cycle;
  bit    reported [string];

  function automatic void check(string name, logic bad);
    checks++;
    if (bad !== 1'b0 && !reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown++;
      $display("UNKNOWN  cycle %0d  %s", cycle, name);
    end
  endfunction

  // With no word sent, every valid output is low and its data zero.
  task automatic check_outputs();
    for (int n = 0; n < 4; n++) begin
      check($sformatf("fec%0d_valid low", n + 1), fec_valid[n] !== 1'b0);
      check($sformatf("fec%0d_soft zero", n + 1), fec_soft[n] !== '0);
      check($sformatf("fec%0d_hard zero", n + 1), fec_hard[n] !== '0);
    end
    check("scan_out known", $isunknown(scan_out));
  endtask

  task automatic check_top_registers();
    `XCHECK_TOP(dut)
  endtask

  task automatic check_carrier_registers();
    `XCHECK_CARRIER(dut.u_carrier1)
    `XCHECK_CARRIER(dut.u_carrier2)
    `XCHECK_CARRIER(dut.u_carrier3)
    `XCHECK_CARRIER(dut.u_carrier4)
    `XCHECK_EXCHANGE(dut)
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // rst_n is low in cycles a to b, the shortest reset. Results are low from
  // a+5, the top's registers are set from b+3, and the partitions' and the
  // exchange registers from b+4.
  // The word qualifiers stay unknown until b+3, the first cycle in which a
  // word may be accepted.
  initial begin
    checks   = 0;
    unknown  = 0;
    rst_n    = 1'bx;
    eq_valid = 'x;

    for (cycle = 0; cycle <= LAST_CYCLE; cycle++) begin
      @(negedge clk);
      if (cycle >= RESET_START + 5) begin
        check_outputs();
      end
      if (cycle >= RESET_END + 3) begin
        check_top_registers();
      end
      if (cycle >= RESET_END + 4) begin
        check_carrier_registers();
      end

      if (cycle < RESET_START) begin
        rst_n = 1'bx;
      end else if (cycle <= RESET_END) begin
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b1;
      end
      eq_valid = cycle < RESET_END + 3 ? 'x : '0;
    end

    $display("xcheck top: %0d checks, %0d unknown", checks, unknown);
    if (unknown > 0) begin
      $error("%0d signals unknown or wrong after reset", unknown);
    end
    $finish;
  end

endmodule
