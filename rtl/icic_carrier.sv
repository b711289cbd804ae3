// ============================================================================
// icic_carrier.sv : hardened partition, one carrier
// ============================================================================
module icic_carrier
  import icic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,
  input  logic                     sample_valid,
  input  logic [WORD_BITS-1:0]     sample_data,
  input  logic                     config_valid,
  input  logic [CFG_ADDR_BITS-1:0] config_address,
  input  logic [PRELOAD_BITS-1:0]  config_data,
  output logic                     result_valid,
  output logic [SOFT_WORD-1:0]     result_soft,
  output logic [DEC_WORD-1:0]      result_hard,
  output logic                     west_out_valid,
  output logic [DEC_WORD-1:0]      west_out_dec,
  input  logic                     west_in_valid,
  input  logic [DEC_WORD-1:0]      west_in_dec,
  output logic                     east_out_valid,
  output logic [DEC_WORD-1:0]      east_out_dec,
  input  logic                     east_in_valid,
  input  logic [DEC_WORD-1:0]      east_in_dec
);

  localparam int WINDOW = POL_LANES + 2 * SPAN;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Configuration and word control
  // ==========================================================================
  logic [1:0]              word_modulation;
  logic                    word_freeze;
  logic [STEP_BITS-1:0]    word_step;
  logic [3:0]              preload_write;
  logic [PRELOAD_BITS-1:0] preload_data;
  logic [14:1]             valid;
  logic [1:0]              modulation_final;
  logic [STEP_BITS-1:0]    step_shift;
  logic                    freeze_update;

  icic_carrier_config u_config (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .config_valid    (config_valid),
    .config_address  (config_address),
    .config_data     (config_data),
    .word_modulation (word_modulation),
    .word_freeze     (word_freeze),
    .word_step       (word_step),
    .preload_write   (preload_write),
    .preload_data    (preload_data)
  );

  icic_carrier_control u_control (
    .clk              (clk),
    .rst              (rst),
    .sample_valid     (sample_valid),
    .word_modulation  (word_modulation),
    .word_freeze      (word_freeze),
    .word_step        (word_step),
    .valid            (valid),
    .modulation_final (modulation_final),
    .step_shift       (step_shift),
    .freeze_update    (freeze_update)
  );

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic                 input_clk;
  logic [WORD_BITS-1:0] input_data;

  icic_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= sample_data;
  end

  // ==========================================================================
  // Tentative slicer
  // ==========================================================================
  icic_carrier_slicer u_slicer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .input_valid    (valid[1]),
    .input_data     (input_data),
    .modulation     (word_modulation),
    .west_out_valid (west_out_valid),
    .west_out_dec   (west_out_dec),
    .east_out_valid (east_out_valid),
    .east_out_dec   (east_out_dec)
  );

  // ==========================================================================
  // Sample buffer
  // ==========================================================================
  // The word written at the end of cycle t+1 is read in cycle t+8, and the
  // macro output is registered at the end of cycle t+9.
  localparam logic [5:0] READ_OFFSET = 6'd7;

  logic [5:0]           buffer_write_address;
  logic [5:0]           buffer_read_address;
  logic [WORD_BITS-1:0] buffer_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_address <= 6'd0;
      buffer_read_address  <= 6'd0 - READ_OFFSET;
    end else begin
      buffer_write_address <= buffer_write_address + 6'd1;
      buffer_read_address  <= buffer_read_address + 6'd1;
    end
  end

  icic_sram_64x64 u_sample_buffer0 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (buffer_write_address),
    .write_data    (input_data[63:0]),
    .read_enable   (1'b1),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[63:0])
  );

  icic_sram_64x64 u_sample_buffer1 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (buffer_write_address),
    .write_data    (input_data[127:64]),
    .read_enable   (1'b1),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[127:64])
  );

  icic_sram_64x64 u_sample_buffer2 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (buffer_write_address),
    .write_data    (input_data[191:128]),
    .read_enable   (1'b1),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[191:128])
  );

  icic_sram_64x64 u_sample_buffer3 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (buffer_write_address),
    .write_data    (input_data[255:192]),
    .read_enable   (1'b1),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[255:192])
  );

  // ==========================================================================
  // Decision windows
  // ==========================================================================
  logic [LANES-1:0][TAPS-1:0][7:0] west_fir_select;
  logic [1:0][WINDOW-1:0][1:0]     west_lms_sign;
  logic [WINDOW-1:0]               west_lms_valid;
  logic [LANES-1:0][TAPS-1:0][7:0] east_fir_select;
  logic [1:0][WINDOW-1:0][1:0]     east_lms_sign;
  logic [WINDOW-1:0]               east_lms_valid;

  icic_carrier_window u_window_west (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .valid        (valid[10:4]),
    .in_valid     (west_in_valid),
    .in_dec       (west_in_dec),
    .fir_select   (west_fir_select),
    .lms_sign     (west_lms_sign),
    .lms_valid    (west_lms_valid)
  );

  icic_carrier_window u_window_east (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .valid        (valid[10:4]),
    .in_valid     (east_in_valid),
    .in_dec       (east_in_dec),
    .fir_select   (east_fir_select),
    .lms_sign     (east_lms_sign),
    .lms_valid    (east_lms_valid)
  );

  // ==========================================================================
  // Taps and LMS, one group per neighbour and polarization
  // ==========================================================================
  // Group g is configuration address g: bit 0 is the neighbour (0 west,
  // 1 east) and bit 1 the polarization (0 X, 1 Y).
  logic [LANES-1:0][SOFT_BITS:0]           error_sum;
  logic [LANES-1:0][SOFT_BITS:0]           error_difference;
  logic [3:0][TAPS-1:0][TAP_BITS-1:0]      real_single;
  logic [3:0][TAPS-1:0][TAP_BITS+1:0]      real_triple;
  logic [3:0][TAPS-1:0][TAP_BITS-1:0]      imag_single;
  logic [3:0][TAPS-1:0][TAP_BITS+1:0]      imag_triple;

  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam int N = g % 2;
    localparam int P = g / 2;

    logic                    update;
    logic [TAPS-1:0][13:0]   delta_real;
    logic [TAPS-1:0][13:0]   delta_imag;
    logic [TAPS-1:0]         round_real;
    logic [TAPS-1:0]         round_imag;

    icic_carrier_taps u_taps (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .stage5_valid  (valid[5]),
      .preload_write (preload_write[g]),
      .preload_data  (preload_data),
      .update        (update),
      .delta_real    (delta_real),
      .delta_imag    (delta_imag),
      .round_real    (round_real),
      .round_imag    (round_imag),
      .real_single   (real_single[g]),
      .real_triple   (real_triple[g]),
      .imag_single   (imag_single[g]),
      .imag_triple   (imag_triple[g])
    );

    icic_carrier_lms u_lms (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .valid         (valid[14:11]),
      .step          (step_shift),
      .freeze        (freeze_update),
      .preload_write (preload_write[g]),
      .error_sum        (error_sum[POL_LANES*P +: POL_LANES]),
      .error_difference (error_difference[POL_LANES*P +: POL_LANES]),
      .sign          (N == 0 ? west_lms_sign[P] : east_lms_sign[P]),
      .sign_valid    (N == 0 ? west_lms_valid : east_lms_valid),
      .update        (update),
      .delta_real    (delta_real),
      .delta_imag    (delta_imag),
      .round_real    (round_real),
      .round_imag    (round_imag)
    );
  end

  // ==========================================================================
  // Leakage FIRs
  // ==========================================================================
  logic [LANES-1:0][1:0][16:0] west_real;
  logic [LANES-1:0][1:0][16:0] west_imag;
  logic [LANES-1:0][1:0][16:0] east_real;
  logic [LANES-1:0][1:0][16:0] east_imag;

  icic_carrier_fir u_fir_west (
    .clk          (clk),
    .scan_en      (scan_en),
    .valid        (valid[7:6]),
    .select       (west_fir_select),
    .real_single  ({real_single[2], real_single[0]}),
    .real_triple  ({real_triple[2], real_triple[0]}),
    .imag_single  ({imag_single[2], imag_single[0]}),
    .imag_triple  ({imag_triple[2], imag_triple[0]}),
    .sum_real     (west_real),
    .sum_imag     (west_imag)
  );

  icic_carrier_fir u_fir_east (
    .clk          (clk),
    .scan_en      (scan_en),
    .valid        (valid[7:6]),
    .select       (east_fir_select),
    .real_single  ({real_single[3], real_single[1]}),
    .real_triple  ({real_triple[3], real_triple[1]}),
    .imag_single  ({imag_single[3], imag_single[1]}),
    .imag_triple  ({imag_triple[3], imag_triple[1]}),
    .sum_real     (east_real),
    .sum_imag     (east_imag)
  );

  // ==========================================================================
  // Subtractor and final slicer
  // ==========================================================================
  icic_carrier_result u_result (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .valid         (valid[11:8]),
    .modulation    (modulation_final),
    .west_real     (west_real),
    .west_imag     (west_imag),
    .east_real     (east_real),
    .east_imag     (east_imag),
    .buffer_data   (buffer_read_data),
    .result_valid  (result_valid),
    .result_soft   (result_soft),
    .result_hard   (result_hard),
    .error_sum        (error_sum),
    .error_difference (error_difference)
  );

endmodule
