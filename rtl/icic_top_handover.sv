// ============================================================================
// icic_top_handover.sv : sample and configuration registers to a partition
// ============================================================================
module icic_top_handover
  import icic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     read_enable,
  input  logic [WORD_BITS-1:0]     read_data,
  input  logic                     handover_valid,
  input  logic [CFG_ADDR_BITS-1:0] handover_address,
  input  logic [PRELOAD_BITS-1:0]  handover_data,
  output logic                     sample_valid,
  output logic [WORD_BITS-1:0]     sample_data,
  output logic                     config_valid,
  output logic [CFG_ADDR_BITS-1:0] config_address,
  output logic [PRELOAD_BITS-1:0]  config_data
);

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================
  logic read_valid;
  logic stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      sample_valid <= 1'b0;
      stage_valid  <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      read_valid   <= read_enable;
      sample_valid <= read_valid;
      stage_valid  <= handover_valid;
      config_valid <= stage_valid;
    end
  end

  // ==========================================================================
  // Sample register
  // ==========================================================================
  logic sample_clk;

  icic_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= read_data;
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic                     stage_clk;
  logic                     config_clk;
  logic [CFG_ADDR_BITS-1:0] stage_address;
  logic [PRELOAD_BITS-1:0]  stage_data;

  icic_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (handover_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_address <= handover_address;
    stage_data    <= handover_data;
  end

  icic_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_address <= stage_address;
    config_data    <= stage_data;
  end

endmodule
