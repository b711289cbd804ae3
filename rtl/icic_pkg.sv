// ============================================================================
// icic_pkg.sv : sizes and codes shared by every level
// ============================================================================
package icic_pkg;

  // sizing parameter: leakage FIR taps per neighbour (3, 5 or 7)
  localparam int TAPS          = 3;
  localparam int SPAN          = (TAPS - 1) / 2;

  // word layout
  localparam int LANES         = 16;
  localparam int POL_LANES     = 8;
  localparam int SAMPLE_BITS   = 8;
  localparam int SOFT_BITS     = 10;
  localparam int RAIL_BITS     = 3;
  localparam int WORD_BITS     = LANES * 2 * SAMPLE_BITS;   // 256
  localparam int SOFT_WORD     = LANES * 2 * SOFT_BITS;     // 320
  localparam int DEC_WORD      = LANES * 2 * RAIL_BITS;     // 96

  // taps
  localparam int TAP_BITS      = 12;
  localparam int TAP_SLOTS     = 7;
  localparam int PRELOAD_BITS  = TAP_SLOTS * 2 * TAP_BITS;  // 168
  localparam int STEP_BITS     = 4;
  localparam int STEP_RESET    = 8;

  // partition configuration addresses
  localparam int CFG_ADDR_BITS = 4;
  localparam logic [3:0] CFG_PRELOAD_WEST_X = 4'd0;
  localparam logic [3:0] CFG_PRELOAD_EAST_X = 4'd1;
  localparam logic [3:0] CFG_PRELOAD_WEST_Y = 4'd2;
  localparam logic [3:0] CFG_PRELOAD_EAST_Y = 4'd3;
  localparam logic [3:0] CFG_STEP           = 4'd4;
  localparam logic [3:0] CFG_FREEZE         = 4'd5;
  localparam logic [3:0] CFG_MODULATION     = 4'd6;

  // packet types
  localparam logic [3:0] PKT_PRELOAD        = 4'd1;
  localparam logic [3:0] PKT_STEP           = 4'd2;
  localparam logic [3:0] PKT_FREEZE         = 4'd3;
  localparam logic [3:0] PKT_MODULATION     = 4'd4;
  localparam logic [3:0] PKT_ALIGNMENT      = 4'd5;

  // modulation codes
  localparam logic [1:0] MOD_QPSK           = 2'd0;
  localparam logic [1:0] MOD_16QAM          = 2'd1;
  localparam logic [1:0] MOD_64QAM          = 2'd2;

  // deskew
  localparam int DESKEW_DEPTH  = 64;
  localparam int QUEUE_DEPTH   = 8;

  // scan
  localparam int CARRIER_CHAINS = 8;
  localparam int TOP_CHAINS     = 4;

endpackage
