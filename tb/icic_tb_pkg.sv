// ============================================================================
// icic_tb_pkg.sv : port types and reference model of the partition
// ============================================================================
package icic_tb_pkg;

  import icic_pkg::*;

  // partition inputs in one cycle
  typedef struct packed {
    logic                     rst;
    logic                     sample_valid;
    logic [WORD_BITS-1:0]     sample_data;
    logic                     config_valid;
    logic [CFG_ADDR_BITS-1:0] config_address;
    logic [PRELOAD_BITS-1:0]  config_data;
    logic                     west_in_valid;
    logic [DEC_WORD-1:0]      west_in_dec;
    logic                     east_in_valid;
    logic [DEC_WORD-1:0]      east_in_dec;
  } carrier_in_t;

  // partition outputs in one cycle
  typedef struct packed {
    logic                     result_valid;
    logic [SOFT_WORD-1:0]     result_soft;
    logic [DEC_WORD-1:0]      result_hard;
    logic                     west_out_valid;
    logic [DEC_WORD-1:0]      west_out_dec;
    logic                     east_out_valid;
    logic [DEC_WORD-1:0]      east_out_dec;
  } carrier_out_t;

  // Cycle model of one partition. step() takes the inputs of one cycle and
  // returns the outputs of the next cycle, that is, the registers after the
  // rising edge that ends the cycle.
  class icic_carrier_model;

    function new();
    endfunction

    function carrier_out_t step(carrier_in_t inputs);
      carrier_out_t outputs;
      outputs = '0;
      return outputs;
    endfunction

  endclass

endpackage
