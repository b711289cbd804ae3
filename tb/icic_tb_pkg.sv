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

  // ==========================================================================
  // Pipeline positions
  // ==========================================================================
  // Ages are counted in cycles back from the cycle given to step().
  localparam int TAP_GROUPS       = 4;
  localparam int TENTATIVE_AGE    = 1;
  localparam int WINDOW_AGE       = 5;
  localparam int RESULT_AGE       = 11;
  localparam int UPDATE_AGE       = 14;
  localparam int PRELOAD_AGE      = 4;
  localparam int DISCARD_SPAN     = 10;
  localparam int HISTORY_AGE      = 3;
  localparam int RING             = 16;
  localparam int LATENCY          = RESULT_AGE + 1;

  localparam int TENTATIVE_STEP   = 64;
  localparam int FINAL_STEP       = 128;
  localparam int REFERENCE_UNIT   = 64;

  // ==========================================================================
  // Field access
  // ==========================================================================
  function automatic int sample_rail(logic [WORD_BITS-1:0] word, int lane, bit quadrature);
    logic signed [SAMPLE_BITS-1:0] value;
    value = quadrature ? word[16*lane +: 8] : word[16*lane+8 +: 8];
    return int'(value);
  endfunction

  function automatic logic [RAIL_BITS-1:0] decision_rail(logic [DEC_WORD-1:0] word, int lane,
                                                         bit quadrature);
    return quadrature ? word[6*lane +: 3] : word[6*lane+3 +: 3];
  endfunction

  function automatic int soft_rail(logic [SOFT_WORD-1:0] word, int lane, bit quadrature);
    logic signed [SOFT_BITS-1:0] value;
    value = quadrature ? word[20*lane +: 10] : word[20*lane+10 +: 10];
    return int'(value);
  endfunction

  function automatic int preload_tap(logic [PRELOAD_BITS-1:0] data, int slot, bit imaginary);
    logic signed [TAP_BITS-1:0] value;
    value = imaginary ? data[24*slot+12 +: 12] : data[24*slot +: 12];
    return int'(value);
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 <<< (bits - 1)) - 1;
    low  = -(1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int rail_level(logic [RAIL_BITS-1:0] rail);
    int level;
    level = 2 * int'(rail[1:0]) + 1;
    return rail[2] ? -level : level;
  endfunction

  function automatic int rail_sign(logic [RAIL_BITS-1:0] rail);
    return rail[2] ? -1 : 1;
  endfunction

  // step is the 16QAM threshold: 64 for the tentative slicer, 128 for the final one
  function automatic logic [RAIL_BITS-1:0] slice(int value, logic [1:0] modulation, int step);
    logic [RAIL_BITS-1:0] rail;
    int magnitude;
    magnitude = value < 0 ? -value : value;
    rail[2]   = value < 0;
    rail[1:0] = (modulation == MOD_16QAM && magnitude >= step) ? 2'd1 : 2'd0;
    return rail;
  endfunction

  function automatic int step_round(int gradient, int exponent);
    if (exponent == 0) return gradient;
    return (gradient + (1 <<< (exponent - 1))) >>> exponent;
  endfunction

  function automatic logic [DEC_WORD-1:0] tentative_word(logic [WORD_BITS-1:0] sample,
                                                         logic [1:0] modulation);
    logic [DEC_WORD-1:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word[6*lane+3 +: 3] = slice(sample_rail(sample, lane, 0), modulation, TENTATIVE_STEP);
      word[6*lane   +: 3] = slice(sample_rail(sample, lane, 1), modulation, TENTATIVE_STEP);
    end
    return word;
  endfunction

  // ==========================================================================
  // Partition model
  // ==========================================================================
  // Cycle model of one partition. step() takes the inputs of one cycle and
  // returns the outputs of the next cycle, that is, the registers after the
  // rising edge that ends the cycle. Tap groups are numbered as their
  // configuration addresses: bit 0 is the neighbour (0 west, 1 east) and
  // bit 1 the polarization.
  class icic_carrier_model;

    // Outputs are undefined until the first reset edge.
    bit                      defined;
    int unsigned             cycle;

    // settings registers
    logic [STEP_BITS-1:0]    step_exponent;
    logic                    freeze;
    logic [1:0]              modulation;

    // taps by group and slot
    int                      tap_real        [TAP_GROUPS][TAP_SLOTS];
    int                      tap_imag        [TAP_GROUPS][TAP_SLOTS];

    // words by cycle of arrival
    bit                      word_valid      [RING];
    logic [WORD_BITS-1:0]    word_sample     [RING];
    logic [1:0]              word_modulation [RING];
    logic                    word_freeze     [RING];
    logic [STEP_BITS-1:0]    word_step       [RING];
    logic [SOFT_WORD-1:0]    word_soft       [RING];
    logic [DEC_WORD-1:0]     word_hard       [RING];
    bit                      word_discard    [RING][TAP_GROUPS];
    int                      gradient_real   [RING][TAP_GROUPS][TAP_SLOTS];
    int                      gradient_imag   [RING][TAP_GROUPS][TAP_SLOTS];

    // preloads by cycle of the write
    bit                      preload_valid   [RING];
    logic [1:0]              preload_group   [RING];
    logic [PRELOAD_BITS-1:0] preload_data    [RING];

    // exchange inputs by cycle, west 0 and east 1
    bit                      exchange_valid  [RING][2];
    logic [DEC_WORD-1:0]     exchange_dec    [RING][2];

    // last valid exchange word older than the current window
    bit                      history_valid   [2];
    logic [DEC_WORD-1:0]     history_dec     [2];

    function new();
      defined = 0;
      cycle   = 0;
      clear();
    endfunction

    function int at(int age);
      return int'((cycle - age) % RING);
    endfunction

    function void clear();
      step_exponent = STEP_BITS'(STEP_RESET);
      freeze        = 1'b0;
      modulation    = MOD_QPSK;
      for (int group = 0; group < TAP_GROUPS; group++) begin
        for (int slot = 0; slot < TAP_SLOTS; slot++) begin
          tap_real[group][slot] = 0;
          tap_imag[group][slot] = 0;
        end
      end
      for (int index = 0; index < RING; index++) begin
        word_valid[index]        = 0;
        word_soft[index]         = '0;
        word_hard[index]         = '0;
        preload_valid[index]     = 0;
        exchange_valid[index][0] = 0;
        exchange_valid[index][1] = 0;
      end
      history_valid[0] = 0;
      history_valid[1] = 0;
    endfunction

    function int tap(int group, int slot, bit imaginary);
      return imaginary ? tap_imag[group][slot] : tap_real[group][slot];
    endfunction

    // ------------------------------------------------------------------------
    // One cycle
    // ------------------------------------------------------------------------
    function carrier_out_t step(carrier_in_t inputs);
      carrier_out_t outputs;
      int           slot;

      cycle++;
      outputs = '0;

      if (inputs.rst === 1'b1) begin
        clear();
        defined = 1;
        return outputs;
      end
      slot = at(0);

      // configuration write
      preload_valid[slot] = 0;
      if (inputs.config_valid === 1'b1) begin
        case (inputs.config_address)
          CFG_PRELOAD_WEST_X, CFG_PRELOAD_EAST_X, CFG_PRELOAD_WEST_Y, CFG_PRELOAD_EAST_Y: begin
            preload_valid[slot] = 1;
            preload_group[slot] = inputs.config_address[1:0];
            preload_data[slot]  = inputs.config_data;
            for (int age = 1; age <= DISCARD_SPAN; age++) begin
              word_discard[at(age)][inputs.config_address[1:0]] = 1;
            end
          end
          CFG_STEP:       step_exponent = inputs.config_data[STEP_BITS-1:0];
          CFG_FREEZE:     freeze        = inputs.config_data[0];
          CFG_MODULATION: modulation    = inputs.config_data[1:0];
          default: ;
        endcase
      end

      // input register, settings taken with the word
      word_valid[slot]      = inputs.sample_valid === 1'b1;
      word_sample[slot]     = inputs.sample_data;
      word_modulation[slot] = modulation;
      word_freeze[slot]     = freeze;
      word_step[slot]       = step_exponent;
      word_soft[slot]       = '0;
      word_hard[slot]       = '0;
      for (int group = 0; group < TAP_GROUPS; group++) begin
        word_discard[slot][group] = 0;
      end

      // exchange inputs and history
      for (int side = 0; side < 2; side++) begin
        if (exchange_valid[at(HISTORY_AGE)][side]) begin
          history_valid[side] = 1;
          history_dec[side]   = exchange_dec[at(HISTORY_AGE)][side];
        end
      end
      exchange_valid[slot][0] = inputs.west_in_valid === 1'b1;
      exchange_dec[slot][0]   = inputs.west_in_dec;
      exchange_valid[slot][1] = inputs.east_in_valid === 1'b1;
      exchange_dec[slot][1]   = inputs.east_in_dec;

      // cancellation, once the window is complete
      if (word_valid[at(WINDOW_AGE)]) begin
        cancel(at(WINDOW_AGE));
      end

      // tap writes at the end of the cycle
      apply_update(at(UPDATE_AGE));
      apply_preload(at(PRELOAD_AGE));

      // registers seen in the next cycle
      if (word_valid[at(TENTATIVE_AGE)]) begin
        outputs.west_out_valid = 1'b1;
        outputs.east_out_valid = 1'b1;
        outputs.west_out_dec   = tentative_word(word_sample[at(TENTATIVE_AGE)],
                                                word_modulation[at(TENTATIVE_AGE)]);
        outputs.east_out_dec   = outputs.west_out_dec;
      end
      if (word_valid[at(RESULT_AGE)]) begin
        outputs.result_valid = 1'b1;
        outputs.result_soft  = word_soft[at(RESULT_AGE)];
        outputs.result_hard  = word_hard[at(RESULT_AGE)];
      end
      return outputs;
    endfunction

    // ------------------------------------------------------------------------
    // FIR, subtraction, final slicer and LMS correlation of one word
    // ------------------------------------------------------------------------
    // Called for the word of cycle t in step(t+5). Window words are 0 previous,
    // 1 current (cycle t+3) and 2 next (cycle t+4, else t+5).
    function void cancel(int word);
      bit                  window_valid [2][3];
      logic [DEC_WORD-1:0] window_dec   [2][3];
      int                  current;

      current = at(WINDOW_AGE - 3);
      for (int side = 0; side < 2; side++) begin
        window_valid[side][0] = history_valid[side];
        window_dec[side][0]   = history_dec[side];
        window_valid[side][1] = exchange_valid[current][side];
        window_dec[side][1]   = exchange_dec[current][side];
        if (exchange_valid[at(WINDOW_AGE - 4)][side]) begin
          window_valid[side][2] = 1;
          window_dec[side][2]   = exchange_dec[at(WINDOW_AGE - 4)][side];
        end else begin
          window_valid[side][2] = exchange_valid[at(WINDOW_AGE - 5)][side];
          window_dec[side][2]   = exchange_dec[at(WINDOW_AGE - 5)][side];
        end
      end

      for (int group = 0; group < TAP_GROUPS; group++) begin
        for (int slot = 0; slot < TAP_SLOTS; slot++) begin
          gradient_real[word][group][slot] = 0;
          gradient_imag[word][group][slot] = 0;
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        int                   polarization;
        int                   position;
        int                   sum_real;
        int                   sum_imag;
        int                   soft_i;
        int                   soft_q;
        int                   error_i;
        int                   error_q;
        logic [RAIL_BITS-1:0] hard_i;
        logic [RAIL_BITS-1:0] hard_q;
        bit                   term_valid [2][TAP_SLOTS];
        logic [RAIL_BITS-1:0] term_i     [2][TAP_SLOTS];
        logic [RAIL_BITS-1:0] term_q     [2][TAP_SLOTS];

        polarization = lane / POL_LANES;
        position     = lane % POL_LANES;
        sum_real     = 0;
        sum_imag     = 0;

        // leakage FIR
        for (int side = 0; side < 2; side++) begin
          int group;
          group = 2 * polarization + side;
          for (int offset = -SPAN; offset <= SPAN; offset++) begin
            int tap_slot;
            int source;
            int symbol;
            int level_i;
            int level_q;
            tap_slot = offset + 3;
            symbol   = position + offset;
            source   = symbol < 0 ? 0 : (symbol >= POL_LANES ? 2 : 1);
            symbol   = (symbol + POL_LANES) % POL_LANES;
            term_valid[side][tap_slot] = window_valid[side][source];
            term_i[side][tap_slot] = decision_rail(window_dec[side][source],
                                                   POL_LANES * polarization + symbol, 0);
            term_q[side][tap_slot] = decision_rail(window_dec[side][source],
                                                   POL_LANES * polarization + symbol, 1);
            if (term_valid[side][tap_slot]) begin
              level_i   = rail_level(term_i[side][tap_slot]);
              level_q   = rail_level(term_q[side][tap_slot]);
              sum_real += tap_real[group][tap_slot] * level_i - tap_imag[group][tap_slot] * level_q;
              sum_imag += tap_real[group][tap_slot] * level_q + tap_imag[group][tap_slot] * level_i;
            end
          end
        end

        // subtraction and final slicer
        soft_i = saturate(2 * sample_rail(word_sample[word], lane, 0) - ((sum_real + 8) >>> 4),
                          SOFT_BITS);
        soft_q = saturate(2 * sample_rail(word_sample[word], lane, 1) - ((sum_imag + 8) >>> 4),
                          SOFT_BITS);
        hard_i = slice(soft_i, word_modulation[word], FINAL_STEP);
        hard_q = slice(soft_q, word_modulation[word], FINAL_STEP);
        word_soft[word][20*lane+10 +: 10] = soft_i[SOFT_BITS-1:0];
        word_soft[word][20*lane    +: 10] = soft_q[SOFT_BITS-1:0];
        word_hard[word][6*lane+3   +: 3]  = hard_i;
        word_hard[word][6*lane     +: 3]  = hard_q;

        // error against the reference level, correlated with decision signs
        error_i = soft_i - REFERENCE_UNIT * rail_level(hard_i);
        error_q = soft_q - REFERENCE_UNIT * rail_level(hard_q);
        for (int side = 0; side < 2; side++) begin
          int group;
          group = 2 * polarization + side;
          for (int offset = -SPAN; offset <= SPAN; offset++) begin
            int tap_slot;
            int sign_i;
            int sign_q;
            tap_slot = offset + 3;
            if (term_valid[side][tap_slot]) begin
              sign_i = rail_sign(term_i[side][tap_slot]);
              sign_q = rail_sign(term_q[side][tap_slot]);
              gradient_real[word][group][tap_slot] += error_i * sign_i + error_q * sign_q;
              gradient_imag[word][group][tap_slot] += error_q * sign_i - error_i * sign_q;
            end
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tap writes
    // ------------------------------------------------------------------------
    function void apply_update(int word);
      if (!word_valid[word] || word_freeze[word]) return;
      for (int group = 0; group < TAP_GROUPS; group++) begin
        if (!word_discard[word][group]) begin
          for (int offset = -SPAN; offset <= SPAN; offset++) begin
            int tap_slot;
            tap_slot = offset + 3;
            tap_real[group][tap_slot] = saturate(tap_real[group][tap_slot] +
                step_round(gradient_real[word][group][tap_slot], int'(word_step[word])), TAP_BITS);
            tap_imag[group][tap_slot] = saturate(tap_imag[group][tap_slot] +
                step_round(gradient_imag[word][group][tap_slot], int'(word_step[word])), TAP_BITS);
          end
        end
      end
    endfunction

    function void apply_preload(int write);
      if (!preload_valid[write]) return;
      for (int offset = -SPAN; offset <= SPAN; offset++) begin
        int tap_slot;
        tap_slot = offset + 3;
        tap_real[preload_group[write]][tap_slot] = preload_tap(preload_data[write], tap_slot, 0);
        tap_imag[preload_group[write]][tap_slot] = preload_tap(preload_data[write], tap_slot, 1);
      end
    endfunction

  endclass

endpackage
