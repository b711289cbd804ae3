// ============================================================================
// icic_carrier_config.sv : configuration registers and preload pipeline
// ============================================================================
module icic_carrier_config
  import icic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     config_valid,
  input  logic [CFG_ADDR_BITS-1:0] config_address,
  input  logic [PRELOAD_BITS-1:0]  config_data,
  output logic [1:0]               word_modulation,
  output logic                     word_freeze,
  output logic [STEP_BITS-1:0]     word_step,
  output logic [3:0]               preload_write,
  output logic [PRELOAD_BITS-1:0]  preload_data
);

  localparam int PRELOAD_STAGES = 4;

  // ==========================================================================
  // Write decode
  // ==========================================================================
  logic accept;
  logic write_step;
  logic write_freeze;
  logic write_modulation;
  logic write_preload;

  assign accept           = config_valid & ~rst;
  assign write_step       = accept & (config_address == CFG_STEP);
  assign write_freeze     = accept & (config_address == CFG_FREEZE);
  assign write_modulation = accept & (config_address == CFG_MODULATION);
  assign write_preload    = accept & (config_address[3:2] == 2'b00);

  // ==========================================================================
  // Setting registers
  // ==========================================================================
  logic                 setting_enable;
  logic                 setting_clk;
  logic [STEP_BITS-1:0] step;
  logic                 freeze;
  logic [1:0]           modulation;

  assign setting_enable = rst | write_step | write_freeze | write_modulation;

  icic_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_enable),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (rst) begin
      step       <= STEP_BITS'(STEP_RESET);
      freeze     <= 1'b0;
      modulation <= MOD_QPSK;
    end else begin
      if (write_step) begin
        step <= config_data[STEP_BITS-1:0];
      end
      if (write_freeze) begin
        freeze <= config_data[0];
      end
      if (write_modulation) begin
        modulation <= config_data[1:0];
      end
    end
  end

  // Settings of the word in this cycle, which already sees a write in the
  // same cycle.
  always_ff @(posedge clk) begin
    word_step       <= write_step ? config_data[STEP_BITS-1:0] : step;
    word_freeze     <= write_freeze ? config_data[0] : freeze;
    word_modulation <= write_modulation ? config_data[1:0] : modulation;
  end

  // ==========================================================================
  // Preload pipeline
  // ==========================================================================
  logic [PRELOAD_STAGES:0]                   stage_valid;
  logic [PRELOAD_STAGES:0][1:0]              stage_group;
  logic [PRELOAD_STAGES:0][PRELOAD_BITS-1:0] stage_data;

  assign stage_valid[0] = write_preload;
  assign stage_group[0] = config_address[1:0];
  assign stage_data[0]  = config_data;

  for (genvar s = 1; s <= PRELOAD_STAGES; s++) begin : g_stage
    logic stage_clk;

    icic_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_group[s] <= stage_group[s-1];
      stage_data[s]  <= stage_data[s-1];
    end
  end

  // Taps are loaded at the end of the cycle in which the preload leaves the
  // last stage.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      preload_write[g] = stage_valid[PRELOAD_STAGES] & (stage_group[PRELOAD_STAGES] == 2'(g));
    end
  end

  assign preload_data = stage_data[PRELOAD_STAGES];

endmodule
