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
          inputs.eq_data[n]  = sample_word(n, items[n][0].index);
          delivered[n][cycle] = items[n][0].index;
          words_sent[n]++;
        end
        ITEM_PACKET: begin
          inputs.eq_valid[n]  = 1'b1;
          inputs.eq_packet[n] = 1'b1;
          inputs.eq_data[n]   = items[n][0].data;
          last_packet[n] = cycle;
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

  // Carrier 3 is armed alone and overflows, and goes on sending words that
  // must be dropped while the others are armed with the next event and take
  // packets as they wait for it. Carrier 1 is armed again, with an event of
  // its own, in the cycle before release starts, so every release copy runs
  // on with event numbers that no longer agree. Only an event that reaches
  // one carrier can arm it in that cycle within the skew limit.
  task automatic test_start();
    int lone_event;
    int next_event;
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
    if (model.overflows == 0 || model.rearms == 0) fail("start case not reached");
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
  // Main
  // ==========================================================================

  string test_name;

  initial begin
    model          = new();
    running        = 0;
    seed           = 1;
    test_name      = "workload";
    top_only       = $test$plusargs("top_only");
    model_only     = $test$plusargs("model_only");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random_state   = mix(32'(seed) ^ 32'h5eed0001);
    cycle          = 0;
    check_from     = -1;
    errors         = 0;
    words_out      = 0;
    model_words    = 0;
    max_latency    = 0;
    event_number   = 0;
    junk_inputs    = 0;
    window_open    = 0;
    set_leakage();
    for (int n = 0; n < CARRIERS; n++) begin
      next_word[n]    = 0;
      stall[n]        = 0;
      last_packet[n]  = -PACKET_SPACING;
      words_sent[n]   = 0;
      gap_percent[n]  = 0;
      window_count[n] = 0;
    end

    // the first edge comes before the first tick
    reset_n        = test_name == "random_start";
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

    case (test_name)
      "workload":     test_workload();
      "skew":         test_skew();
      "overflow":     test_overflow();
      "events":       test_events();
      "packets":      test_packets();
      "reset":        test_reset();
      "start":        test_start();
      "random_start": test_random_start();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s seed %0d: %0d cycles, %0d words out, largest latency %0d", test_name, seed, cycle,
             words_out, max_latency);
    $display("deskew: %0d overflows, %0d early packets, %0d rearms, %0d packets discarded, occupancy up to %0d",
             model.overflows, model.early_packets, model.rearms, model.packets_discarded, model.largest_occupancy);
    if (words_out == 0) begin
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

  // watchdog
  initial begin
    repeat (20000) @(posedge clk);
    $error("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
