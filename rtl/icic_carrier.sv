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

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic                 input_valid;
  logic [WORD_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= sample_data;
  end

  // ==========================================================================
  // Sample buffer
  // ==========================================================================
  logic [5:0]           buffer_write_address;
  logic [5:0]           buffer_read_address;
  logic [WORD_BITS-1:0] buffer_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_address <= 6'd0;
      buffer_read_address  <= 6'd57;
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
  // Outputs
  // ==========================================================================
  assign result_valid   = 1'b0;
  assign result_soft    = '0;
  assign result_hard    = '0;
  assign west_out_valid = 1'b0;
  assign west_out_dec   = '0;
  assign east_out_valid = 1'b0;
  assign east_out_dec   = '0;

endmodule
