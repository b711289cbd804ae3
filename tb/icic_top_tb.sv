// ============================================================================
// icic_top_tb.sv : self-checking testbench of the canceller top
// ============================================================================
module icic_top_tb;

  import icic_pkg::*;
  import icic_tb_pkg::*;
  import icic_top_model_pkg::*;

  localparam int ITEM_WORD   = 0;
  localparam int ITEM_PACKET = 1;
  localparam int ITEM_IDLE   = 2;

  localparam int PACKET_SPACING = 8;
  localparam int WINDOW_CYCLES  = 2000;
  localparam int ERROR_LIMIT    = 20;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real                  period_ns;
  logic                 clk;
  logic                 scan_clk;
  logic                 rst_n;
  logic                 test_mode;
  logic                 scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  logic [CARRIERS-1:0]                eq_valid;
  logic [CARRIERS-1:0]                eq_packet;
  logic [CARRIERS-1:0][WORD_BITS-1:0] eq_data;
  logic [CARRIERS-1:0]                fec_valid;
  logic [CARRIERS-1:0][SOFT_WORD-1:0] fec_soft;
  logic [CARRIERS-1:0][DEC_WORD-1:0]  fec_hard;

  icic_top dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .eq1_valid  (eq_valid[0]),
    .eq1_packet (eq_packet[0]),
    .eq1_data   (eq_data[0]),
    .eq2_valid  (eq_valid[1]),
    .eq2_packet (eq_packet[1]),
    .eq2_data   (eq_data[1]),
    .eq3_valid  (eq_valid[2]),
    .eq3_packet (eq_packet[2]),
    .eq3_data   (eq_data[2]),
    .eq4_valid  (eq_valid[3]),
    .eq4_packet (eq_packet[3]),
    .eq4_data   (eq_data[3]),
    .fec1_valid (fec_valid[0]),
    .fec1_soft  (fec_soft[0]),
    .fec1_hard  (fec_hard[0]),
    .fec2_valid (fec_valid[1]),
    .fec2_soft  (fec_soft[1]),
    .fec2_hard  (fec_hard[1]),
    .fec3_valid (fec_valid[2]),
    .fec3_soft  (fec_soft[2]),
    .fec3_hard  (fec_hard[2]),
    .fec4_valid (fec_valid[3]),
    .fec4_soft  (fec_soft[3]),
    .fec4_hard  (fec_hard[3])
  );

  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #2.5 scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Random numbers and symbol streams
  // ==========================================================================

  logic [31:0] random_state;
  int          seed;

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] random32();
    random_state = mix(random_state + 32'h9e3779b9);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] word;
    for (int i = 0; i < WORD_BITS / 32; i++) begin
      word[32*i +: 32] = random32();
    end
    return word;
  endfunction

  // 16QAM from the word indices listed, QPSK before the first
  int qam16_change_index [$];
  bit qam16_change_value [$];

  function automatic bit qam16_at(int word);
    bit value;
    value = 0;
    foreach (qam16_change_index[i]) begin
      if (qam16_change_index[i] <= word) begin
        value = qam16_change_value[i];
      end
    end
    return value;
  endfunction

  // level of one rail, {-3,-1,1,3} or {-1,1}
  function automatic int level(int carrier, int polarization, int rail, int symbol);
    logic [31:0] hash;
    hash = mix(seed * 32'h51ed27 ^ carrier * 32'h1000193 ^ polarization * 32'h2c1b3c6d
               ^ rail * 32'h297a2d39 ^ symbol * 32'h9e3779b1);
    if (qam16_at(symbol >>> 3)) begin
      return 2 * int'(hash[1:0]) - 3;
    end
    return hash[0] ? 1 : -1;
  endfunction

  // Leakage taps in the partition's FIR scale: a tap T adds T * D / 32 input
  // LSBs for a neighbour decision level D.
  int leak_real [2][2][TAP_SLOTS];
  int leak_imag [2][2][TAP_SLOTS];

  function automatic void set_leakage();
    int base_real [TAP_SLOTS];
    int base_imag [TAP_SLOTS];
    base_real = '{0, 12, -38, 110, 46, -20, 6};
    base_imag = '{0, -8, 22, 36, -30, 10, 0};
    for (int side = 0; side < 2; side++) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        for (int slot = 0; slot < TAP_SLOTS; slot++) begin
          leak_real[side][polarization][slot] = base_real[slot] * (4 - side - polarization) / 4;
          leak_imag[side][polarization][slot] = base_imag[slot] * (3 + side - polarization) / 3;
        end
      end
    end
  endfunction

  function automatic int saturate8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  // sample word k of one carrier, with leakage from both neighbours
  function automatic logic [WORD_BITS-1:0] sample_word(int carrier, int word);
    logic [WORD_BITS-1:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      int polarization;
      int symbol;
      int leak_i;
      int leak_q;
      int noise_i;
      int noise_q;
      logic [31:0] hash;
      polarization = lane / POL_LANES;
      symbol = POL_LANES * word + lane % POL_LANES;
      leak_i = 0;
      leak_q = 0;
      for (int side = 0; side < 2; side++) begin
        int neighbour;
        neighbour = side == 0 ? carrier - 1 : carrier + 1;
        if (neighbour >= 0 && neighbour < CARRIERS) begin
          for (int slot = 0; slot < TAP_SLOTS; slot++) begin
            int other;
            int d_i;
            int d_q;
            other = symbol + slot - SPAN;
            d_i = level(neighbour, polarization, 0, other);
            d_q = level(neighbour, polarization, 1, other);
            leak_i += leak_real[side][polarization][slot] * d_i - leak_imag[side][polarization][slot] * d_q;
            leak_q += leak_real[side][polarization][slot] * d_q + leak_imag[side][polarization][slot] * d_i;
          end
        end
      end
      hash = mix(seed ^ carrier * 32'h3b9aca07 ^ symbol * 32'h61c88647 ^ lane);
      noise_i = int'(hash[2:0]) - 4;
      noise_q = int'(hash[5:3]) - 4;
      data[16*lane+8 +: 8] = 8'(saturate8(32 * level(carrier, polarization, 0, symbol) + leak_i / 32 + noise_i));
      data[16*lane   +: 8] = 8'(saturate8(32 * level(carrier, polarization, 1, symbol) + leak_q / 32 + noise_q));
    end
    return data;
  endfunction

  // Coded words have rails of magnitude 32 whose signs give the carrier and
  // the word's index in its stream, so that the results read at the ports
  // show which words were released together.
  bit coded_samples;

  function automatic logic [31:0] word_code(int carrier, int word);
    logic [31:0] check;
    check = mix(32'(carrier) * 32'h2545f491 ^ 32'(word) * 32'h9e3779b9 ^ 32'h0c0d0e0f);
    return {2'(carrier), check[13:0], 16'(word)};
  endfunction

  function automatic logic [WORD_BITS-1:0] coded_word(int carrier, int word);
    logic [WORD_BITS-1:0] data;
    logic [31:0]          code;
    code = word_code(carrier, word);
    for (int lane = 0; lane < LANES; lane++) begin
      data[16*lane+8 +: 8] = code[2*lane+1] ? -8'sd32 : 8'sd32;
      data[16*lane   +: 8] = code[2*lane]   ? -8'sd32 : 8'sd32;
    end
    return data;
  endfunction

  // carrier and word of a result, from the signs of its decisions
  function automatic bit decode_result(logic [DEC_WORD-1:0] hard, output int carrier, output int word);
    logic [31:0] code;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [RAIL_BITS-1:0] rail_i;
      logic [RAIL_BITS-1:0] rail_q;
      rail_i = decision_rail(hard, lane, 0);
      rail_q = decision_rail(hard, lane, 1);
      code[2*lane+1] = rail_i[RAIL_BITS-1];
      code[2*lane]   = rail_q[RAIL_BITS-1];
    end
    carrier = int'(code[31:30]);
    word    = int'(code[15:0]);
    return word_code(carrier, word) == code;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  // Every packet carries random bits outside its fields.
  function automatic logic [WORD_BITS-1:0] packet(logic [3:0] code);
    logic [WORD_BITS-1:0] data;
    data = random_word();
    data[3:0] = code;
    return data;
  endfunction

  function automatic logic [WORD_BITS-1:0] alignment_packet(int number);
    logic [WORD_BITS-1:0] data;
    data = packet(PKT_ALIGNMENT);
    data[15:8] = 8'(number);
    return data;
  endfunction

  function automatic logic [WORD_BITS-1:0] step_packet(int exponent);
    logic [WORD_BITS-1:0] data;
    data = packet(PKT_STEP);
    data[11:8] = 4'(exponent);
    return data;
  endfunction

  function automatic logic [WORD_BITS-1:0] freeze_packet(bit freeze);
    logic [WORD_BITS-1:0] data;
    data = packet(PKT_FREEZE);
    data[8] = freeze;
    return data;
  endfunction

  function automatic logic [WORD_BITS-1:0] modulation_packet(int code);
    logic [WORD_BITS-1:0] data;
    data = packet(PKT_MODULATION);
    data[9:8] = 2'(code);
    return data;
  endfunction

  // taps of the leakage, scaled by percent, plus an offset on every slot
  function automatic logic [WORD_BITS-1:0] preload_packet(int side, int polarization, int percent, int offset);
    logic [WORD_BITS-1:0] data;
    data = packet(PKT_PRELOAD);
    data[4] = 1'(side);
    data[5] = 1'(polarization);
    for (int slot = 0; slot < TAP_SLOTS; slot++) begin
      data[16+24*slot    +: 12] = 12'(leak_real[side][polarization][slot] * percent / 100 + offset);
      data[16+24*slot+12 +: 12] = 12'(leak_imag[side][polarization][slot] * percent / 100 - offset);
    end
    return data;
  endfunction

  // ==========================================================================
  // Equalizer streams
  // ==========================================================================

  typedef struct {
    int                   kind;
    int                   index;
    bit                   unspaced;
    logic [WORD_BITS-1:0] data;
  } item_t;

  item_t items         [CARRIERS][$];
  int    next_word     [CARRIERS];
  int    stall         [CARRIERS];
  int    last_packet   [CARRIERS];
  int    words_sent    [CARRIERS];
  int    gap_percent   [CARRIERS];
  bit    junk_inputs;
  int    delivered     [CARRIERS][int];
  int    delivered_cycle [CARRIERS][int];
  int    alignment_sent  [CARRIERS][int];

  // results of coded words, the word from which a preload applies, and the
  // first word seen with it
  int    result_cycle    [CARRIERS][int];
  int    coded_results   [CARRIERS];
  int    preload_word    [CARRIERS];
  int    preload_first   [CARRIERS];

  function automatic void append_words(int n, int count);
    item_t item;
    for (int i = 0; i < count; i++) begin
      item = '{ITEM_WORD, next_word[n], 0, '0};
      items[n].push_back(item);
      next_word[n]++;
    end
  endfunction

  function automatic void append_all_words(int count);
    for (int n = 0; n < CARRIERS; n++) begin
      append_words(n, count);
    end
  endfunction

  function automatic void append_packet(int n, logic [WORD_BITS-1:0] data);
    item_t item;
    item = '{ITEM_PACKET, next_word[n], 0, data};
    items[n].push_back(item);
  endfunction

  function automatic void append_all_packet(logic [WORD_BITS-1:0] data);
    for (int n = 0; n < CARRIERS; n++) begin
      append_packet(n, data);
    end
  endfunction

  // a packet sent whatever the time since the carrier's last one
  function automatic void append_unspaced(int n, logic [WORD_BITS-1:0] data);
    item_t item;
    item = '{ITEM_PACKET, next_word[n], 1, data};
    items[n].push_back(item);
  endfunction

  function automatic void append_idle(int n, int count);
    item_t item;
    for (int i = 0; i < count; i++) begin
      item = '{ITEM_IDLE, next_word[n], 0, '0};
      items[n].push_back(item);
    end
  endfunction

  function automatic void skip_to(int n, int word);
    next_word[n] = word;
  endfunction

  function automatic void clear_streams();
    for (int n = 0; n < CARRIERS; n++) begin
      items[n].delete();
      stall[n] = 0;
    end
  endfunction

  // Stream state at the start of a test, so that tests listed together in
  // +test=A,B run as they do alone.
  function automatic void fresh_streams();
    clear_streams();
    coded_samples = 0;
    qam16_change_index.delete();
    qam16_change_value.delete();
    for (int n = 0; n < CARRIERS; n++) begin
      next_word[n]     = 0;
      words_sent[n]    = 0;
      gap_percent[n]   = 0;
      coded_results[n] = 0;
      preload_word[n]  = -1;
      preload_first[n] = -1;
      delivered_cycle[n].delete();
      result_cycle[n].delete();
    end
  endfunction

  function automatic bit streams_empty();
    for (int n = 0; n < CARRIERS; n++) begin
      if (items[n].size() > 0) return 0;
    end
    return 1;
  endfunction

  // cycles until carrier n sends the first packet of its stream
  function automatic int cycles_to_packet(int n);
    for (int i = 0; i < items[n].size(); i++) begin
      if (items[n][i].kind == ITEM_PACKET) return i + stall[n];
    end
    return -1;
  endfunction

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  icic_top_model model;
  top_in_t       inputs;
  top_out_t      expected;
  word_trace_t   trace;
  int            cycle;
  logic          reset_n;
  int            check_from;
  bit            top_only;
  bit            model_only;
  int            errors;
  int            words_out;
  int            model_words;
  int            max_latency;
  bit            no_results;

  // throughput window
  bit            window_open;
  int            window_start;
  int            window_count [CARRIERS];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int first_lane(logic [SOFT_WORD-1:0] expected_soft, logic [SOFT_WORD-1:0] got_soft);
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_soft[20*lane +: 20] !== got_soft[20*lane +: 20]) return lane;
    end
    return -1;
  endfunction

  // outputs of this cycle against the model
  function automatic void check_outputs();
    if (check_from < 0 || cycle < check_from) return;

    // the model against the streams alone, with no design behind it
    if (model_only) begin
      if (trace.valid) check_latency();
      if (window_open && cycle >= window_start && cycle < window_start + WINDOW_CYCLES) begin
        for (int n = 0; n < CARRIERS; n++) begin
          window_count[n] += int'(trace.valid);
        end
      end
      return;
    end

    // scan_out is not compared: the RTL ties it low, but in a stitched
    // netlist it carries the last flop of each chain.

    for (int n = 0; n < CARRIERS; n++) begin
      logic expected_valid;
      expected_valid = top_only ? trace.valid : expected.fec_valid[n];
      if (fec_valid[n] !== expected_valid) begin
        fail($sformatf("carrier %0d fec_valid expected %b got %b (word %0d)", n + 1, expected_valid,
                       fec_valid[n], trace.index));
      end
      if (!top_only) begin
        if (expected.fec_valid[n] !== trace.valid) begin
          fail($sformatf("carrier %0d partition model valid %b disagrees with top model %b",
                         n + 1, expected.fec_valid[n], trace.valid));
        end
        if (fec_soft[n] !== expected.fec_soft[n]) begin
          int lane;
          lane = first_lane(expected.fec_soft[n], fec_soft[n]);
          fail($sformatf("carrier %0d word %0d fec_soft lane %0d expected %h got %h", n + 1, trace.index, lane,
                         expected.fec_soft[n][20*lane +: 20], fec_soft[n][20*lane +: 20]));
        end
        if (fec_hard[n] !== expected.fec_hard[n]) begin
          fail($sformatf("carrier %0d word %0d fec_hard expected %h got %h", n + 1, trace.index,
                         expected.fec_hard[n], fec_hard[n]));
        end
      end
    end

    if (fec_valid !== '0) begin
      check_latency();
    end

    if (coded_samples) begin
      check_coded();
    end

    if (window_open && cycle >= window_start && cycle < window_start + WINDOW_CYCLES) begin
      for (int n = 0; n < CARRIERS; n++) begin
        window_count[n] += int'(fec_valid[n] === 1'b1);
      end
    end
  endfunction

  // Port-to-port latency is 17 cycles from the last carrier's delivery, more
  // only when the word before it or the start of release held it back. The
  // four words must also be the same symbol of the equalizers' streams.
  function automatic void check_latency();
    int last;
    int latency;
    int symbol;
    if (!trace.valid) begin
      fail("result word with no released word behind it");
      return;
    end
    last = 0;
    for (int n = 0; n < CARRIERS; n++) begin
      if (int'(trace.deliver[n]) > last) last = int'(trace.deliver[n]);
    end
    latency = cycle - last;
    if (latency > max_latency) max_latency = latency;
    if (latency != TOP_LATENCY + int'(trace.waited)) begin
      fail($sformatf("latency %0d cycles, expected %0d + %0d waited", latency, TOP_LATENCY, trace.waited));
    end
    if (trace.waited != 0 && !trace.chained) begin
      fail($sformatf("word %0d waited %0d cycles with no word released before it", trace.index, trace.waited));
    end
    for (int n = 0; n < CARRIERS; n++) begin
      if (!delivered[n].exists(int'(trace.deliver[n]))) begin
        fail($sformatf("carrier %0d released a word never sent in cycle %0d", n + 1, trace.deliver[n]));
        return;
      end
    end
    symbol = delivered[0][int'(trace.deliver[0])];
    for (int n = 1; n < CARRIERS; n++) begin
      if (delivered[n][int'(trace.deliver[n])] != symbol) begin
        fail($sformatf("carrier %0d word %0d paired with carrier 1 word %0d", n + 1,
                       delivered[n][int'(trace.deliver[n])], symbol));
      end
    end
    words_out++;
  endfunction

  // Results of coded words, judged from the ports alone. Every result is a
  // word sent on its own carrier, and the four carriers give the same word
  // in one cycle. A word is read from the deskew 14 cycles before its result,
  // and the word 64 places on in the carrier's stream takes the same address,
  // so it must reach its input register after that read. Otherwise the
  // address was read and written in one cycle, or written over unread.
  localparam int READ_TO_RESULT = 14;

  function automatic void check_coded();
    int carrier;
    int word;
    int common;
    common = -1;
    for (int n = 0; n < CARRIERS; n++) begin
      int shifted;
      int off_level;
      if (fec_valid[n] !== 1'b1) continue;
      if (!decode_result(fec_hard[n], carrier, word) || carrier != n) begin
        fail($sformatf("carrier %0d result is no word sent on it", n + 1));
        continue;
      end
      if (common < 0) begin
        common = word;
      end else if (word != common) begin
        fail($sformatf("carrier %0d released word %0d beside word %0d", n + 1, word, common));
      end
      coded_results[n]++;
      result_cycle[n][word] = cycle;
      if (result_cycle[n].exists(word - DESKEW_DEPTH) && delivered_cycle[n].exists(word)) begin
        if (delivered_cycle[n][word] + 1 <= result_cycle[n][word - DESKEW_DEPTH] - READ_TO_RESULT) begin
          fail($sformatf("carrier %0d word %0d written in cycle %0d, word %0d read in cycle %0d", n + 1, word,
                         delivered_cycle[n][word] + 1, word - DESKEW_DEPTH,
                         result_cycle[n][word - DESKEW_DEPTH] - READ_TO_RESULT));
        end
      end

      // All taps are 0, so every rail is +-64 until the preload moves the
      // polarization X rails off it.
      shifted   = 0;
      off_level = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int rail = 0; rail < 2; rail++) begin
          int value;
          value = soft_rail(fec_soft[n], lane, rail);
          if (value != 64 && value != -64) begin
            if (lane < POL_LANES) shifted++;
            else off_level++;
          end
        end
      end
      if (off_level != 0 || (shifted != 0 && shifted != 2 * POL_LANES)) begin
        fail($sformatf("carrier %0d word %0d has %0d X and %0d Y rails off +-64", n + 1, word, shifted, off_level));
      end else if (shifted != 0 && preload_first[n] < 0) begin
        preload_first[n] = word;
      end
      if ((shifted != 0) != (preload_word[n] >= 0 && word >= preload_word[n])) begin
        fail($sformatf("carrier %0d word %0d %s the preload", n + 1, word, shifted != 0 ? "has" : "lacks"));
      end
    end
    if (common >= 0 && fec_valid !== '1) begin
      fail($sformatf("word %0d released on carriers %b only", common, fec_valid));
    end
  endfunction

  // words that carrier n is behind the leading carrier
  function automatic int lag(int n);
    int most;
    most = 0;
    for (int m = 0; m < CARRIERS; m++) begin
      if (words_sent[m] > most) most = words_sent[m];
    end
    return most - words_sent[n];
  endfunction

  // next item of each stream onto the ports
  function automatic void drive_streams();
    for (int n = 0; n < CARRIERS; n++) begin
      inputs.eq_valid[n]  = 1'b0;
      inputs.eq_packet[n] = 1'b0;
      inputs.eq_data[n]   = random_word();
      if (junk_inputs) begin
        inputs.eq_valid[n]  = random32() % 4 != 0;
        inputs.eq_packet[n] = random32() % 3 == 0;
        inputs.eq_data[n][7:0] = 8'(random32() % 6);
        continue;
      end
      if (stall[n] > 0) begin
        stall[n]--;
        continue;
      end
      if (items[n].size() == 0) continue;
      if (items[n][0].kind == ITEM_WORD && gap_percent[n] > 0 && lag(n) < 40 && random_below(100) < gap_percent[n]) continue;
      if (items[n][0].kind == ITEM_PACKET && !items[n][0].unspaced && cycle - last_packet[n] < PACKET_SPACING) continue;
      case (items[n][0].kind)
        ITEM_WORD: begin
          inputs.eq_valid[n] = 1'b1;
          inputs.eq_data[n]  = coded_samples ? coded_word(n, items[n][0].index) : sample_word(n, items[n][0].index);
          delivered[n][cycle] = items[n][0].index;
          delivered_cycle[n][items[n][0].index] = cycle;
          words_sent[n]++;
        end
        ITEM_PACKET: begin
          inputs.eq_valid[n]  = 1'b1;
          inputs.eq_packet[n] = 1'b1;
          inputs.eq_data[n]   = items[n][0].data;
          last_packet[n] = cycle;
          if (items[n][0].data[3:0] == PKT_ALIGNMENT) begin
            alignment_sent[n][int'(items[n][0].data[15:8])] = cycle;
          end
        end
        default: begin
        end
      endcase
      void'(items[n].pop_front());
    end
  endfunction

  // One process does the work of every cycle, and scenarios wait for it, so
  // the simulator builds the cycle once instead of at every call site.
  bit   running;
  event cycle_done;

  always @(negedge clk) begin
    if (running) begin
      check_outputs();

      inputs.rst_n     = reset_n;
      inputs.test_mode = 1'b0;
      inputs.scan_en   = 1'b0;
      inputs.scan_in   = SCAN_BITS'(random32());
      inputs.scan_in[SCAN_BITS-1:32] = 4'(random32());
      drive_streams();

      rst_n     = inputs.rst_n;
      test_mode = inputs.test_mode;
      scan_en   = inputs.scan_en;
      scan_in   = inputs.scan_in;
      eq_valid  = inputs.eq_valid;
      eq_packet = inputs.eq_packet;
      eq_data   = inputs.eq_data;

      expected = model.step(inputs);
      trace    = model.result();
      model_words += int'(trace.valid);
      cycle++;
      -> cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles) tick();
  endtask

  // until every stream is sent and the pipeline is empty
  task automatic drain();
    while (!streams_empty()) tick();
    run(40);
  endtask

  // rst_n low for a number of cycles, the first at the next tick
  task automatic reset_for(int cycles);
    if (check_from < 0) check_from = cycle + 6;
    reset_n = 1'b0;
    run(cycles);
    reset_n = 1'b1;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  int event_number;

  function automatic void align_all();
    event_number++;
    append_all_packet(alignment_packet(event_number));
  endfunction

  function automatic void preload_all(int percent);
    for (int side = 0; side < 2; side++) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        append_all_packet(preload_packet(side, polarization, percent, 0));
      end
    end
  endfunction

  function automatic void set_skew(int skew0, int skew1, int skew2, int skew3);
    stall[0] += skew0;
    stall[1] += skew1;
    stall[2] += skew2;
    stall[3] += skew3;
  endfunction

  function automatic void modulation_all(bit qam16, int word);
    qam16_change_index.push_back(word);
    qam16_change_value.push_back(qam16);
    append_all_packet(modulation_packet(qam16 ? MOD_16QAM : MOD_QPSK));
  endfunction

  // All four send a word every cycle for well over the window after
  // alignment, with the taps preloaded near the leakage and adaptation on.
  task automatic test_workload();
    reset_for(8);
    run(4);
    preload_all(90);
    append_all_packet(step_packet(7));
    modulation_all(1, 0);
    align_all();
    set_skew(0, 2, 1, 3);
    append_all_words(WINDOW_CYCLES + 200);
    while (trace.valid !== 1'b1) tick();
    window_open  = 1;
    window_start = cycle + 50;
    drain();
  endtask

  // Carrier 4 lags carrier 1 by 56 words, the largest skew allowed, while
  // settings change on chosen words, with common gaps and gaps on the
  // leading carrier.
  task automatic test_skew();
    reset_for(8);
    run(3);
    preload_all(50);
    align_all();
    set_skew(0, 18, 37, 56);
    append_all_words(60);
    append_all_packet(step_packet(5));
    append_all_words(40);
    modulation_all(1, 100);
    append_all_words(60);
    for (int n = 0; n < CARRIERS; n++) append_idle(n, 1);
    append_all_words(30);
    for (int n = 0; n < CARRIERS; n++) append_idle(n, 3);
    append_all_words(10);
    append_packet(0, step_packet(3));
    append_packet(1, preload_packet(0, 0, 120, 7));
    append_packet(2, freeze_packet(1));
    append_packet(3, preload_packet(1, 1, 0, 0));
    append_all_words(40);
    gap_percent[0] = 10;
    append_packet(0, step_packet(9));
    append_packet(0, freeze_packet(1));
    append_all_words(40);
    modulation_all(0, 280);
    append_packet(2, freeze_packet(0));
    append_all_words(50);
    modulation_all(1, 330);
    append_all_words(70);
    drain();
  endtask

  // carrier whose next word overflows, or -1
  function automatic int about_to_overflow();
    for (int n = 0; n < CARRIERS; n++) begin
      if (model.occupancy(n) == DESKEW_DEPTH - 1 && model.in_valid[n] && !model.in_packet[n]) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Carrier 4 stops until a leading carrier overflows, with packets queued
  // on carriers 1 and 2. An alignment packet on carrier 4 that reaches its
  // input register as the overflow takes effect arms it, and the same event
  // on the others completes it. A second overflow follows with no alignment
  // near it.
  task automatic test_overflow();
    item_t item;
    int    leader;
    reset_for(8);
    run(3);
    append_packet(0, preload_packet(1, 0, 80, 0));
    append_packet(1, preload_packet(0, 1, 80, 0));
    modulation_all(1, 0);
    align_all();
    set_skew(0, 5, 10, 15);
    append_all_words(150);
    for (int n = 0; n < 3; n++) append_words(n, 40);
    append_packet(0, step_packet(4));
    append_packet(1, modulation_packet(MOD_QPSK));
    append_packet(0, freeze_packet(1));
    for (int n = 0; n < 3; n++) append_words(n, 100);

    // The word now on the leader's port overflows in the next cycle and
    // takes effect two cycles after that. The leader then pauses so that
    // it overflows once.
    leader = -1;
    while (leader < 0) begin
      tick();
      leader = about_to_overflow();
      if (cycle > 2000) begin
        fail("no overflow");
        return;
      end
    end
    event_number++;
    item = '{ITEM_IDLE, 0, 0, '0};
    items[leader].insert(1, item);
    items[leader].insert(1, item);
    append_idle(3, 2);
    item = '{ITEM_PACKET, next_word[3], 1, alignment_packet(event_number)};
    items[3].push_back(item);
    run(4);
    if (!model.overflow_seen) fail("overflow not in the expected cycle");

    // carrier 4 is armed, the others get packets while unaligned and then
    // the same event
    clear_streams();
    for (int n = 0; n < CARRIERS; n++) skip_to(n, 400);
    qam16_change_index.push_back(400);
    qam16_change_value.push_back(0);
    append_idle(3, 30);
    append_packet(1, step_packet(6));
    append_packet(2, freeze_packet(1));
    for (int n = 0; n < 3; n++) append_packet(n, alignment_packet(event_number));
    append_all_words(250);
    drain();

    // Carrier 3 stops and the others overflow with nothing arriving as it
    // takes effect. Carrier 1's queued packets must leave at once, so that
    // when it is armed last, release starts with no delay.
    for (int n = 0; n < CARRIERS; n++) items[n].delete();
    for (int n = 0; n < CARRIERS; n++) begin
      if (n != 2) append_words(n, 30);
    end
    append_packet(0, step_packet(2));
    append_words(0, 10);
    append_packet(0, freeze_packet(0));
    for (int n = 0; n < CARRIERS; n++) begin
      if (n != 2) append_words(n, 90);
    end
    while (!model.overflow_seen) begin
      tick();
      if (cycle > 4000) begin
        fail("no second overflow");
        return;
      end
    end
    run(12);
    clear_streams();
    event_number++;
    for (int n = 0; n < CARRIERS; n++) begin
      skip_to(n, 900);
      if (n == 0) append_idle(n, 3);
      append_packet(n, alignment_packet(event_number));
    end
    append_all_words(150);
    drain();
  endtask

  // Events A and B 64 words apart, the closest allowed, with a reset that
  // ends after A passed carrier 1 but before it reached carriers 2 to 4.
  // Packets that carrier 4 queued after A become early at B and delay the
  // start while words wait. Then repeated and partial events in running
  // traffic.
  task automatic test_events();
    reset_for(8);
    run(3);
    modulation_all(1, 0);
    set_skew(0, 10, 20, 30);
    append_all_words(40);
    event_number = 20;
    align_all();
    append_all_words(10);
    append_packet(3, step_packet(3));
    append_all_words(20);
    append_packet(3, freeze_packet(1));
    append_all_words(34);
    align_all();
    append_all_words(200);
    while (cycles_to_packet(0) != 2) tick();
    reset_n = 1'b0;
    run(4);
    reset_n = 1'b1;
    while (!model.aligned()) tick();
    run(60);

    // repeated event, a repeated number, one carrier alone
    align_all();
    append_all_words(64);
    append_all_packet(alignment_packet(event_number));
    append_all_words(64);
    append_packet(1, alignment_packet(event_number + 5));
    append_all_words(64);
    append_packet(2, alignment_packet(event_number + 6));
    append_all_words(64);
    drain();
  endtask

  // Every packet type, discarded packets, two and three packets on one
  // word, and packets every 8 cycles on carrier 1 at full rate.
  task automatic test_packets();
    reset_for(8);
    run(3);
    append_packet(1, preload_packet(0, 0, 100, 0));
    append_packet(1, preload_packet(1, 1, 70, 3));
    append_all_packet(packet(4'd0));
    append_packet(0, packet(4'd7));
    append_packet(2, packet(4'd15));
    append_packet(3, modulation_packet(2));
    append_packet(0, modulation_packet(3));
    modulation_all(1, 0);
    align_all();
    set_skew(3, 0, 6, 1);
    append_all_words(50);
    append_packet(0, step_packet(2));
    append_packet(1, freeze_packet(1));
    append_packet(2, preload_packet(1, 0, 60, -5));
    append_packet(3, preload_packet(0, 1, 130, 0));
    append_packet(2, modulation_packet(MOD_QPSK));
    append_all_words(70);

    // two on one word on carriers 2 and 4, three on carrier 1
    append_packet(1, preload_packet(0, 0, 40, 2));
    append_packet(1, step_packet(4));
    append_packet(3, freeze_packet(0));
    append_packet(3, step_packet(1));
    append_all_words(80);
    append_packet(0, step_packet(6));
    append_packet(0, freeze_packet(1));
    append_packet(0, preload_packet(1, 1, 90, 0));
    append_packet(2, modulation_packet(MOD_16QAM));
    append_all_words(30);
    append_packet(0, freeze_packet(0));
    append_all_words(30);

    // full rate on carrier 1
    for (int i = 0; i < 16; i++) begin
      append_words(0, 9);
      append_packet(0, i % 2 == 0 ? step_packet(3 + i % 5) : freeze_packet(i % 4 == 1));
    end
    for (int n = 1; n < CARRIERS; n++) append_words(n, 144);
    append_all_words(60);
    drain();
  endtask

  // Carrier 3 is armed alone and overflows with release stopped, so it alone
  // returns to unaligned and goes on sending words that are dropped, while
  // the others are armed with the next event and take packets as they wait
  // for it. Carrier 1's alignment packet for an event of its own is in its
  // input register in the cycle before release would start, which holds the
  // start. Carrier 1 is then armed with that event and no later event comes,
  // so release never starts and every carrier overflows and returns alone.
  task automatic test_start();
    int lone_event;
    int next_event;
    int rearms_before;
    int holds_before;
    int starts_before;
    int stops_before;
    int returns_before [CARRIERS];
    int words_before;
    rearms_before = model.rearms;
    holds_before  = model.alignment_holds;
    starts_before = model.starts;
    stops_before  = model.stops;
    returns_before = model.returns;
    words_before  = model_words;
    reset_for(8);
    run(3);
    lone_event   = 40;
    next_event   = 41;
    event_number = 42;

    // carrier 3 alone, 64 words and 24 more
    skip_to(2, 0);
    append_packet(2, alignment_packet(lone_event));
    append_words(2, DESKEW_DEPTH + 24);
    append_idle(2, 50);

    // next event after the overflow returns
    for (int n = 0; n < CARRIERS; n++) begin
      if (n != 2) begin
        append_idle(n, 75);
        append_packet(n, alignment_packet(next_event));
      end
    end

    // packets while armed
    // The step exponent 5 keeps bits 15:8 of the step packet off the event
    // number, so a parser that took it for an alignment packet would arm
    // carrier 2 with another event.
    skip_to(1, 1000);
    append_words(1, 10);
    append_packet(1, step_packet(5));
    append_words(1, 20);
    append_idle(1, 33);
    skip_to(3, 1000);
    append_words(3, 14);
    append_packet(3, freeze_packet(1));
    append_words(3, 16);
    append_idle(3, 33);

    // carrier 1 keeps within the skew before its own event
    skip_to(0, 3000);
    append_idle(0, 44);
    append_words(0, 20);

    // carrier 3 completes the event, carrier 1 rearms a cycle later
    skip_to(2, 1000);
    append_packet(2, alignment_packet(next_event));
    append_packet(0, alignment_packet(event_number));
    skip_to(0, 1000);
    for (int n = 0; n < CARRIERS; n++) begin
      append_words(n, 1200 - next_word[n]);
    end
    drain();
    if (model.rearms == rearms_before || model.alignment_holds == holds_before) fail("start case not reached");
    if (model.starts != starts_before || model.stops != stops_before || model_words != words_before) begin
      fail("release started");
    end
    for (int n = 0; n < CARRIERS; n++) begin
      if (model.returns[n] == returns_before[n]) fail($sformatf("carrier %0d never returned alone", n + 1));
    end
    no_results = 1;
  endtask

  // Reset alone, in mid-traffic at 2 cycles with traffic in the first
  // cycle after it, a 1-cycle pulse, and a longer reset with traffic on.
  task automatic test_reset();
    reset_for(8);
    run(10);
    reset_for(3);
    run(20);

    preload_all(80);
    modulation_all(1, 0);
    align_all();
    set_skew(0, 4, 8, 2);
    append_all_words(300);
    while (model_words < 60) tick();

    // one-cycle pulse: no effect
    reset_for(1);
    run(30);

    // 2 cycles: a packet in the last cycle of reset is lost, the event in
    // the next cycle is taken
    reset_for(2);
    clear_streams();
    event_number++;
    for (int n = 0; n < CARRIERS; n++) begin
      item_t item;
      skip_to(n, 600);
      append_words(n, 1);
      item = '{ITEM_PACKET, next_word[n], 1, step_packet(2)};
      items[n].push_back(item);
      item = '{ITEM_PACKET, next_word[n], 1, alignment_packet(event_number)};
      items[n].push_back(item);
    end
    append_all_words(150);
    while (model_words < 150) tick();

    // 5 cycles with the equalizers still sending
    reset_for(5);
    run(15);
    align_all();
    append_all_words(120);
    drain();
    reset_for(2);
    run(20);
  endtask

  // Junk on every input from a random start, then a reset of the minimum
  // length and traffic in the first cycle after it.
  task automatic test_random_start();
    junk_inputs = 1;
    run(40);
    check_from = cycle + 6;
    reset_n = 1'b0;
    run(2);
    reset_n = 1'b1;
    junk_inputs = 0;
    for (int n = 0; n < CARRIERS; n++) begin
      item_t item;
      append_idle(n, 1);
      item = '{ITEM_PACKET, next_word[n], 1, step_packet(1)};
      items[n].push_back(item);
      item = '{ITEM_PACKET, next_word[n], 1, alignment_packet(7)};
      items[n].push_back(item);
    end
    modulation_all(1, 0);
    append_all_words(200);
    drain();
  endtask

  // Random skew, gaps, packets and events, within the equalizers' rules.
  task automatic test_random();
    int word;
    int last_event;
    int choice;
    int carrier;
    int value [4];
    reset_for(6);
    run(3);
    preload_all(random_below(120));
    align_all();
    for (int n = 0; n < CARRIERS; n++) stall[n] += random_below(30);
    for (int n = 0; n < CARRIERS; n++) gap_percent[n] = 2 + random_below(10);
    word = 0;
    last_event = 0;
    while (word < 1800) begin
      int length;
      length = 12 + random_below(40);
      append_all_words(length);
      word += length;

      // one draw per statement, so every simulator sees the same streams
      choice  = random_below(8);
      carrier = random_below(CARRIERS);
      for (int i = 0; i < 4; i++) value[i] = random_below(150);
      case (choice)
        0: modulation_all(value[0] % 2, word);
        1: append_packet(carrier, step_packet(value[0] % 12));
        2: append_packet(carrier, freeze_packet(value[0] % 3 == 0));
        3: append_packet(carrier, preload_packet(value[0] % 2, value[1] % 2, value[2], value[3] % 9 - 4));
        4: if (word - last_event >= 64 && value[0] % 3 == 0) begin
          align_all();
          last_event = word;
        end
        5: for (int n = 0; n < CARRIERS; n++) append_idle(n, 1 + value[n] % 3);
        default: begin
        end
      endcase
    end
    drain();
  endtask

  // ==========================================================================
  // Realignment
  // ==========================================================================

  // one tap preload of 48 + 0j in slot 3, polarization X
  function automatic logic [WORD_BITS-1:0] single_tap_packet(int side);
    logic [WORD_BITS-1:0] data;
    data = packet(PKT_PRELOAD);
    data[4] = 1'(side);
    data[5] = 1'b0;
    data[16 +: PRELOAD_BITS] = '0;
    data[16+24*3 +: 12] = 12'd48;
    return data;
  endfunction

  int realign_cases;
  int realign_passed;
  int realign_lost;
  int realign_mismatched;
  bit realign_quiet;

  // Events spacing words apart on every carrier with no gaps, the late carrier
  // lag cycles behind the others. A 2-cycle reset drops the others' alignment
  // packet of the second event and keeps the late one's, so the late carrier
  // is armed alone and overflows when the spacing is over 64 words, and the
  // next event must realign all four. Words are coded, and their stream
  // index restarts at 0 in each case. With packets, a preload follows word 5
  // of the next event on the carrier after the late one, queued before the
  // late carrier returns, and another follows the late carrier's own packet
  // of that event; both must apply at their words.
  task automatic realign_case(int spacing, int lag, int late, bit with_packets = 0);
    int early;
    int dropped_event;
    int dropped_cycle;
    int late_packet;
    int expected_start;
    int errors_before;
    int starts_before;
    int results_before [CARRIERS];
    int first_word;
    int last_word;
    int gaps;
    string outcome;

    // fresh start
    clear_streams();
    reset_for(3);
    run(3);
    for (int n = 0; n < CARRIERS; n++) begin
      skip_to(n, 0);
      delivered_cycle[n].delete();
      result_cycle[n].delete();
      coded_results[n] = 0;
      preload_word[n]  = -1;
    end
    errors_before = errors;

    // four events, the second dropped by the reset on all but the late carrier
    early = (late + 1) % CARRIERS;
    dropped_event = event_number + 2;
    for (int e = 0; e < 4; e++) begin
      event_number++;
      for (int n = 0; n < CARRIERS; n++) begin
        append_unspaced(n, alignment_packet(event_number));
        if (with_packets && e == 2 && n == late) begin
          append_unspaced(n, single_tap_packet(n == 0));
          preload_word[n] = next_word[n];
        end
        for (int word = 0; word < spacing; word++) begin
          append_words(n, 1);
          if (with_packets && e == 2 && n == early && word == 5) begin
            append_unspaced(n, single_tap_packet(n == 0));
            preload_word[n] = next_word[n];
          end
        end
      end
    end
    stall[late] += lag;

    // the early carriers' packet in the last port cycle that the reset drops
    while (cycles_to_packet(early) != 3) tick();
    reset_n = 1'b0;
    run(2);
    reset_n = 1'b1;
    dropped_cycle = cycle + 1;

    // With no lag the reset drops the event on all four.
    while (cycle < dropped_cycle + lag + 2) tick();
    for (int n = 0; n < CARRIERS; n++) begin
      bit armed_alone;
      armed_alone = n == late && lag > 0;
      if (model.armed[n] != armed_alone || (armed_alone && model.event_number[n] != 8'(dropped_event))) begin
        fail($sformatf("realign case not reached: carrier %0d %s", n + 1, model.armed[n] ? "armed" : "unarmed"));
      end
      results_before[n] = coded_results[n];
    end
    starts_before = model.starts;

    while (!streams_empty()) tick();
    run(20);

    // The start follows the late carrier's packet of the next event by 3
    // cycles. At spacings of 65 to 67 words its last overflowing word is in
    // its input register in the packet's port cycle, which holds the start
    // one cycle more.
    late_packet    = alignment_sent[late][(dropped_event + 1) % 256];
    expected_start = late_packet + 3;
    if (lag > 0 && spacing > DESKEW_DEPTH && spacing <= DESKEW_DEPTH + 3) expected_start++;
    if (model.starts != starts_before + 1 || model.start_event != 8'(dropped_event + 1)) begin
      fail($sformatf("model started %0d times, last with event %0d", model.starts - starts_before, model.start_event));
    end else if (model.start_cycle != expected_start) begin
      fail($sformatf("release started in cycle %0d, %0d after the late carrier's packet", model.start_cycle,
                     model.start_cycle - late_packet));
    end

    // two events of results, continuous but for the late carrier's packet
    first_word = 2 * spacing;
    last_word  = 4 * spacing - 1;
    for (int n = 0; n < CARRIERS; n++) begin
      if (coded_results[n] - results_before[n] != 2 * spacing) begin
        fail($sformatf("carrier %0d gave %0d results after the reset, expected %0d", n + 1,
                       coded_results[n] - results_before[n], 2 * spacing));
      end
    end
    gaps = -1;
    if (result_cycle[0].exists(first_word) && result_cycle[0].exists(last_word)) begin
      gaps = result_cycle[0][last_word] - result_cycle[0][first_word] + 1 - 2 * spacing;
    end
    if (gaps != 1) begin
      fail($sformatf("%0d cycles without a result between words %0d and %0d", gaps, first_word, last_word));
    end

    realign_cases++;
    if (errors == errors_before) begin
      realign_passed++;
      outcome = "realigned";
    end else if (coded_results[0] == results_before[0]) begin
      realign_lost++;
      outcome = "FAIL, no result after the reset";
    end else begin
      realign_mismatched++;
      outcome = "FAIL, results differ from the model";
    end
    if (!realign_quiet || errors != errors_before) begin
      string first_result;
      first_result = "none";
      if (result_cycle[0].exists(first_word)) begin
        first_result = $sformatf("%0d (+%0d)", result_cycle[0][first_word], result_cycle[0][first_word] - late_packet);
      end
      $display("realign spacing %0d lag %0d late carrier %0d%s: next event's packet in cycle %0d, start in %0d (+%0d), first result %s: %s",
               spacing, lag, late + 1, with_packets ? " with preloads" : "", late_packet, model.start_cycle,
               model.start_cycle - late_packet, first_result, outcome);
    end
  endtask

  // Spacings and lags at which a return of every carrier would keep the block
  // unaligned, their neighbours and the ends of the range, the late carrier
  // rotated, and two with preloads. +sweep=full runs every
  // spacing from 64 to 130 words with every lag from 0 to 56 cycles.
  task automatic test_realign();
    int    spacings [] = '{80, 100, 80, 100, 121, 122, 65, 66, 67, 64, 80, 130, 140, 80, 66};
    int    lags     [] = '{30, 50, 56, 56, 56, 56, 30, 56, 40, 56, 8, 0, 56, 30, 30};
    bit    preloads [] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
    string sweep;
    int    index;
    sweep = "";
    void'($value$plusargs("sweep=%s", sweep));
    coded_samples = 1;

    if (sweep == "full") begin
      realign_quiet = 1;
      index = 0;
      for (int spacing = 64; spacing <= 130; spacing++) begin
        for (int lag = 0; lag <= 56; lag++) begin
          realign_case(spacing, lag, index % CARRIERS);
          index++;
        end
      end
    end else begin
      foreach (spacings[i]) realign_case(spacings[i], lags[i], (i + 3) % CARRIERS, preloads[i]);
    end
    $display("realign: %0d cases, %0d realigned and matched, %0d gave no result, %0d mismatched",
             realign_cases, realign_passed, realign_lost, realign_mismatched);
  endtask

  // Events 64 words apart on every carrier, carrier 3 48 cycles behind. A
  // 2-cycle reset drops the others' alignment packet of event E and keeps
  // carrier 3's, which then sends 8 modulation packets in E's period and ends
  // it 56 cycles behind. Its packets turn early when it is armed with E+1,
  // and while they are handed over the others' packet of E+2 is in their
  // input registers in the cycle before release would start. Release must
  // wait for E+2 on all four. Every carrier sends a preload before word 10
  // of E+4, which must apply at that word on every carrier.
  task automatic test_rearm();
    int late;
    int dropped_event;
    int dropped_cycle;
    int starts_before;
    int holds_before;
    int early_before;
    int results_before [CARRIERS];
    int event_first    [7];
    int start_packet;
    late          = 2;
    coded_samples = 1;
    reset_for(8);
    run(3);

    stall[late] += 48;
    dropped_event = event_number + 2;
    // Alignment packets count in no packet spacing, so the first modulation
    // packet follows two words after one.
    for (int e = 0; e < 7; e++) begin
      event_number++;
      event_first[e] = next_word[0];
      for (int n = 0; n < CARRIERS; n++) begin
        append_unspaced(n, alignment_packet(event_number));
        for (int word = 0; word < DESKEW_DEPTH; word++) begin
          append_words(n, 1);
          if (e == 1 && n == late && word % 8 == 1) append_unspaced(n, modulation_packet(MOD_QPSK));
          if (e == 5 && word == 9) append_packet(n, single_tap_packet(n == 0 || n == 2));
        end
      end
    end
    for (int n = 0; n < CARRIERS; n++) preload_word[n] = event_first[5] + 10;

    // carrier 1's packet of E in the last port cycle that the reset drops
    while (cycles_to_packet(0) != 3) tick();
    reset_n = 1'b0;
    run(2);
    reset_n = 1'b1;
    dropped_cycle = cycle + 1;
    while (cycle < dropped_cycle + 50) tick();
    for (int n = 0; n < CARRIERS; n++) begin
      if (model.armed[n] != (n == late) || (n == late && model.event_number[n] != 8'(dropped_event))) begin
        fail($sformatf("rearm case not reached: carrier %0d %s", n + 1, model.armed[n] ? "armed" : "unarmed"));
      end
      results_before[n] = coded_results[n];
    end
    starts_before = model.starts;
    holds_before  = model.alignment_holds;
    early_before  = model.early_packets;
    drain();

    // start with E+2 three cycles after carrier 3's packet of it
    start_packet = alignment_sent[late][(dropped_event + 2) % 256];
    if (model.early_packets - early_before != 8 || model.alignment_holds == holds_before) begin
      fail($sformatf("%0d early packets, %0d starts held by an alignment packet", model.early_packets - early_before,
                     model.alignment_holds - holds_before));
    end
    if (model.starts != starts_before + 1 || model.start_event != 8'(dropped_event + 2)
        || model.start_cycle != start_packet + 3) begin
      fail($sformatf("release started %0d times, last in cycle %0d with event %0d", model.starts - starts_before,
                     model.start_cycle, model.start_event));
    end
    for (int n = 0; n < CARRIERS; n++) begin
      int event_index;
      if (coded_results[n] - results_before[n] != 4 * DESKEW_DEPTH) begin
        fail($sformatf("carrier %0d gave %0d results after the reset", n + 1, coded_results[n] - results_before[n]));
      end
      event_index = 0;
      for (int e = 0; e < 7; e++) begin
        if (preload_first[n] >= event_first[e]) event_index = e;
      end
      $display("rearm carrier %0d: preload from word %0d of event E+%0d", n + 1,
               preload_first[n] - event_first[event_index], event_index - 1);
    end
    $display("rearm: carrier 3's packet of E+1 in cycle %0d, the others' of E+2 in %0d and carrier 3's in %0d, start in %0d",
             alignment_sent[late][(dropped_event + 1) % 256], alignment_sent[0][(dropped_event + 2) % 256], start_packet,
             model.start_cycle);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test_name;
  string test_list [$];

  initial begin
    model          = new();
    running        = 0;
    seed           = 1;
    test_name      = "workload";
    top_only       = $test$plusargs("top_only");
    model_only     = $test$plusargs("model_only");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    for (int from = 0, i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    random_state   = mix(32'(seed) ^ 32'h5eed0001);
    cycle          = 0;
    check_from     = -1;
    errors         = 0;
    words_out      = 0;
    model_words    = 0;
    max_latency    = 0;
    no_results     = 0;
    event_number   = 0;
    junk_inputs    = 0;
    window_open    = 0;
    realign_cases      = 0;
    realign_passed     = 0;
    realign_lost       = 0;
    realign_mismatched = 0;
    realign_quiet      = 0;
    set_leakage();
    fresh_streams();
    for (int n = 0; n < CARRIERS; n++) begin
      last_packet[n]  = -PACKET_SPACING;
      window_count[n] = 0;
    end

    // the first edge comes before the first tick
    reset_n        = test_list[0] == "random_start";
    inputs         = '0;
    inputs.rst_n   = reset_n;
    rst_n          = reset_n;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    eq_valid       = '0;
    eq_packet      = '0;
    eq_data        = '0;
    expected       = model.step(inputs);
    trace          = model.result();
    cycle          = 1;
    @(posedge clk);
    running        = 1;

    foreach (test_list[i]) begin
      if (i > 0) fresh_streams();
      case (test_list[i])
        "workload":     test_workload();
        "skew":         test_skew();
        "overflow":     test_overflow();
        "events":       test_events();
        "packets":      test_packets();
        "reset":        test_reset();
        "start":        test_start();
        "realign":      test_realign();
        "rearm":        test_rearm();
        "random_start": test_random_start();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", test_list[i]));
      endcase
    end

    $display("test %s seed %0d: %0d cycles, %0d words out, largest latency %0d", test_name, seed, cycle,
             words_out, max_latency);
    $display("deskew: %0d overflows, %0d early packets, %0d rearms, %0d packets discarded, occupancy up to %0d",
             model.overflows, model.early_packets, model.rearms, model.packets_discarded, model.largest_occupancy);
    if (words_out == 0 && !no_results) begin
      fail("no result word in the whole run");
    end
    if (window_open) begin
      int fewest;
      fewest = window_count[0];
      for (int n = 1; n < CARRIERS; n++) begin
        if (window_count[n] < fewest) fewest = window_count[n];
      end
      $display("FIGURE symbols_per_cycle %0.3f", 8.0 * fewest / WINDOW_CYCLES);
      if (fewest != WINDOW_CYCLES) begin
        fail($sformatf("%0d result words in a window of %0d cycles", fewest, WINDOW_CYCLES));
      end
    end
    if (errors > 0) begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog, longer for the full realign sweep
  initial begin
    string sweep;
    int    limit;
    limit = 20000;
    if ($value$plusargs("sweep=%s", sweep) && sweep == "full") limit = 4000000;
    repeat (limit) @(posedge clk);
    $error("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
