// ============================================================================
// icic_carrier_xcheck_tb.sv : partition reset from an unknown state
// ============================================================================
`timescale 1ns/1ps

module icic_carrier_xcheck_tb;

  import icic_pkg::*;

  `include "icic_xcheck_registers.svh"

  localparam realtime PERIOD       = 0.714;
  localparam int      START_CYCLES = 4;
  localparam int      RESET_CYCLES = 2;
  localparam int      IDLE_CYCLES  = 24;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                     clk = 1'b0;
  logic                     rst;
  logic                     sample_valid;
  logic                     config_valid;
  logic                     west_in_valid;
  logic                     east_in_valid;
  logic                     result_valid;
  logic [SOFT_WORD-1:0]     result_soft;
  logic [DEC_WORD-1:0]      result_hard;
  logic                     west_out_valid;
  logic [DEC_WORD-1:0]      west_out_dec;
  logic                     east_out_valid;
  logic [DEC_WORD-1:0]      east_out_dec;

  always #(PERIOD / 2) clk = ~clk;

  // Data inputs stay unknown throughout, since no control output may
  // depend on them while their valid is low.
  icic_carrier dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (),
    .sample_valid   (sample_valid),
    .sample_data    ('x),
    .config_valid   (config_valid),
    .config_address ('x),
    .config_data    ('x),
    .result_valid   (result_valid),
    .result_soft    (result_soft),
    .result_hard    (result_hard),
    .west_out_valid (west_out_valid),
    .west_out_dec   (west_out_dec),
    .west_in_valid  (west_in_valid),
    .west_in_dec    ('x),
    .east_out_valid (east_out_valid),
    .east_out_dec   (east_out_dec),
    .east_in_valid  (east_in_valid),
    .east_in_dec    ('x)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int    checks;
  int    unknown;
  int    cycle;
  bit    reported [string];
  string phase;

  function automatic void check(string name, logic bad);
    checks++;
    if (bad !== 1'b0 && !reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown++;
      $display("UNKNOWN  cycle %0d  %s  %s", cycle, phase, name);
    end
  endfunction

  // With no word sent, every valid output is low and its data zero.
  task automatic check_outputs();
    check("result_valid low", result_valid !== 1'b0);
    check("west_out_valid low", west_out_valid !== 1'b0);
    check("east_out_valid low", east_out_valid !== 1'b0);
    check("result_soft zero", result_soft !== '0);
    check("result_hard zero", result_hard !== '0);
    check("west_out_dec zero", west_out_dec !== '0);
    check("east_out_dec zero", east_out_dec !== '0);
  endtask

  task automatic check_registers();
    `XCHECK_CARRIER(dut)
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Every input but the clock is unknown until reset, and the valid inputs
  // stay unknown while rst is high, which the partition must ignore.
  initial begin
    checks  = 0;
    unknown = 0;
    phase   = "start";
    rst           = 1'bx;
    sample_valid  = 1'bx;
    config_valid  = 1'bx;
    west_in_valid = 1'bx;
    east_in_valid = 1'bx;

    for (cycle = 0; cycle < START_CYCLES + RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > START_CYCLES) begin
        phase = cycle < START_CYCLES + RESET_CYCLES ? "reset" : "idle";
        check_outputs();
      end
      if (cycle >= START_CYCLES + RESET_CYCLES) begin
        check_registers();
      end

      if (cycle < START_CYCLES) begin
        rst = 1'bx;
      end else if (cycle < START_CYCLES + RESET_CYCLES) begin
        rst = 1'b1;
      end else begin
        rst           = 1'b0;
        sample_valid  = 1'b0;
        config_valid  = 1'b0;
        west_in_valid = 1'b0;
        east_in_valid = 1'b0;
      end
    end

    $display("xcheck carrier: %0d checks, %0d unknown", checks, unknown);
    if (unknown > 0) begin
      $error("%0d signals unknown or wrong after reset", unknown);
    end
    $finish;
  end

endmodule
