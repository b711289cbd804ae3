// ============================================================================
// icic_scan_tb.sv : pattern shift through every scan chain
// ============================================================================
`timescale 1ns/1ps

module icic_scan_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 5.0;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
  // Every functional input is left unknown, so a chain that picks up
  // functional data cannot pass.
  logic        scan_clk = 1'b0;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

`ifdef SCAN_TOP
  // clk stays low, so only the test clock through the multiplexer can shift.
  icic_top dut (
    .clk        (1'b0),
    .scan_clk   (scan_clk),
    .rst_n      (1'bx),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .eq1_valid  (1'bx),
    .eq1_packet (1'bx),
    .eq1_data   ('x),
    .eq2_valid  (1'bx),
    .eq2_packet (1'bx),
    .eq2_data   ('x),
    .eq3_valid  (1'bx),
    .eq3_packet (1'bx),
    .eq3_data   ('x),
    .eq4_valid  (1'bx),
    .eq4_packet (1'bx),
    .eq4_data   ('x),
    .fec1_valid (),
    .fec1_soft  (),
    .fec1_hard  (),
    .fec2_valid (),
    .fec2_soft  (),
    .fec2_hard  (),
    .fec3_valid (),
    .fec3_soft  (),
    .fec3_hard  (),
    .fec4_valid (),
    .fec4_soft  (),
    .fec4_hard  ()
  );
`else
  assign scan_out[35:8] = 'x;

  icic_carrier dut (
    .clk            (scan_clk),
    .rst            (1'bx),
    .scan_en        (1'b1),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .sample_valid   (1'bx),
    .sample_data    ('x),
    .config_valid   (1'bx),
    .config_address ('x),
    .config_data    ('x),
    .result_valid   (),
    .result_soft    (),
    .result_hard    (),
    .west_out_valid (),
    .west_out_dec   (),
    .west_in_valid  (1'bx),
    .west_in_dec    ('x),
    .east_out_valid (),
    .east_out_dec   (),
    .east_in_valid  (1'bx),
    .east_in_dec    ('x)
  );
`endif

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Bit k of a chain's stream enters at rising edge k+1 and reaches scan_out
  // after rising edge k+LENGTH, inverted once per inversion on the way. A
  // path without flops shows the bit at once.
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    int longest;
    int cycles;
    int seed;
    int passed;
    int failed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
      errors[c] = 0;
      first_error[c] = -1;
    end
    cycles = longest + WINDOW;
    scan_in = 'x;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = 1'($urandom);
        pattern[c].push_back(value);
        scan_in[CHAIN_BIT[c]] = value;
      end

      @(posedge scan_clk);
      @(negedge scan_clk);

      for (int c = 0; c < CHAINS; c++) begin
        int index;
        logic expected;
        index = CHAIN_LENGTH[c] == 0 ? cycle : cycle - CHAIN_LENGTH[c] + 1;
        if (index >= 0) begin
          expected = pattern[c][index] ^ CHAIN_INVERT[c];
          if (scan_out[CHAIN_BIT[c]] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0) begin
              first_error[c] = cycle;
            end
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0) begin
        passed++;
        $display("chain %2d  scan_out[%0d]  length %5d  inversion %0d  PASS",
                 c, CHAIN_BIT[c], CHAIN_LENGTH[c], CHAIN_INVERT[c]);
      end else begin
        failed++;
        $display("chain %2d  scan_out[%0d]  length %5d  inversion %0d  FAIL  %0d wrong bits from cycle %0d",
                 c, CHAIN_BIT[c], CHAIN_LENGTH[c], CHAIN_INVERT[c], errors[c], first_error[c]);
      end
    end
    $display("scan_shift %s: %0d chains, %0d passed, %0d failed", LEVEL, CHAINS, passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
