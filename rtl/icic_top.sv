// ============================================================================
// icic_top.sv : canceller top, deskew and four partitions
// ============================================================================
module icic_top
  import icic_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [35:0]          scan_in,
  output logic [35:0]          scan_out,
  input  logic                 eq1_valid,
  input  logic                 eq1_packet,
  input  logic [WORD_BITS-1:0] eq1_data,
  input  logic                 eq2_valid,
  input  logic                 eq2_packet,
  input  logic [WORD_BITS-1:0] eq2_data,
  input  logic                 eq3_valid,
  input  logic                 eq3_packet,
  input  logic [WORD_BITS-1:0] eq3_data,
  input  logic                 eq4_valid,
  input  logic                 eq4_packet,
  input  logic [WORD_BITS-1:0] eq4_data,
  output logic                 fec1_valid,
  output logic [SOFT_WORD-1:0] fec1_soft,
  output logic [DEC_WORD-1:0]  fec1_hard,
  output logic                 fec2_valid,
  output logic [SOFT_WORD-1:0] fec2_soft,
  output logic [DEC_WORD-1:0]  fec2_hard,
  output logic                 fec3_valid,
  output logic [SOFT_WORD-1:0] fec3_soft,
  output logic [DEC_WORD-1:0]  fec3_hard,
  output logic                 fec4_valid,
  output logic [SOFT_WORD-1:0] fec4_soft,
  output logic [DEC_WORD-1:0]  fec4_hard
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic core_clk;
  logic top_rst;

  icic_clock_mux u_clock_mux (
    .func_clk  (clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  icic_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (top_rst)
  );

  // partition resets
  // One register per partition so that each can be placed at its partition.
  logic carrier1_rst;
  logic carrier2_rst;
  logic carrier3_rst;
  logic carrier4_rst;

  always_ff @(posedge core_clk) begin
    carrier1_rst <= top_rst;
    carrier2_rst <= top_rst;
    carrier3_rst <= top_rst;
    carrier4_rst <= top_rst;
  end

  // top chains
  // The top flops are stitched after placement.
  assign scan_out[35:32] = '0;

  // ==========================================================================
  // Input registers and parsers
  // ==========================================================================
  logic [3:0]                     word_valid;
  logic [3:0][WORD_BITS-1:0]      word_data;
  logic [3:0]                     packet_valid;
  logic [3:0][CFG_ADDR_BITS-1:0]  packet_address;
  logic [3:0][PRELOAD_BITS-1:0]   packet_data;
  logic [3:0]                     align_valid;
  logic [3:0][7:0]                align_event;
  logic [3:0]                     align_present;

  icic_top_input u_input1 (
    .clk            (core_clk),
    .rst            (top_rst),
    .scan_en        (scan_en),
    .eq_valid       (eq1_valid),
    .eq_packet      (eq1_packet),
    .eq_data        (eq1_data),
    .word_valid     (word_valid[0]),
    .word_data      (word_data[0]),
    .packet_valid   (packet_valid[0]),
    .packet_address (packet_address[0]),
    .packet_data    (packet_data[0]),
    .align_valid    (align_valid[0]),
    .align_event    (align_event[0]),
    .align_present  (align_present[0])
  );

  icic_top_input u_input2 (
    .clk            (core_clk),
    .rst            (top_rst),
    .scan_en        (scan_en),
    .eq_valid       (eq2_valid),
    .eq_packet      (eq2_packet),
    .eq_data        (eq2_data),
    .word_valid     (word_valid[1]),
    .word_data      (word_data[1]),
    .packet_valid   (packet_valid[1]),
    .packet_address (packet_address[1]),
    .packet_data    (packet_data[1]),
    .align_valid    (align_valid[1]),
    .align_event    (align_event[1]),
    .align_present  (align_present[1])
  );

  icic_top_input u_input3 (
    .clk            (core_clk),
    .rst            (top_rst),
    .scan_en        (scan_en),
    .eq_valid       (eq3_valid),
    .eq_packet      (eq3_packet),
    .eq_data        (eq3_data),
    .word_valid     (word_valid[2]),
    .word_data      (word_data[2]),
    .packet_valid   (packet_valid[2]),
    .packet_address (packet_address[2]),
    .packet_data    (packet_data[2]),
    .align_valid    (align_valid[2]),
    .align_event    (align_event[2]),
    .align_present  (align_present[2])
  );

  icic_top_input u_input4 (
    .clk            (core_clk),
    .rst            (top_rst),
    .scan_en        (scan_en),
    .eq_valid       (eq4_valid),
    .eq_packet      (eq4_packet),
    .eq_data        (eq4_data),
    .word_valid     (word_valid[3]),
    .word_data      (word_data[3]),
    .packet_valid   (packet_valid[3]),
    .packet_address (packet_address[3]),
    .packet_data    (packet_data[3]),
    .align_valid    (align_valid[3]),
    .align_event    (align_event[3]),
    .align_present  (align_present[3])
  );

  // ==========================================================================
  // Deskew control
  // ==========================================================================
  // Each carrier's status leaves a register beside it and reaches the release
  // copies of all four carriers, which make the same decision every cycle.
  logic [3:0][6:0]  word_count;
  logic [3:0]       armed;
  logic [3:0][7:0]  event_number;
  logic [3:0]       early_held;
  logic [3:0]       overflow_status;
  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_address;
  logic [3:0]       arm;
  logic [3:0]       running;
  logic [3:0]       release_word;
  logic [3:0][6:0]  release_index;
  logic [3:0]       overflow_return;
  logic [3:0][5:0]  read_address;

  icic_top_deskew #(.CARRIER(0)) u_deskew_control1 (
    .clk             (core_clk),
    .rst             (top_rst),
    .word_valid      (word_valid[0]),
    .align_valid     (align_valid[0]),
    .align_event     (align_event[0]),
    .count_all       (word_count),
    .armed_all       (armed),
    .event_all       (event_number),
    .early_all       (early_held),
    .overflow_all    (overflow_status),
    .align_all       (align_present),
    .word_count      (word_count[0]),
    .armed           (armed[0]),
    .event_number    (event_number[0]),
    .overflow_status (overflow_status[0]),
    .write_enable    (write_enable[0]),
    .write_address   (write_address[0]),
    .arm             (arm[0]),
    .running         (running[0]),
    .release_word    (release_word[0]),
    .release_index   (release_index[0]),
    .overflow_return (overflow_return[0]),
    .read_address    (read_address[0])
  );

  icic_top_deskew #(.CARRIER(1)) u_deskew_control2 (
    .clk             (core_clk),
    .rst             (top_rst),
    .word_valid      (word_valid[1]),
    .align_valid     (align_valid[1]),
    .align_event     (align_event[1]),
    .count_all       (word_count),
    .armed_all       (armed),
    .event_all       (event_number),
    .early_all       (early_held),
    .overflow_all    (overflow_status),
    .align_all       (align_present),
    .word_count      (word_count[1]),
    .armed           (armed[1]),
    .event_number    (event_number[1]),
    .overflow_status (overflow_status[1]),
    .write_enable    (write_enable[1]),
    .write_address   (write_address[1]),
    .arm             (arm[1]),
    .running         (running[1]),
    .release_word    (release_word[1]),
    .release_index   (release_index[1]),
    .overflow_return (overflow_return[1]),
    .read_address    (read_address[1])
  );

  icic_top_deskew #(.CARRIER(2)) u_deskew_control3 (
    .clk             (core_clk),
    .rst             (top_rst),
    .word_valid      (word_valid[2]),
    .align_valid     (align_valid[2]),
    .align_event     (align_event[2]),
    .count_all       (word_count),
    .armed_all       (armed),
    .event_all       (event_number),
    .early_all       (early_held),
    .overflow_all    (overflow_status),
    .align_all       (align_present),
    .word_count      (word_count[2]),
    .armed           (armed[2]),
    .event_number    (event_number[2]),
    .overflow_status (overflow_status[2]),
    .write_enable    (write_enable[2]),
    .write_address   (write_address[2]),
    .arm             (arm[2]),
    .running         (running[2]),
    .release_word    (release_word[2]),
    .release_index   (release_index[2]),
    .overflow_return (overflow_return[2]),
    .read_address    (read_address[2])
  );

  icic_top_deskew #(.CARRIER(3)) u_deskew_control4 (
    .clk             (core_clk),
    .rst             (top_rst),
    .word_valid      (word_valid[3]),
    .align_valid     (align_valid[3]),
    .align_event     (align_event[3]),
    .count_all       (word_count),
    .armed_all       (armed),
    .event_all       (event_number),
    .early_all       (early_held),
    .overflow_all    (overflow_status),
    .align_all       (align_present),
    .word_count      (word_count[3]),
    .armed           (armed[3]),
    .event_number    (event_number[3]),
    .overflow_status (overflow_status[3]),
    .write_enable    (write_enable[3]),
    .write_address   (write_address[3]),
    .arm             (arm[3]),
    .running         (running[3]),
    .release_word    (release_word[3]),
    .release_index   (release_index[3]),
    .overflow_return (overflow_return[3]),
    .read_address    (read_address[3])
  );

  // ==========================================================================
  // Packet queues
  // ==========================================================================
  logic [3:0]                     handover_valid;
  logic [3:0][CFG_ADDR_BITS-1:0]  handover_address;
  logic [3:0][PRELOAD_BITS-1:0]   handover_data;

  icic_top_queue u_queue1 (
    .clk              (core_clk),
    .rst              (top_rst),
    .scan_en          (scan_en),
    .push             (packet_valid[0]),
    .push_address     (packet_address[0]),
    .push_data        (packet_data[0]),
    .armed            (armed[0]),
    .arm              (arm[0]),
    .overflow_return  (overflow_return[0]),
    .word_written     (write_enable[0]),
    .word_count       (word_count[0]),
    .running          (running[0]),
    .release_index    (release_index[0]),
    .early_held       (early_held[0]),
    .handover_valid   (handover_valid[0]),
    .handover_address (handover_address[0]),
    .handover_data    (handover_data[0])
  );

  icic_top_queue u_queue2 (
    .clk              (core_clk),
    .rst              (top_rst),
    .scan_en          (scan_en),
    .push             (packet_valid[1]),
    .push_address     (packet_address[1]),
    .push_data        (packet_data[1]),
    .armed            (armed[1]),
    .arm              (arm[1]),
    .overflow_return  (overflow_return[1]),
    .word_written     (write_enable[1]),
    .word_count       (word_count[1]),
    .running          (running[1]),
    .release_index    (release_index[1]),
    .early_held       (early_held[1]),
    .handover_valid   (handover_valid[1]),
    .handover_address (handover_address[1]),
    .handover_data    (handover_data[1])
  );

  icic_top_queue u_queue3 (
    .clk              (core_clk),
    .rst              (top_rst),
    .scan_en          (scan_en),
    .push             (packet_valid[2]),
    .push_address     (packet_address[2]),
    .push_data        (packet_data[2]),
    .armed            (armed[2]),
    .arm              (arm[2]),
    .overflow_return  (overflow_return[2]),
    .word_written     (write_enable[2]),
    .word_count       (word_count[2]),
    .running          (running[2]),
    .release_index    (release_index[2]),
    .early_held       (early_held[2]),
    .handover_valid   (handover_valid[2]),
    .handover_address (handover_address[2]),
    .handover_data    (handover_data[2])
  );

  icic_top_queue u_queue4 (
    .clk              (core_clk),
    .rst              (top_rst),
    .scan_en          (scan_en),
    .push             (packet_valid[3]),
    .push_address     (packet_address[3]),
    .push_data        (packet_data[3]),
    .armed            (armed[3]),
    .arm              (arm[3]),
    .overflow_return  (overflow_return[3]),
    .word_written     (write_enable[3]),
    .word_count       (word_count[3]),
    .running          (running[3]),
    .release_index    (release_index[3]),
    .early_held       (early_held[3]),
    .handover_valid   (handover_valid[3]),
    .handover_address (handover_address[3]),
    .handover_data    (handover_data[3])
  );

  // ==========================================================================
  // Deskew buffers
  // ==========================================================================
  logic [3:0][WORD_BITS-1:0] read_data;

  icic_sram_64x64 u_deskew1_bank0 (
    .clk           (core_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (word_data[0][63:0]),
    .read_enable   (release_word[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][63:0])
  );

  icic_sram_64x64 u_deskew1_bank1 (
    .clk           (core_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (word_data[0][127:64]),
    .read_enable   (release_word[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][127:64])
  );

  icic_sram_64x64 u_deskew1_bank2 (
    .clk           (core_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (word_data[0][191:128]),
    .read_enable   (release_word[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][191:128])
  );

  icic_sram_64x64 u_deskew1_bank3 (
    .clk           (core_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (word_data[0][255:192]),
    .read_enable   (release_word[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][255:192])
  );

  icic_sram_64x64 u_deskew2_bank0 (
    .clk           (core_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (word_data[1][63:0]),
    .read_enable   (release_word[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][63:0])
  );

  icic_sram_64x64 u_deskew2_bank1 (
    .clk           (core_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (word_data[1][127:64]),
    .read_enable   (release_word[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][127:64])
  );

  icic_sram_64x64 u_deskew2_bank2 (
    .clk           (core_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (word_data[1][191:128]),
    .read_enable   (release_word[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][191:128])
  );

  icic_sram_64x64 u_deskew2_bank3 (
    .clk           (core_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (word_data[1][255:192]),
    .read_enable   (release_word[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][255:192])
  );

  icic_sram_64x64 u_deskew3_bank0 (
    .clk           (core_clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (word_data[2][63:0]),
    .read_enable   (release_word[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2][63:0])
  );

  icic_sram_64x64 u_deskew3_bank1 (
    .clk           (core_clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (word_data[2][127:64]),
    .read_enable   (release_word[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2][127:64])
  );

  icic_sram_64x64 u_deskew3_bank2 (
    .clk           (core_clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (word_data[2][191:128]),
    .read_enable   (release_word[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2][191:128])
  );

  icic_sram_64x64 u_deskew3_bank3 (
    .clk           (core_clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (word_data[2][255:192]),
    .read_enable   (release_word[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2][255:192])
  );

  icic_sram_64x64 u_deskew4_bank0 (
    .clk           (core_clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (word_data[3][63:0]),
    .read_enable   (release_word[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3][63:0])
  );

  icic_sram_64x64 u_deskew4_bank1 (
    .clk           (core_clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (word_data[3][127:64]),
    .read_enable   (release_word[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3][127:64])
  );

  icic_sram_64x64 u_deskew4_bank2 (
    .clk           (core_clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (word_data[3][191:128]),
    .read_enable   (release_word[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3][191:128])
  );

  icic_sram_64x64 u_deskew4_bank3 (
    .clk           (core_clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (word_data[3][255:192]),
    .read_enable   (release_word[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3][255:192])
  );

  // ==========================================================================
  // Partition inputs
  // ==========================================================================
  logic [3:0]                     sample_valid;
  logic [3:0][WORD_BITS-1:0]      sample_data;
  logic [3:0]                     config_valid;
  logic [3:0][CFG_ADDR_BITS-1:0]  config_address;
  logic [3:0][PRELOAD_BITS-1:0]   config_data;

  icic_top_handover u_handover1 (
    .clk              (core_clk),
    .rst              (top_rst),
    .scan_en          (scan_en),
    .read_enable      (release_word[0]),
    .read_data        (read_data[0]),
    .handover_valid   (handover_valid[0]),
    .handover_address (handover_address[0]),
    .handover_data    (handover_data[0]),
    .sample_valid     (sample_valid[0]),
    .sample_data      (sample_data[0]),
    .config_valid     (config_valid[0]),
    .config_address   (config_address[0]),
    .config_data      (config_data[0])
  );

  icic_top_handover u_handover2 (
    .clk              (core_clk),
    .rst              (top_rst),
    .scan_en          (scan_en),
    .read_enable      (release_word[1]),
    .read_data        (read_data[1]),
    .handover_valid   (handover_valid[1]),
    .handover_address (handover_address[1]),
    .handover_data    (handover_data[1]),
    .sample_valid     (sample_valid[1]),
    .sample_data      (sample_data[1]),
    .config_valid     (config_valid[1]),
    .config_address   (config_address[1]),
    .config_data      (config_data[1])
  );

  icic_top_handover u_handover3 (
    .clk              (core_clk),
    .rst              (top_rst),
    .scan_en          (scan_en),
    .read_enable      (release_word[2]),
    .read_data        (read_data[2]),
    .handover_valid   (handover_valid[2]),
    .handover_address (handover_address[2]),
    .handover_data    (handover_data[2]),
    .sample_valid     (sample_valid[2]),
    .sample_data      (sample_data[2]),
    .config_valid     (config_valid[2]),
    .config_address   (config_address[2]),
    .config_data      (config_data[2])
  );

  icic_top_handover u_handover4 (
    .clk              (core_clk),
    .rst              (top_rst),
    .scan_en          (scan_en),
    .read_enable      (release_word[3]),
    .read_data        (read_data[3]),
    .handover_valid   (handover_valid[3]),
    .handover_address (handover_address[3]),
    .handover_data    (handover_data[3]),
    .sample_valid     (sample_valid[3]),
    .sample_data      (sample_data[3]),
    .config_valid     (config_valid[3]),
    .config_address   (config_address[3]),
    .config_data      (config_data[3])
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  logic [3:1]               west_out_valid;
  logic [3:1][DEC_WORD-1:0] west_out_dec;
  logic [2:0]               east_out_valid;
  logic [2:0][DEC_WORD-1:0] east_out_dec;
  logic [3:0]               west_in_valid;
  logic [3:0][DEC_WORD-1:0] west_in_dec;
  logic [3:0]               east_in_valid;
  logic [3:0][DEC_WORD-1:0] east_in_dec;

  icic_carrier u_carrier1 (
    .clk            (core_clk),
    .rst            (carrier1_rst),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .sample_valid   (sample_valid[0]),
    .sample_data    (sample_data[0]),
    .config_valid   (config_valid[0]),
    .config_address (config_address[0]),
    .config_data    (config_data[0]),
    .result_valid   (fec1_valid),
    .result_soft    (fec1_soft),
    .result_hard    (fec1_hard),
    .west_out_valid (),
    .west_out_dec   (),
    .west_in_valid  (west_in_valid[0]),
    .west_in_dec    (west_in_dec[0]),
    .east_out_valid (east_out_valid[0]),
    .east_out_dec   (east_out_dec[0]),
    .east_in_valid  (east_in_valid[0]),
    .east_in_dec    (east_in_dec[0])
  );

  icic_carrier u_carrier2 (
    .clk            (core_clk),
    .rst            (carrier2_rst),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .sample_valid   (sample_valid[1]),
    .sample_data    (sample_data[1]),
    .config_valid   (config_valid[1]),
    .config_address (config_address[1]),
    .config_data    (config_data[1]),
    .result_valid   (fec2_valid),
    .result_soft    (fec2_soft),
    .result_hard    (fec2_hard),
    .west_out_valid (west_out_valid[1]),
    .west_out_dec   (west_out_dec[1]),
    .west_in_valid  (west_in_valid[1]),
    .west_in_dec    (west_in_dec[1]),
    .east_out_valid (east_out_valid[1]),
    .east_out_dec   (east_out_dec[1]),
    .east_in_valid  (east_in_valid[1]),
    .east_in_dec    (east_in_dec[1])
  );

  icic_carrier u_carrier3 (
    .clk            (core_clk),
    .rst            (carrier3_rst),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .sample_valid   (sample_valid[2]),
    .sample_data    (sample_data[2]),
    .config_valid   (config_valid[2]),
    .config_address (config_address[2]),
    .config_data    (config_data[2]),
    .result_valid   (fec3_valid),
    .result_soft    (fec3_soft),
    .result_hard    (fec3_hard),
    .west_out_valid (west_out_valid[2]),
    .west_out_dec   (west_out_dec[2]),
    .west_in_valid  (west_in_valid[2]),
    .west_in_dec    (west_in_dec[2]),
    .east_out_valid (east_out_valid[2]),
    .east_out_dec   (east_out_dec[2]),
    .east_in_valid  (east_in_valid[2]),
    .east_in_dec    (east_in_dec[2])
  );

  icic_carrier u_carrier4 (
    .clk            (core_clk),
    .rst            (carrier4_rst),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .sample_valid   (sample_valid[3]),
    .sample_data    (sample_data[3]),
    .config_valid   (config_valid[3]),
    .config_address (config_address[3]),
    .config_data    (config_data[3]),
    .result_valid   (fec4_valid),
    .result_soft    (fec4_soft),
    .result_hard    (fec4_hard),
    .west_out_valid (west_out_valid[3]),
    .west_out_dec   (west_out_dec[3]),
    .west_in_valid  (west_in_valid[3]),
    .west_in_dec    (west_in_dec[3]),
    .east_out_valid (),
    .east_out_dec   (),
    .east_in_valid  (east_in_valid[3]),
    .east_in_dec    (east_in_dec[3])
  );

  // ==========================================================================
  // Decision exchange
  // ==========================================================================
  // Carrier 1 has no west neighbour and carrier 4 no east neighbour.
  assign west_in_valid[0] = 1'b0;
  assign west_in_dec[0]   = '0;
  assign east_in_valid[3] = 1'b0;
  assign east_in_dec[3]   = '0;

  // Each exchange register is reset with its source partition, one cycle
  // after the top, so it never forwards a valid bit that the partition held
  // before its own reset.
  icic_top_exchange u_exchange12 (
    .clk       (core_clk),
    .rst       (carrier1_rst),
    .scan_en   (scan_en),
    .in_valid  (east_out_valid[0]),
    .in_dec    (east_out_dec[0]),
    .out_valid (west_in_valid[1]),
    .out_dec   (west_in_dec[1])
  );

  icic_top_exchange u_exchange21 (
    .clk       (core_clk),
    .rst       (carrier2_rst),
    .scan_en   (scan_en),
    .in_valid  (west_out_valid[1]),
    .in_dec    (west_out_dec[1]),
    .out_valid (east_in_valid[0]),
    .out_dec   (east_in_dec[0])
  );

  icic_top_exchange u_exchange23 (
    .clk       (core_clk),
    .rst       (carrier2_rst),
    .scan_en   (scan_en),
    .in_valid  (east_out_valid[1]),
    .in_dec    (east_out_dec[1]),
    .out_valid (west_in_valid[2]),
    .out_dec   (west_in_dec[2])
  );

  icic_top_exchange u_exchange32 (
    .clk       (core_clk),
    .rst       (carrier3_rst),
    .scan_en   (scan_en),
    .in_valid  (west_out_valid[2]),
    .in_dec    (west_out_dec[2]),
    .out_valid (east_in_valid[1]),
    .out_dec   (east_in_dec[1])
  );

  icic_top_exchange u_exchange34 (
    .clk       (core_clk),
    .rst       (carrier3_rst),
    .scan_en   (scan_en),
    .in_valid  (east_out_valid[2]),
    .in_dec    (east_out_dec[2]),
    .out_valid (west_in_valid[3]),
    .out_dec   (west_in_dec[3])
  );

  icic_top_exchange u_exchange43 (
    .clk       (core_clk),
    .rst       (carrier4_rst),
    .scan_en   (scan_en),
    .in_valid  (west_out_valid[3]),
    .in_dec    (west_out_dec[3]),
    .out_valid (east_in_valid[2]),
    .out_dec   (east_in_dec[2])
  );

endmodule
