// ============================================================================
// icic_carrier_tb.sv : self-checking testbench of one carrier partition
// ============================================================================
module icic_carrier_tb;

  import icic_pkg::*;
  import icic_tb_pkg::*;

  localparam int LIMIT_CYCLES = 20000;
  localparam int PROBE_RING   = 32;
  localparam int WEST         = 0;
  localparam int EAST         = 1;

  // schedule actions, taken between cycles
  localparam int ACT_NONE     = 0;
  localparam int ACT_KNOWN    = 1;
  localparam int ACT_CHECK    = 2;
  localparam int ACT_PROBE    = 3;
  localparam int ACT_LIVE     = 4;
  localparam int ACT_GARBAGE  = 5;

  typedef struct packed {
    logic                    cycle;
    logic                    reset;
    logic                    word;
    logic                    write;
    logic [3:0]              address;
    logic [PRELOAD_BITS-1:0] data;
    logic [3:0]              action;
    logic [3:0]              argument;
  } request_t;

  // ==========================================================================
  // Stimulus, schedule and checks
  // ==========================================================================
  // Everything without a time control lives in this class. Verilator then
  // compiles each step once instead of inlining it at every call site.
  class carrier_bench;

    icic_carrier_model       model;
    request_t                schedule [$];

    int                      cycle;
    int                      failures;
    bit                      armed;
    carrier_out_t            expected;
    bit                      garbage;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    // A generator of its own keeps the stimulus equal in every simulator.
    int unsigned             random_state;

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int below(int bound);
      return int'(next_random() % bound);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

    function logic [255:0] random_bits();
      logic [255:0] bits;
      for (int part = 0; part < 8; part++) begin
        bits[32*part +: 32] = next_random();
      end
      return bits;
    endfunction

    // ------------------------------------------------------------------------
    // Channel and symbol streams
    // ------------------------------------------------------------------------
    // Leakage taps are in tap units, so a converged LMS lands near them.
    int                      leak_real        [2][2][TAP_SLOTS];
    int                      leak_imag        [2][2][TAP_SLOTS];
    bit                      side_live        [2];
    logic [1:0]              line_modulation;
    int                      noise_amplitude;
    int                      raw_per_mille;
    int                      drop_per_mille;

    int                      own_level        [4][LANES][2];
    int                      neighbour_level  [2][4][LANES][2];
    logic [WORD_BITS-1:0]    neighbour_sample [2][4];
    int                      words_generated;
    int                      words_sent;

    function int draw_level();
      int level;
      level = (line_modulation == MOD_16QAM && chance(500)) ? 3 : 1;
      return chance(500) ? -level : level;
    endfunction

    function void generate_word();
      int index;
      index = words_generated % 4;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int rail = 0; rail < 2; rail++) begin
          own_level[index][lane][rail] = draw_level();
          for (int side = 0; side < 2; side++) begin
            int value;
            neighbour_level[side][index][lane][rail] = draw_level();
            value = saturate(32 * neighbour_level[side][index][lane][rail] + between(-4, 4), 8);
            neighbour_sample[side][index][16*lane + 8*(1-rail) +: 8] = value[7:0];
          end
        end
      end
      words_generated++;
    endfunction

    function void randomize_channel(int magnitude);
      for (int side = 0; side < 2; side++) begin
        for (int polarization = 0; polarization < 2; polarization++) begin
          for (int slot = 0; slot < TAP_SLOTS; slot++) begin
            int scale;
            scale = (slot == 3) ? magnitude : magnitude / 2;
            leak_real[side][polarization][slot] = between(-scale, scale);
            leak_imag[side][polarization][slot] = between(-scale, scale);
          end
        end
      end
    endfunction

    // own sample of the next word, with leakage from both neighbours
    function logic [WORD_BITS-1:0] own_sample();
      logic [WORD_BITS-1:0] sample;
      int                   word;
      word = words_sent;
      if (chance(raw_per_mille)) begin
        return random_bits();
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int polarization;
        int position;
        int sum_real;
        int sum_imag;
        int value_i;
        int value_q;
        polarization = lane / POL_LANES;
        position     = lane % POL_LANES;
        sum_real     = 0;
        sum_imag     = 0;
        for (int side = 0; side < 2; side++) begin
          if (side_live[side]) begin
            for (int offset = -SPAN; offset <= SPAN; offset++) begin
              int symbol;
              int source;
              int level_i;
              int level_q;
              int tap_r;
              int tap_i;
              symbol    = position + offset;
              source    = (word + (symbol < 0 ? -1 : (symbol >= POL_LANES ? 1 : 0)) + 4) % 4;
              symbol    = POL_LANES * polarization + (symbol + POL_LANES) % POL_LANES;
              level_i   = neighbour_level[side][source][symbol][0];
              level_q   = neighbour_level[side][source][symbol][1];
              tap_r     = leak_real[side][polarization][offset + 3];
              tap_i     = leak_imag[side][polarization][offset + 3];
              sum_real += tap_r * level_i - tap_i * level_q;
              sum_imag += tap_r * level_q + tap_i * level_i;
            end
          end
        end
        value_i = 32 * own_level[word % 4][lane][0] + ((sum_real + 16) >>> 5)
                  + between(-noise_amplitude, noise_amplitude);
        value_q = 32 * own_level[word % 4][lane][1] + ((sum_imag + 16) >>> 5)
                  + between(-noise_amplitude, noise_amplitude);
        value_i = saturate(value_i, 8);
        value_q = saturate(value_q, 8);
        sample[16*lane+8 +: 8] = value_i[7:0];
        sample[16*lane   +: 8] = value_q[7:0];
      end
      return sample;
    endfunction

    // ------------------------------------------------------------------------
    // Exchange inputs
    // ------------------------------------------------------------------------
    // A neighbour's tentative decisions of the word in cycle t reach in_dec
    // in cycle t+3. Entries are kept by cycle modulo 4.
    bit                      exchange_valid [2][4];
    logic [DEC_WORD-1:0]     exchange_dec   [2][4];

    // ------------------------------------------------------------------------
    // Direct check of known taps
    // ------------------------------------------------------------------------
    // Lanes 3 and 4 of each polarization see only the current neighbour
    // word, so their soft outputs follow from the sample, the decisions
    // driven and taps that the test knows, without the model.
    bit                      known_valid [TAP_GROUPS];
    int                      known_real  [TAP_GROUPS][TAP_SLOTS];
    int                      known_imag  [TAP_GROUPS][TAP_SLOTS];
    bit                      probing;
    bit                      probe_valid [PROBE_RING];
    int                      probe_cycle [PROBE_RING];
    int                      probe_soft  [PROBE_RING][LANES][2];
    int                      probes_checked;

    function void expect_probe(logic [WORD_BITS-1:0] sample);
      int index;
      int entry;
      index = (cycle + LATENCY) % PROBE_RING;
      entry = cycle % 4;
      probe_valid[index] = 0;
      for (int group = 0; group < TAP_GROUPS; group++) begin
        if (exchange_valid[group % 2][entry] && !known_valid[group]) return;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int polarization;
        int sum_real;
        int sum_imag;
        polarization = lane / POL_LANES;
        sum_real     = 0;
        sum_imag     = 0;
        if (lane % POL_LANES == 3 || lane % POL_LANES == 4) begin
          for (int side = 0; side < 2; side++) begin
            if (exchange_valid[side][entry]) begin
              for (int offset = -SPAN; offset <= SPAN; offset++) begin
                int level_i;
                int level_q;
                int group;
                group     = 2 * polarization + side;
                level_i   = rail_level(decision_rail(exchange_dec[side][entry], lane + offset, 0));
                level_q   = rail_level(decision_rail(exchange_dec[side][entry], lane + offset, 1));
                sum_real += known_real[group][offset + 3] * level_i - known_imag[group][offset + 3] * level_q;
                sum_imag += known_real[group][offset + 3] * level_q + known_imag[group][offset + 3] * level_i;
              end
            end
          end
          probe_soft[index][lane][0] = saturate(2 * sample_rail(sample, lane, 0) - ((sum_real + 8) >>> 4),
                                                SOFT_BITS);
          probe_soft[index][lane][1] = saturate(2 * sample_rail(sample, lane, 1) - ((sum_imag + 8) >>> 4),
                                                SOFT_BITS);
        end
      end
      probe_valid[index] = 1;
      probe_cycle[index] = cycle + LATENCY;
    endfunction

    // ------------------------------------------------------------------------
    // Latency at the ports
    // ------------------------------------------------------------------------
    int                      word_cycles [$];
    int                      latency_max;
    int                      results_seen;

    // ------------------------------------------------------------------------
    // Construction
    // ------------------------------------------------------------------------
    function new(int seed);
      random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
      if (random_state == 0) random_state = 1;
      model           = new();
      cycle           = 0;
      failures        = 0;
      armed           = 0;
      garbage         = 0;
      probing         = 0;
      probes_checked  = 0;
      latency_max     = 0;
      results_seen    = 0;
      words_generated = 0;
      words_sent      = 0;
      line_modulation = MOD_QPSK;
      noise_amplitude = 3;
      raw_per_mille   = 60;
      drop_per_mille  = 0;
      side_live[WEST] = 1;
      side_live[EAST] = 1;
      for (int index = 0; index < 4; index++) begin
        exchange_valid[WEST][index] = 0;
        exchange_valid[EAST][index] = 0;
      end
      for (int index = 0; index < PROBE_RING; index++) probe_valid[index] = 0;
      for (int group = 0; group < TAP_GROUPS; group++) known_valid[group] = 0;
      randomize_channel(64);
    endfunction

    // ------------------------------------------------------------------------
    // Schedule building
    // ------------------------------------------------------------------------
    function void push(bit reset, bit word, bit write = 0, logic [3:0] address = '0,
                       logic [PRELOAD_BITS-1:0] data = '0);
      request_t request;
      request          = '0;
      request.cycle    = 1;
      request.reset    = reset;
      request.word     = word;
      request.write    = write;
      request.address  = address;
      request.data     = data;
      schedule.push_back(request);
    endfunction

    function void act(int action, int argument);
      request_t request;
      request          = '0;
      request.action   = 4'(action);
      request.argument = 4'(argument);
      schedule.push_back(request);
    endfunction

    function void reset_for(int cycles);
      repeat (cycles) push(1, chance(500));
    endfunction

    function void idle(int cycles);
      repeat (cycles) push(0, 0);
    endfunction

    // Gaps of one cycle come with per_mille_short, longer ones of 2 to
    // longest cycles with per_mille_long.
    function void traffic(int cycles, int per_mille_short = 0, int per_mille_long = 0,
                          int longest = 6);
      int gap;
      gap = 0;
      repeat (cycles) begin
        if (gap == 0) begin
          if (chance(per_mille_short)) gap = 1;
          else if (chance(per_mille_long)) gap = between(2, longest);
        end
        if (gap > 0) begin
          gap--;
          push(0, 0);
        end else begin
          push(0, 1);
        end
      end
    endfunction

    function void configure(logic [3:0] address, int value, bit with_word = 1);
      push(0, with_word, 1, address, PRELOAD_BITS'(value));
    endfunction

    function logic [PRELOAD_BITS-1:0] random_taps(int magnitude);
      logic [PRELOAD_BITS-1:0] data;
      for (int slot = 0; slot < TAP_SLOTS; slot++) begin
        data[24*slot      +: 12] = 12'(saturate(between(-magnitude, magnitude), TAP_BITS));
        data[24*slot + 12 +: 12] = 12'(saturate(between(-magnitude, magnitude), TAP_BITS));
      end
      return data;
    endfunction

    function void preload(int group, int magnitude, bit with_word = 1);
      push(0, with_word, 1, 4'(group), random_taps(magnitude));
    endfunction

    // a random write, with legal modulation codes only
    function void random_write(bit with_word);
      int address;
      address = below(10) < 8 ? below(7) : between(7, 15);
      case (address)
        0, 1, 2, 3: preload(address, chance(200) ? 2047 : between(16, 600), with_word);
        CFG_STEP:       push(0, with_word, 1, 4'(address), {random_bits(), 4'(between(0, 15))});
        CFG_FREEZE:     push(0, with_word, 1, 4'(address), {random_bits(), 1'(chance(300))});
        CFG_MODULATION: push(0, with_word, 1, 4'(address), {random_bits(), 2'(below(2))});
        default:        push(0, with_word, 1, 4'(address), random_bits());
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    function void run_workload();
      reset_for(2);
      configure(CFG_MODULATION, MOD_16QAM);
      configure(CFG_STEP, 5);
      traffic(3000);
    endfunction

    function void run_gaps();
      reset_for(2);
      configure(CFG_MODULATION, MOD_16QAM);
      configure(CFG_STEP, 4);
      for (int group = 0; group < TAP_GROUPS; group++) preload(group, 200);
      traffic(1000, 110, 40);
      configure(CFG_MODULATION, MOD_QPSK);
      traffic(700, 110, 40);
      configure(CFG_STEP, 3);
      configure(CFG_MODULATION, MOD_16QAM);
      traffic(700, 200, 60, 3);
    endfunction

    function void run_config();
      reset_for(2);
      traffic(40);

      // preload of each group
      for (int group = 0; group < TAP_GROUPS; group++) begin
        preload(group, 300, group % 2);
        traffic(30, 50, 20);
      end

      // every step exponent
      for (int exponent = 15; exponent >= 0; exponent--) begin
        configure(CFG_STEP, exponent, exponent % 2);
        traffic(exponent < 3 ? 12 : 20, 50);
      end
      configure(CFG_STEP, 6);
      for (int group = 0; group < TAP_GROUPS; group++) preload(group, 200);
      traffic(30);

      // freeze and resume
      configure(CFG_FREEZE, 1);
      traffic(40, 50, 20);
      configure(CFG_FREEZE, 0, 0);
      traffic(40, 50, 20);

      // modulation in mid-traffic and in a gap
      configure(CFG_MODULATION, MOD_16QAM);
      traffic(40);
      configure(CFG_MODULATION, MOD_QPSK);
      traffic(30);
      configure(CFG_MODULATION, MOD_16QAM, 0);
      traffic(30, 80, 30);

      // two writes on one word in consecutive cycles
      configure(CFG_MODULATION, MOD_QPSK, 0);
      configure(CFG_STEP, 3);
      traffic(20);
      configure(CFG_STEP, 9, 0);
      configure(CFG_STEP, 2);
      traffic(20);
      preload(1, 400, 0);
      preload(1, 150);
      traffic(20);
      configure(CFG_FREEZE, 1, 0);
      configure(CFG_FREEZE, 0);
      traffic(20);
      configure(CFG_MODULATION, MOD_16QAM, 0);
      preload(2, 250);
      traffic(20);
      preload(3, 250, 0);
      configure(CFG_FREEZE, 1);
      traffic(20);
      configure(CFG_FREEZE, 0);
      configure(CFG_MODULATION, MOD_QPSK);
      traffic(20);

      // addresses without a register
      for (int address = 7; address < 16; address++) begin
        push(0, address % 2, 1, 4'(address), random_bits());
        traffic(6);
      end

      // a write in every cycle
      repeat (24) random_write(chance(700));
      traffic(40, 100, 30);
    endfunction

    function void run_preload();
      reset_for(2);
      configure(CFG_MODULATION, MOD_16QAM);
      configure(CFG_STEP, 2);
      for (int group = 0; group < TAP_GROUPS; group++) preload(group, 150);
      traffic(60);

      // one word, then a preload of one group 0 to 14 cycles later
      for (int group = 0; group < TAP_GROUPS; group++) begin
        for (int delay = 0; delay <= 14; delay++) begin
          idle(3);
          if (delay == 0) begin
            preload(group, 150);
          end else begin
            push(0, 1);
            idle(delay - 1);
            preload(group, 150, 0);
          end
          idle(15 - delay);
          traffic(4);
        end
      end

      // preloads against running updates
      repeat (40) begin
        traffic(between(1, 12), 100);
        preload(below(4), 300, chance(600));
      end
      traffic(30);

      // freeze on word k and preload every group from word k+1
      configure(CFG_STEP, 3);
      traffic(60);
      configure(CFG_FREEZE, 1);
      for (int group = 0; group < TAP_GROUPS; group++) preload(group, 300);
      act(ACT_KNOWN, 4'b1111);
      traffic(20);
      act(ACT_CHECK, 4'b1111);
      act(ACT_PROBE, 1);
      traffic(40, 100, 40);
      act(ACT_PROBE, 0);
      act(ACT_KNOWN, 4'b0000);
      configure(CFG_FREEZE, 0);
      traffic(40, 100, 40);

      // the same within gapped traffic
      configure(CFG_FREEZE, 1);
      idle(1);
      preload(3, 500);
      idle(2);
      preload(0, 500, 0);
      traffic(30, 150, 50);
    endfunction

    // One neighbour is missing: its exchange inputs are never valid and its
    // taps must keep their preload while the other side adapts.
    function void run_edge(int missing);
      int groups;
      groups = (missing == WEST) ? 4'b0101 : 4'b1010;
      for (int polarization = 0; polarization < 2; polarization++) begin
        for (int slot = 0; slot < TAP_SLOTS; slot++) begin
          leak_real[missing][polarization][slot] = 0;
          leak_imag[missing][polarization][slot] = 0;
        end
      end
      act(ACT_LIVE, missing == WEST ? 2'b10 : 2'b01);
      reset_for(2);
      configure(CFG_MODULATION, MOD_16QAM);
      configure(CFG_STEP, 3);
      preload(missing, 900);
      preload(2 + missing, 900);
      act(ACT_KNOWN, groups);
      traffic(1200, 100, 30);
      configure(CFG_STEP, 1);
      traffic(300, 100, 30);
      act(ACT_CHECK, groups);

      // show the kept taps at the outputs, with the sides swapped
      configure(CFG_FREEZE, 1);
      traffic(20);
      act(ACT_LIVE, missing == WEST ? 2'b01 : 2'b10);
      idle(4);
      act(ACT_PROBE, 1);
      traffic(40, 100, 0);
      act(ACT_PROBE, 0);
    endfunction

    function void run_reset();
      // at the start, and alone while idle
      reset_for(2);
      configure(CFG_MODULATION, MOD_16QAM);
      configure(CFG_STEP, 4);
      configure(CFG_FREEZE, 1);
      for (int group = 0; group < TAP_GROUPS; group++) preload(group, 400);
      configure(CFG_FREEZE, 0);
      traffic(100, 80);
      idle(20);
      reset_for(2);
      idle(10);
      traffic(60, 80);

      // in mid-traffic, with a preload and updates in flight
      configure(CFG_MODULATION, MOD_16QAM);
      configure(CFG_STEP, 2);
      traffic(40);
      preload(1, 400);
      push(0, 1);
      reset_for(2);
      configure(CFG_MODULATION, MOD_16QAM);
      traffic(60);

      // one cycle long, in each cycle of a preload, with an access just after
      for (int delay = 0; delay <= 5; delay++) begin
        configure(CFG_STEP, 3);
        traffic(20);
        preload(delay % 4, 400);
        traffic(delay);
        reset_for(1);
        preload((delay + 1) % 4, 300);
        configure(CFG_MODULATION, MOD_16QAM);
        traffic(30);
      end

      // one cycle long while idle, a write and a word just after
      idle(20);
      reset_for(1);
      configure(CFG_MODULATION, MOD_16QAM);
      traffic(40);

      // long, in mid-traffic with gaps
      traffic(40, 100, 30);
      reset_for(7);
      configure(CFG_STEP, 1);
      traffic(80, 100, 30);
    endfunction

    // Registers without reset start from whatever random inputs left there.
    function void run_random_start();
      act(ACT_GARBAGE, 1);
      idle(300);
      act(ACT_GARBAGE, 0);
      reset_for(1);
      random_write(1);
      traffic(10);
      configure(CFG_MODULATION, MOD_16QAM);
      configure(CFG_STEP, 3);
      repeat (120) begin
        if (chance(150)) random_write(!chance(150));
        else push(0, !chance(150));
      end
      traffic(400, 100, 30);
    endfunction

    function void run_random();
      reset_for(2);
      for (int group = 0; group < TAP_GROUPS; group++) preload(group, 300);
      configure(CFG_MODULATION, below(2));
      configure(CFG_STEP, between(1, 6));
      repeat (2400) begin
        if (chance(4)) reset_for(between(1, 3));
        else if (chance(60)) random_write(!chance(150));
        else push(0, !chance(150));
      end
    endfunction

    function bit build(string test, string side);
      case (test)
        "workload":     run_workload();
        "gaps":         run_gaps();
        "config":       run_config();
        "preload":      run_preload();
        "edge":         run_edge(side == "east" ? EAST : WEST);
        "reset":        run_reset();
        "random_start": run_random_start();
        "random":       run_random();
        default:        return 0;
      endcase
      idle(LATENCY + 4);
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Cycle engine
    // ------------------------------------------------------------------------
    function void take_action(request_t request);
      case (int'(request.action))
        ACT_KNOWN: begin
          for (int group = 0; group < TAP_GROUPS; group++) known_valid[group] = request.argument[group];
        end
        ACT_CHECK: begin
          for (int group = 0; group < TAP_GROUPS; group++) begin
            if (request.argument[group]) check_model_taps(group);
          end
        end
        ACT_PROBE:   probing = request.argument[0];
        ACT_LIVE: begin
          side_live[WEST] = request.argument[0];
          side_live[EAST] = request.argument[1];
        end
        ACT_GARBAGE: garbage = request.argument[0];
        default: ;
      endcase
    endfunction

    // Taps of the model against the known ones, a check of the bench itself.
    function void check_model_taps(int group);
      for (int slot = 3 - SPAN; slot <= 3 + SPAN; slot++) begin
        if (model.tap(group, slot, 0) != known_real[group][slot] ||
            model.tap(group, slot, 1) != known_imag[group][slot]) begin
          $display("MODEL TAPS group %0d slot %0d: model %0d, %0d, loaded %0d, %0d", group, slot,
                   model.tap(group, slot, 0), model.tap(group, slot, 1),
                   known_real[group][slot], known_imag[group][slot]);
          failures++;
        end
      end
    endfunction

    function bit done();
      while (schedule.size() > 0 && !schedule[0].cycle) begin
        take_action(schedule.pop_front());
      end
      return schedule.size() == 0;
    endfunction

    // inputs of the next cycle
    function carrier_in_t begin_cycle();
      request_t    request;
      carrier_in_t inputs;
      int          entry;
      int          leaving;

      void'(done());
      request = schedule.pop_front();
      entry   = cycle % 4;
      leaving = (cycle + 1) % 4;
      inputs.rst = request.reset;

      // garbage ahead of the first reset
      if (garbage) begin
        logic [255:0] filler;
        filler                = random_bits();
        inputs.sample_valid   = filler[0];
        inputs.config_valid   = filler[1];
        inputs.west_in_valid  = filler[2];
        inputs.east_in_valid  = filler[3];
        inputs.config_address = filler[7:4];
        inputs.sample_data    = random_bits();
        inputs.config_data    = random_bits();
        inputs.west_in_dec    = random_bits();
        inputs.east_in_dec    = random_bits();
        expected = model.step(inputs);
        armed    = model.defined;
        return inputs;
      end

      // configuration
      inputs.config_valid   = request.write;
      inputs.config_address = request.write ? request.address : 4'(below(16));
      inputs.config_data    = request.write ? request.data : random_bits();
      if (request.write && !request.reset) begin
        if (request.address == CFG_MODULATION) line_modulation = request.data[1:0];
        if (request.address < TAP_GROUPS) begin
          for (int slot = 0; slot < TAP_SLOTS; slot++) begin
            known_real[request.address][slot] = preload_tap(request.data, slot, 0);
            known_imag[request.address][slot] = preload_tap(request.data, slot, 1);
          end
        end
      end

      // exchange inputs of words three cycles back
      inputs.west_in_valid = exchange_valid[WEST][leaving];
      inputs.west_in_dec   = inputs.west_in_valid ? exchange_dec[WEST][leaving] : random_bits();
      inputs.east_in_valid = exchange_valid[EAST][leaving];
      inputs.east_in_dec   = inputs.east_in_valid ? exchange_dec[EAST][leaving] : random_bits();

      // Sample word, and the neighbours' words of the same cycle. A dropped
      // neighbour word tests that the window follows the exchange valid bits
      // alone, which lockstep traffic cannot tell from the own valid bit.
      exchange_valid[WEST][entry] = 0;
      exchange_valid[EAST][entry] = 0;
      if (request.word && !request.reset) begin
        while (words_generated < words_sent + 2) generate_word();
        inputs.sample_valid = 1'b1;
        inputs.sample_data  = own_sample();
        for (int side = 0; side < 2; side++) begin
          exchange_valid[side][entry] = side_live[side] && !chance(drop_per_mille);
          exchange_dec[side][entry]   = tentative_word(neighbour_sample[side][words_sent % 4],
                                                       line_modulation);
        end
        words_sent++;
        word_cycles.push_back(cycle);
        if (probing) expect_probe(inputs.sample_data);
      end else begin
        inputs.sample_valid = request.reset ? 1'(below(2)) : 1'b0;
        inputs.sample_data  = random_bits();
      end

      // reset drops every word in flight, here and in the neighbours
      if (request.reset) begin
        word_cycles.delete();
        for (int index = 0; index < PROBE_RING; index++) probe_valid[index] = 0;
        for (int back = 1; back <= 2; back++) begin
          exchange_valid[WEST][(cycle + 4 - back) % 4] = 0;
          exchange_valid[EAST][(cycle + 4 - back) % 4] = 0;
        end
      end

      expected = model.step(inputs);
      armed    = model.defined;
      return inputs;
    endfunction

    function void report_soft(string name, logic [SOFT_WORD-1:0] want, logic [SOFT_WORD-1:0] got);
      int shown;
      shown = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int rail = 0; rail < 2; rail++) begin
          if (soft_rail(want, lane, rail) != soft_rail(got, lane, rail) && shown < 8) begin
            $display("  %s lane %0d %s: expected %0d, got %0d", name, lane, rail ? "Q" : "I",
                     soft_rail(want, lane, rail), soft_rail(got, lane, rail));
            shown++;
          end
        end
      end
    endfunction

    function void report_decisions(string name, logic [DEC_WORD-1:0] want, logic [DEC_WORD-1:0] got);
      int shown;
      shown = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int rail = 0; rail < 2; rail++) begin
          if (decision_rail(want, lane, rail) !== decision_rail(got, lane, rail) && shown < 8) begin
            $display("  %s lane %0d %s: expected %b, got %b", name, lane, rail ? "Q" : "I",
                     decision_rail(want, lane, rail), decision_rail(got, lane, rail));
            shown++;
          end
        end
      end
    endfunction

    // outputs of the cycle that has just begun
    function void end_cycle(carrier_out_t seen, logic [7:0] scan_out);
      int index;

      cycle++;

      // latency at the ports
      if (seen.result_valid === 1'b1) begin
        if (armed) results_seen++;
        if (word_cycles.size() > 0) begin
          int latency;
          latency = cycle - word_cycles.pop_front();
          if (latency > latency_max) latency_max = latency;
        end else if (armed) begin
          $display("MISMATCH cycle %0d: a result with no word outstanding", cycle);
          failures++;
        end
      end

      if (!armed) return;

      // every output against the model
      // scan_out is not compared: the RTL ties it low, but in a stitched
      // netlist it carries the last flop of each chain.
      if (seen !== expected) begin
        $display("MISMATCH cycle %0d", cycle);
        if (seen.result_valid !== expected.result_valid) begin
          $display("  result_valid: expected %b, got %b", expected.result_valid, seen.result_valid);
        end
        if (seen.result_soft !== expected.result_soft) begin
          report_soft("result_soft", expected.result_soft, seen.result_soft);
        end
        if (seen.result_hard !== expected.result_hard) begin
          report_decisions("result_hard", expected.result_hard, seen.result_hard);
        end
        if (seen.west_out_valid !== expected.west_out_valid || seen.east_out_valid !== expected.east_out_valid) begin
          $display("  out_valid: expected %b, got west %b, east %b", expected.west_out_valid,
                   seen.west_out_valid, seen.east_out_valid);
        end
        if (seen.west_out_dec !== expected.west_out_dec) begin
          report_decisions("west_out_dec", expected.west_out_dec, seen.west_out_dec);
        end
        if (seen.east_out_dec !== expected.east_out_dec) begin
          report_decisions("east_out_dec", expected.east_out_dec, seen.east_out_dec);
        end
        failures++;
      end

      // known taps, independent of the model
      index = cycle % PROBE_RING;
      if (probe_valid[index] && probe_cycle[index] == cycle) begin
        probe_valid[index] = 0;
        probes_checked++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane % POL_LANES == 3 || lane % POL_LANES == 4) begin
            for (int rail = 0; rail < 2; rail++) begin
              if (seen.result_valid !== 1'b1 ||
                  soft_rail(seen.result_soft, lane, rail) != probe_soft[index][lane][rail]) begin
                $display("PROBE MISMATCH cycle %0d lane %0d %s: taps as loaded give %0d, got %0d",
                         cycle, lane, rail ? "Q" : "I", probe_soft[index][lane][rail],
                         soft_rail(seen.result_soft, lane, rail));
                failures++;
              end
            end
          end
        end
      end
    endfunction

    function void summary();
      if (failures == 0 && word_cycles.size() != 0) begin
        $display("MISMATCH: %0d words without a result", word_cycles.size());
        failures++;
      end
      $display("cycles %0d, words %0d, results %0d, probes %0d", cycle, words_sent, results_seen,
               probes_checked);
      $display("FIGURE latency_cycles %0d", latency_max);
    endfunction

  endclass

  // ==========================================================================
  // Clock
  // ==========================================================================
  real  period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  carrier_in_t          drive;
  carrier_out_t         seen;
  logic [7:0]           scan_out;
  logic                 result_valid;
  logic [SOFT_WORD-1:0] result_soft;
  logic [DEC_WORD-1:0]  result_hard;
  logic                 west_out_valid;
  logic [DEC_WORD-1:0]  west_out_dec;
  logic                 east_out_valid;
  logic [DEC_WORD-1:0]  east_out_dec;

  icic_carrier dut (
    .clk            (clk),
    .rst            (drive.rst),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .sample_valid   (drive.sample_valid),
    .sample_data    (drive.sample_data),
    .config_valid   (drive.config_valid),
    .config_address (drive.config_address),
    .config_data    (drive.config_data),
    .result_valid   (result_valid),
    .result_soft    (result_soft),
    .result_hard    (result_hard),
    .west_out_valid (west_out_valid),
    .west_out_dec   (west_out_dec),
    .west_in_valid  (drive.west_in_valid),
    .west_in_dec    (drive.west_in_dec),
    .east_out_valid (east_out_valid),
    .east_out_dec   (east_out_dec),
    .east_in_valid  (drive.east_in_valid),
    .east_in_dec    (drive.east_in_dec)
  );

  assign seen = {result_valid, result_soft, result_hard, west_out_valid, west_out_dec,
                 east_out_valid, east_out_dec};

  // ==========================================================================
  // Run
  // ==========================================================================
  // Inputs change on the falling edge and outputs are read there.
  carrier_bench bench;

  initial begin
    string test;
    string side;
    int    seed;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("side=%s", side)) side = "west";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bench = new(seed);
    void'($value$plusargs("drop=%d", bench.drop_per_mille));
    if (!bench.build(test, side)) begin
      $display("unknown test %s", test);
      bench.failures++;
    end

    while (!bench.done() && bench.failures == 0) begin
      drive = bench.begin_cycle();
      @(negedge clk);
      bench.end_cycle(seen, scan_out);
    end

    bench.summary();
    if (bench.failures > 0) begin
      $error("%0d failures", bench.failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    repeat (LIMIT_CYCLES) @(negedge clk);
    $display("FIGURE latency_cycles %0d", bench.latency_max);
    $error("watchdog expired after %0d cycles", LIMIT_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
