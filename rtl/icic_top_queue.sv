// ============================================================================
// icic_top_queue.sv : configuration packet queue, one carrier
// ============================================================================
module icic_top_queue
  import icic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [CFG_ADDR_BITS-1:0] push_address,
  input  logic [PRELOAD_BITS-1:0]  push_data,
  input  logic                     armed,
  input  logic                     arm,
  input  logic                     overflow_return,
  input  logic                     word_written,
  input  logic [6:0]               word_count,
  input  logic                     running,
  input  logic [6:0]               release_index,
  output logic                     early_held,
  output logic                     handover_valid,
  output logic [CFG_ADDR_BITS-1:0] handover_address,
  output logic [PRELOAD_BITS-1:0]  handover_data
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [DEPTH-1:0][6:0]               entry_tag;
  logic [DEPTH-1:0][CFG_ADDR_BITS-1:0] entry_address;
  logic [DEPTH-1:0][PRELOAD_BITS-1:0]  entry_data;
  logic [2:0]                          write_pointer;
  logic [2:0]                          read_pointer;
  logic [DEPTH-1:0]                    head_select;
  logic [3:0]                          occupancy;
  logic [3:0]                          early_count;
  logic [6:0]                          next_tag;

  // ==========================================================================
  // Push and pop
  // ==========================================================================
  logic             full;
  logic             accept;
  logic [DEPTH-1:0] tag_equal;
  logic             early_push;
  logic             tagged_push;
  logic             head_match;
  logic             pop;
  logic             early_pop;
  logic             mark_early;
  logic             early_left;
  logic [3:0]       occupancy_next;
  logic [3:0]       early_count_next;
  logic [DEPTH-1:0] write_select;

  // A full queue discards the new packet even when the head leaves in the
  // same cycle.
  assign full        = occupancy == 4'(DEPTH);
  assign accept      = push & ~full;
  assign early_push  = accept & ~armed;
  assign tagged_push = accept & armed;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_select[i] = accept & (write_pointer == 3'(i));
    end
  end

  // Every tag is compared before the head is selected, which keeps the
  // release index off the read pointer's multiplexer.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      tag_equal[i] = entry_tag[i] == release_index;
    end
  end

  // Early packets always sit at the head, because every queued packet turns
  // early at once and none is tagged while the carrier is unaligned.
  assign head_match = (occupancy != 4'd0) & ~early_held & tag_equal[read_pointer];
  assign pop        = running ? head_match : early_held;
  assign early_pop  = pop & ~running;

  // early marking
  assign mark_early       = arm | overflow_return;
  assign occupancy_next   = occupancy + 4'(accept) - 4'(pop);
  assign early_count_next = mark_early ? occupancy_next : early_count + 4'(early_push) - 4'(early_pop);

  // The flag is formed without the adders above, which would otherwise sit
  // behind the read pointer's multiplexer on the path to early_held.
  always_comb begin
    if (mark_early) begin
      early_left = accept | (occupancy > 4'd1) | ((occupancy == 4'd1) & ~pop);
    end else begin
      early_left = early_push | (early_count > 4'd1) | ((early_count == 4'd1) & ~early_pop);
    end
  end

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      occupancy     <= 4'd0;
      early_count   <= 4'd0;
      early_held    <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy   <= occupancy_next;
      early_count <= early_count_next;
      early_held  <= early_left;
    end
  end

  // The head's address and data are selected by a one-hot copy of the read
  // pointer. The entries stand across the partition from the queue's control,
  // and a decoder shared with the tag compare pulled the pop path over the
  // partition and back.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_select <= DEPTH'(1);
    end else if (pop) begin
      head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
    end
  end

  // ==========================================================================
  // Tags
  // ==========================================================================
  // next_tag is the larger of the word count and the latest tag plus one, so
  // a packet that follows another with no sample word between them takes the
  // next word.
  logic tag_advance;

  assign tag_advance = tagged_push | (word_written & (next_tag == word_count));

  always_ff @(posedge clk) begin
    if (rst) begin
      next_tag <= 7'd0;
    end else if (arm) begin
      next_tag <= 7'd0;
    end else if (tag_advance) begin
      next_tag <= next_tag + 7'd1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  // The tag has a clock gate of its own, because it stands with the queue's
  // control while the address and data stand on the far side of the partition.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                     tag_clk;
    logic                     entry_clk;
    logic [6:0]               tag;
    logic [CFG_ADDR_BITS-1:0] address;
    logic [PRELOAD_BITS-1:0]  data;

    icic_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    icic_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= next_tag;
    end

    always_ff @(posedge entry_clk) begin
      address <= push_address;
      data    <= push_data;
    end

    assign entry_tag[i]     = tag;
    assign entry_address[i] = address;
    assign entry_data[i]    = data;
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  assign handover_valid = pop;

  always_comb begin
    handover_address = '0;
    handover_data    = '0;
    for (int i = 0; i < DEPTH; i++) begin
      handover_address |= entry_address[i] & {CFG_ADDR_BITS{head_select[i]}};
      handover_data    |= entry_data[i] & {PRELOAD_BITS{head_select[i]}};
    end
  end

endmodule
