// ============================================================================
// icic_top_model_pkg.sv : cycle model of the canceller top level
// ============================================================================
package icic_top_model_pkg;

  import icic_pkg::*;
  import icic_tb_pkg::*;

  localparam int CARRIERS     = 4;
  localparam int SCAN_BITS    = CARRIERS * CARRIER_CHAINS + TOP_CHAINS;
  localparam int RESULT_EDGES = 12;
  localparam int TOP_LATENCY  = 17;

  // ==========================================================================
  // Port types
  // ==========================================================================

  typedef struct packed {
    logic                                 rst_n;
    logic                                 test_mode;
    logic                                 scan_en;
    logic [SCAN_BITS-1:0]                 scan_in;
    logic [CARRIERS-1:0]                  eq_valid;
    logic [CARRIERS-1:0]                  eq_packet;
    logic [CARRIERS-1:0][WORD_BITS-1:0]   eq_data;
  } top_in_t;

  typedef struct packed {
    logic [CARRIERS-1:0]                  fec_valid;
    logic [CARRIERS-1:0][SOFT_WORD-1:0]   fec_soft;
    logic [CARRIERS-1:0][DEC_WORD-1:0]    fec_hard;
    logic [SCAN_BITS-1:0]                 scan_out;
  } top_out_t;

  // Origin of one released word, carried beside it down to the result port.
  // deliver holds the cycle in which each carrier had the word on its port,
  // waited the cycles between the earliest release and the release, and
  // chained whether the word left right behind the word before it or in the
  // cycle that release started, the only causes of a wait.
  typedef struct packed {
    logic                                 valid;
    logic [CARRIERS-1:0][31:0]            deliver;
    logic [31:0]                          index;
    logic [31:0]                          waited;
    logic                                 chained;
  } word_trace_t;

  typedef struct packed {
    logic [CFG_ADDR_BITS-1:0]             address;
    logic [PRELOAD_BITS-1:0]              data;
  } config_write_t;

  // An early packet is handed over while release is stopped, a tagged one
  // when its word is the next to release.
  typedef struct packed {
    config_write_t                        write;
    logic                                 early;
    logic [31:0]                          tag;
  } queued_packet_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class icic_top_model;

    icic_carrier_model                    carriers [CARRIERS];

    // accept modulation code 2 (64QAM revision)
    bit                                   accept_64qam;

    int                                   cycle;

    // reset synchronizer and partition reset register
    logic                                 sync_first;
    logic                                 sync_second;
    logic                                 sync_filter;
    logic                                 partition_rst;

    // input registers
    logic [CARRIERS-1:0]                  in_valid;
    logic [CARRIERS-1:0]                  in_packet;
    logic [WORD_BITS-1:0]                 in_data      [CARRIERS];

    // alignment and deskew
    bit                                   armed        [CARRIERS];
    logic [7:0]                           event_number [CARRIERS];
    int                                   write_count  [CARRIERS];
    bit                                   has_tag      [CARRIERS];
    int                                   last_tag     [CARRIERS];
    bit                                   releasing;
    int                                   read_count;
    logic [WORD_BITS-1:0]                 fifo         [CARRIERS][DESKEW_DEPTH];
    int                                   fifo_deliver [CARRIERS][DESKEW_DEPTH];
    queued_packet_t                       packet_queue [CARRIERS][$];
    int                                   start_cycle;
    int                                   last_release;

    // carrier status as the release copies see it, one cycle late
    int                                   seen_count   [CARRIERS];
    bit                                   seen_ready_to_start;

    // overflows on their way to the release copies, and arms of the cycle
    // before, which a return does not undo
    bit                                   overflow_first  [CARRIERS];
    bit                                   overflow_second [CARRIERS];
    bit                                   armed_before    [CARRIERS];

    // release pipeline
    bit                                   read_valid;
    logic [WORD_BITS-1:0]                 read_data    [CARRIERS];
    word_trace_t                          read_trace;
    bit                                   handover_valid [CARRIERS];
    config_write_t                        handover_write [CARRIERS];
    bit                                   sample_valid;
    logic [WORD_BITS-1:0]                 sample_data  [CARRIERS];
    word_trace_t                          sample_trace;
    bit                                   config_valid [CARRIERS];
    config_write_t                        config_write [CARRIERS];

    // decision exchange registers
    logic                                 west_in_valid [CARRIERS];
    logic [DEC_WORD-1:0]                  west_in_dec   [CARRIERS];
    logic                                 east_in_valid [CARRIERS];
    logic [DEC_WORD-1:0]                  east_in_dec   [CARRIERS];

    // partition outputs of the current cycle
    carrier_out_t                         carrier_out  [CARRIERS];
    word_trace_t                          result_trace [RESULT_EDGES];

    // what the partitions see in the cycle just stepped
    carrier_in_t                          handover     [CARRIERS];

    // events of the cycle just stepped
    bit                                   overflow_seen;

    // run statistics
    int                                   packets_discarded;
    int                                   overflows;
    int                                   early_packets;
    int                                   rearms;
    int                                   largest_occupancy;
    int                                   starts;
    int                                   stops;
    int                                   alignment_holds;
    int                                   returns      [CARRIERS];
    logic [7:0]                           start_event;

    function new();
      for (int n = 0; n < CARRIERS; n++) begin
        carriers[n] = new();
      end
      accept_64qam = 0;
      cycle        = 0;
      sync_first   = 1'b1;
      sync_second  = 1'b1;
      sync_filter  = 1'b1;
      partition_rst = 1'b0;
      packets_discarded = 0;
      overflows         = 0;
      early_packets     = 0;
      rearms            = 0;
      largest_occupancy = 0;
      starts            = 0;
      stops             = 0;
      alignment_holds   = 0;
      start_event       = '0;
      for (int n = 0; n < CARRIERS; n++) begin
        returns[n] = 0;
      end
      clear_top();
      for (int n = 0; n < CARRIERS; n++) begin
        carrier_out[n]   = '0;
        in_data[n]       = '0;
        read_data[n]     = '0;
        sample_data[n]   = '0;
        west_in_dec[n]   = '0;
        east_in_dec[n]   = '0;
        handover_write[n] = '0;
        config_write[n]  = '0;
      end
      for (int e = 0; e < RESULT_EDGES; e++) begin
        result_trace[e] = '0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Synchronous reset of the top
    // ------------------------------------------------------------------------

    function void clear_top();
      in_valid     = '0;
      in_packet    = '0;
      releasing    = 0;
      read_count   = 0;
      start_cycle  = -1;
      last_release = -1;
      read_valid   = 0;
      read_trace   = '0;
      sample_valid = 0;
      sample_trace = '0;
      seen_ready_to_start = 0;
      for (int n = 0; n < CARRIERS; n++) begin
        overflow_first[n]  = 0;
        overflow_second[n] = 0;
        armed_before[n]    = 0;
        armed[n]          = 0;
        event_number[n]   = '0;
        write_count[n]    = 0;
        has_tag[n]         = 0;
        last_tag[n]       = 0;
        seen_count[n]     = 0;
        packet_queue[n].delete();
        handover_valid[n] = 0;
        config_valid[n]   = 0;
        west_in_valid[n]  = 1'b0;
        east_in_valid[n]  = 1'b0;
      end
    endfunction

    // every carrier armed with one event number and no early packet left
    function bit ready_to_start();
      for (int n = 0; n < CARRIERS; n++) begin
        if (!armed[n] || event_number[n] != event_number[0]) return 0;
        for (int i = 0; i < packet_queue[n].size(); i++) begin
          if (packet_queue[n][i].early) return 0;
        end
      end
      return 1;
    endfunction

    // queued packets become early when their carrier is armed or returns
    function void make_early(int n);
      for (int i = 0; i < packet_queue[n].size(); i++) begin
        packet_queue[n][i].early = 1;
      end
      has_tag[n] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Packet parser
    // ------------------------------------------------------------------------

    // Returns 1 and the partition write for a packet that is queued.
    function bit parse_packet(logic [WORD_BITS-1:0] data, output config_write_t write);
      write = '0;
      case (data[3:0])
        PKT_PRELOAD: begin
          write.address = {2'b00, data[5], data[4]};
          write.data    = data[16 +: PRELOAD_BITS];
          return 1;
        end
        PKT_STEP: begin
          write.address = CFG_STEP;
          write.data[STEP_BITS-1:0] = data[11:8];
          return 1;
        end
        PKT_FREEZE: begin
          write.address = CFG_FREEZE;
          write.data[0] = data[8];
          return 1;
        end
        PKT_MODULATION: begin
          if (data[9:8] == MOD_QPSK || data[9:8] == MOD_16QAM || (accept_64qam && data[9:8] == MOD_64QAM)) begin
            write.address = CFG_MODULATION;
            write.data[1:0] = data[9:8];
            return 1;
          end
          return 0;
        end
        default: begin
          return 0;
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // One clock cycle
    // ------------------------------------------------------------------------

    // Takes the top's inputs of the current cycle and returns its outputs in
    // the next cycle.
    function top_out_t step(top_in_t inputs);
      top_out_t     outputs;
      carrier_out_t next_out  [CARRIERS];
      logic         top_rst;
      bit           started;
      bit           release_word;
      bit           overflow     [CARRIERS];
      bit           returning;
      bit           stop;
      bit           hold;
      bit           ready_now;
      bit           take_head    [CARRIERS];
      bit           arming       [CARRIERS];
      int           count_before [CARRIERS];
      int           queue_before [CARRIERS];

      overflow_seen = 0;
      ready_now     = ready_to_start();
      for (int n = 0; n < CARRIERS; n++) begin
        count_before[n] = write_count[n];
        queue_before[n] = packet_queue[n].size();
      end

      top_rst = !inputs.test_mode && !sync_second && !sync_filter;

      // partition inputs in this cycle
      for (int n = 0; n < CARRIERS; n++) begin
        handover[n].rst            = partition_rst;
        handover[n].sample_valid   = sample_valid;
        handover[n].sample_data    = sample_data[n];
        handover[n].config_valid   = config_valid[n];
        handover[n].config_address = config_write[n].address;
        handover[n].config_data    = config_write[n].data;
        handover[n].west_in_valid  = west_in_valid[n];
        handover[n].west_in_dec    = west_in_dec[n];
        handover[n].east_in_valid  = east_in_valid[n];
        handover[n].east_in_dec    = east_in_dec[n];
      end

      // partitions
      for (int n = 0; n < CARRIERS; n++) begin
        next_out[n] = carriers[n].step(handover[n]);
      end

      // result trace, killed by partition reset like the valid bits
      if (partition_rst) begin
        for (int e = 0; e < RESULT_EDGES; e++) begin
          result_trace[e] = '0;
        end
      end else begin
        for (int e = RESULT_EDGES - 1; e > 0; e--) begin
          result_trace[e] = result_trace[e-1];
        end
        result_trace[0] = sample_valid ? sample_trace : '0;
      end

      // exchange registers, reset with their source partition
      for (int n = 0; n < CARRIERS; n++) begin
        if (n > 0) begin
          west_in_valid[n] = partition_rst ? 1'b0 : carrier_out[n-1].east_out_valid;
          west_in_dec[n]   = carrier_out[n-1].east_out_dec;
        end else begin
          west_in_valid[n] = 1'b0;
          west_in_dec[n]   = '0;
        end
        if (n < CARRIERS - 1) begin
          east_in_valid[n] = partition_rst ? 1'b0 : carrier_out[n+1].west_out_valid;
          east_in_dec[n]   = carrier_out[n+1].west_out_dec;
        end else begin
          east_in_valid[n] = 1'b0;
          east_in_dec[n]   = '0;
        end
      end

      // release decision on the carriers' state of the previous cycle
      started = releasing || seen_ready_to_start;
      if (started && !releasing) begin
        start_cycle = cycle;
        start_event = event_number[0];
        starts++;
      end

      release_word = started;
      for (int n = 0; n < CARRIERS; n++) begin
        if (seen_count[n] <= read_count) begin
          release_word = 0;
        end
      end

      for (int n = 0; n < CARRIERS; n++) begin
        take_head[n] = 0;
        if (packet_queue[n].size() > 0) begin
          if (started) begin
            take_head[n] = !packet_queue[n][0].early && packet_queue[n][0].tag == read_count;
          end else begin
            take_head[n] = packet_queue[n][0].early;
          end
        end
      end

      // output registers towards the partitions
      sample_valid = read_valid;
      sample_trace = read_trace;
      for (int n = 0; n < CARRIERS; n++) begin
        sample_data[n]  = read_data[n];
        config_valid[n] = handover_valid[n];
        config_write[n] = handover_write[n];
      end

      // macro read and configuration handover
      read_valid = release_word;
      read_trace = '0;
      if (release_word) begin
        int slot;
        int last;
        slot = read_count % DESKEW_DEPTH;
        last = 0;
        read_trace.valid = 1'b1;
        read_trace.index = read_count;
        for (int n = 0; n < CARRIERS; n++) begin
          read_data[n] = fifo[n][slot];
          read_trace.deliver[n] = fifo_deliver[n][slot];
          if (fifo_deliver[n][slot] > last) begin
            last = fifo_deliver[n][slot];
          end
        end
        read_trace.waited  = cycle - (last + 3);
        read_trace.chained = cycle == last_release + 1 || cycle == start_cycle;
        last_release = cycle;
      end
      for (int n = 0; n < CARRIERS; n++) begin
        handover_valid[n] = take_head[n];
        if (take_head[n]) begin
          handover_write[n] = packet_queue[n][0].write;
          early_packets    += int'(packet_queue[n][0].early);
          void'(packet_queue[n].pop_front());
        end
      end

      // overflow: a word on a carrier that holds 64 unreleased words, the
      // word released in this cycle included
      for (int n = 0; n < CARRIERS; n++) begin
        overflow[n] = 0;
        if (in_valid[n] && !in_packet[n] && armed[n]) begin
          if (write_count[n] - read_count > largest_occupancy) begin
            largest_occupancy = write_count[n] - read_count;
          end
          if (write_count[n] - read_count >= DESKEW_DEPTH) begin
            overflow[n] = 1;
          end
        end
      end

      // An overflow of two cycles ago stops a running release, and alignment
      // packets arm again in the cycle in which it stops.
      returning = 0;
      for (int n = 0; n < CARRIERS; n++) begin
        returning |= overflow_second[n];
      end
      stop = started && returning;

      // input registers of the previous cycle: writes, packets, alignment
      for (int n = 0; n < CARRIERS; n++) begin
        arming[n] = 0;
        if (in_valid[n] && in_packet[n]) begin
          if (in_data[n][3:0] == PKT_ALIGNMENT) begin
            if (!started || stop) begin
              rearms         += int'(armed[n]);
              arming[n]       = 1;
              armed[n]        = 1;
              event_number[n] = in_data[n][15:8];
              write_count[n]  = 0;
              make_early(n);
            end
          end else begin
            config_write_t write;
            if (!parse_packet(in_data[n], write)) begin
              packets_discarded++;
            end else if (queue_before[n] >= QUEUE_DEPTH) begin
              packets_discarded++;
            end else begin
              queued_packet_t entry;
              entry.write = write;
              entry.early = !armed[n];
              entry.tag   = 0;
              if (armed[n]) begin
                entry.tag   = has_tag[n] && last_tag[n] >= write_count[n] ? last_tag[n] + 1 : write_count[n];
                has_tag[n]   = 1;
                last_tag[n] = entry.tag;
              end
              packet_queue[n].push_back(entry);
            end
          end
        end else if (in_valid[n] && armed[n] && write_count[n] - read_count < DESKEW_DEPTH) begin
          fifo[n][write_count[n] % DESKEW_DEPTH]         = in_data[n];
          fifo_deliver[n][write_count[n] % DESKEW_DEPTH] = cycle - 1;
          write_count[n]++;
        end
      end
      releasing   = started;
      read_count += int'(release_word);

      // An overflow reaches the release copies two cycles later. A running
      // release stops and every carrier returns to unaligned; with release
      // stopped only the overflowing carrier returns. A carrier armed in this
      // cycle or the one before keeps its new arm.
      if (returning) begin
        overflow_seen = 1;
        overflows++;
        stops += int'(stop);
        for (int n = 0; n < CARRIERS; n++) begin
          if ((stop || overflow_second[n]) && !arming[n] && !armed_before[n]) begin
            armed[n]       = 0;
            write_count[n] = 0;
            returns[n]++;
            make_early(n);
          end
        end
        if (stop) begin
          releasing  = 0;
          read_count = 0;
        end
      end

      // No start in the cycle after an alignment packet in an input
      // register, nor two or three cycles after an overflow.
      hold = 0;
      for (int n = 0; n < CARRIERS; n++) begin
        if (in_valid[n] && in_packet[n] && in_data[n][3:0] == PKT_ALIGNMENT) begin
          hold = 1;
        end
      end
      alignment_holds += int'(hold && ready_now && !releasing);
      for (int n = 0; n < CARRIERS; n++) begin
        hold |= overflow_first[n] || overflow_second[n];
      end

      for (int n = 0; n < CARRIERS; n++) begin
        overflow_second[n] = overflow_first[n];
        overflow_first[n]  = overflow[n];
        armed_before[n]    = arming[n];
      end

      // status seen by the release copies in the next cycle
      seen_ready_to_start = ready_now && !hold;
      for (int n = 0; n < CARRIERS; n++) begin
        seen_count[n] = count_before[n];
      end

      // input registers
      for (int n = 0; n < CARRIERS; n++) begin
        in_valid[n]  = inputs.eq_valid[n];
        in_packet[n] = inputs.eq_packet[n];
        in_data[n]   = inputs.eq_data[n];
      end

      // synchronous reset of the top wins over every update above
      if (top_rst) begin
        clear_top();
      end

      // reset synchronizer and partition reset register
      partition_rst = top_rst;
      sync_filter   = sync_second;
      sync_second   = sync_first;
      sync_first    = inputs.rst_n;

      // partition outputs of the next cycle
      for (int n = 0; n < CARRIERS; n++) begin
        carrier_out[n] = next_out[n];
      end

      outputs = '0;
      for (int n = 0; n < CARRIERS; n++) begin
        outputs.fec_valid[n] = carrier_out[n].result_valid;
        outputs.fec_soft[n]  = carrier_out[n].result_soft;
        outputs.fec_hard[n]  = carrier_out[n].result_hard;
      end

      cycle++;
      return outputs;
    endfunction

    // Trace of the word on the result ports in the cycle after the last step.
    function word_trace_t result();
      return result_trace[RESULT_EDGES-1];
    endfunction

    function bit aligned();
      return releasing;
    endfunction

    function int occupancy(int n);
      return armed[n] ? write_count[n] - read_count : 0;
    endfunction

    function int queued(int n);
      return packet_queue[n].size();
    endfunction

  endclass

endpackage
