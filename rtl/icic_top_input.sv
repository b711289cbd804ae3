// ============================================================================
// icic_top_input.sv : input register and packet parser, one carrier
// ============================================================================
module icic_top_input
  import icic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     eq_valid,
  input  logic                     eq_packet,
  input  logic [WORD_BITS-1:0]     eq_data,
  output logic                     word_valid,
  output logic [WORD_BITS-1:0]     word_data,
  output logic                     packet_valid,
  output logic [CFG_ADDR_BITS-1:0] packet_address,
  output logic [PRELOAD_BITS-1:0]  packet_data,
  output logic                     align_valid,
  output logic [7:0]               align_event,
  output logic                     align_present
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic                 input_valid;
  logic                 input_packet;
  logic [WORD_BITS-1:0] input_data;
  logic                 data_clk;

  // align_present equals align_valid, from a register of its own, since it
  // is status for the release copies across the die.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid   <= 1'b0;
      align_present <= 1'b0;
    end else begin
      input_valid   <= eq_valid;
      align_present <= eq_valid & eq_packet & (eq_data[3:0] == PKT_ALIGNMENT);
    end
  end

  icic_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (eq_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    input_packet <= eq_packet;
    input_data   <= eq_data;
  end

  // ==========================================================================
  // Sample words
  // ==========================================================================
  assign word_valid = input_valid & ~input_packet;
  assign word_data  = input_data;

  // ==========================================================================
  // Packet decode
  // ==========================================================================
  logic       is_packet;
  logic [3:0] packet_type;
  logic       known_type;

  assign is_packet   = input_valid & input_packet;
  assign packet_type = input_data[3:0];

  // Only QPSK and 16QAM are accepted in this revision.
  always_comb begin
    known_type     = 1'b0;
    packet_address = '0;
    packet_data    = '0;
    case (packet_type)
      PKT_PRELOAD: begin
        known_type     = 1'b1;
        packet_address = {2'b00, input_data[5], input_data[4]};
        packet_data    = input_data[16 +: PRELOAD_BITS];
      end
      PKT_STEP: begin
        known_type       = 1'b1;
        packet_address   = CFG_STEP;
        packet_data[3:0] = input_data[11:8];
      end
      PKT_FREEZE: begin
        known_type     = 1'b1;
        packet_address = CFG_FREEZE;
        packet_data[0] = input_data[8];
      end
      PKT_MODULATION: begin
        known_type       = ~input_data[9];
        packet_address   = CFG_MODULATION;
        packet_data[1:0] = input_data[9:8];
      end
      default: begin
        known_type = 1'b0;
      end
    endcase
  end

  assign packet_valid = is_packet & known_type;

  // alignment
  assign align_valid = is_packet & (packet_type == PKT_ALIGNMENT);
  assign align_event = input_data[15:8];

endmodule
