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
  input  logic [6:0]               push_tag,
  input  logic                     retag,
  input  logic                     running,
  input  logic [6:0]               release_index,
  input  logic                     release_word,
  input  logic                     clear_index,
  output logic                     double_match,
  output logic                     handover_valid,
  output logic [CFG_ADDR_BITS-1:0] handover_address,
  output logic [PRELOAD_BITS-1:0]  handover_data
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [DEPTH-1:0]                    entry_valid;
  logic [DEPTH-1:0][6:0]               entry_tag;
  logic [DEPTH-1:0][CFG_ADDR_BITS-1:0] entry_address;
  logic [DEPTH-1:0][PRELOAD_BITS-1:0]  entry_data;
  logic [2:0]                          write_pointer;
  logic [2:0]                          read_pointer;
  logic [2:0]                          second_pointer;

  // ==========================================================================
  // Push and pop
  // ==========================================================================
  logic             full;
  logic             accept;
  logic             pop;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] tag_match;
  logic             head_match;
  logic             second_match;

  // A full queue discards the new packet even when the head leaves in the
  // same cycle.
  assign full   = &entry_valid;
  assign accept = push & ~full;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_select[i] = accept & (write_pointer == 3'(i));
    end
  end

  assign second_pointer = read_pointer + 3'd1;
  assign head_match     = entry_valid[read_pointer] & tag_match[read_pointer];
  assign second_match   = entry_valid[second_pointer] & tag_match[second_pointer];
  assign double_match   = head_match & second_match;
  assign pop            = running & head_match;

  // ==========================================================================
  // Pointers and flags
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= second_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_select[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_pointer == 3'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Tags
  // ==========================================================================
  // An arming alignment packet restarts the word count, so every queued
  // packet then applies from word 0.
  logic [DEPTH-1:0][6:0] tag_next;
  logic [6:0]            index_advanced;
  logic                  push_zero;
  logic                  push_same;
  logic                  push_advanced;
  logic                  retag_same;
  logic                  retag_advanced;
  logic [DEPTH-1:0]      match_zero;
  logic [DEPTH-1:0]      match_same;
  logic [DEPTH-1:0]      match_advanced;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (retag) begin
        tag_next[i] = 7'd0;
      end else if (write_select[i]) begin
        tag_next[i] = push_tag;
      end else begin
        tag_next[i] = entry_tag[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_tag <= tag_next;
  end

  // The match against the next release index is registered, so that the
  // release decision starts from flops. Each candidate tag is compared in
  // parallel and the late push and release only select.
  assign index_advanced = release_index + 7'd1;
  assign push_zero      = push_tag == 7'd0;
  assign push_same      = push_tag == release_index;
  assign push_advanced  = push_tag == index_advanced;
  assign retag_same     = release_index == 7'd0;
  assign retag_advanced = index_advanced == 7'd0;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (retag) begin
        match_zero[i]     = 1'b1;
        match_same[i]     = retag_same;
        match_advanced[i] = retag_advanced;
      end else if (write_select[i]) begin
        match_zero[i]     = push_zero;
        match_same[i]     = push_same;
        match_advanced[i] = push_advanced;
      end else begin
        match_zero[i]     = entry_tag[i] == 7'd0;
        match_same[i]     = entry_tag[i] == release_index;
        match_advanced[i] = entry_tag[i] == index_advanced;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (clear_index) begin
        tag_match[i] <= match_zero[i];
      end else if (release_word) begin
        tag_match[i] <= match_advanced[i];
      end else begin
        tag_match[i] <= match_same[i];
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;

    icic_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_address[i] <= push_address;
      entry_data[i]    <= push_data;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  assign handover_valid   = pop;
  assign handover_address = entry_address[read_pointer];
  assign handover_data    = entry_data[read_pointer];

endmodule
