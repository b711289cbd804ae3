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
      tag_match[i]    = entry_valid[i] & (entry_tag[i] == release_index);
    end
  end

  assign second_pointer = read_pointer + 3'd1;
  assign head_match     = tag_match[read_pointer];
  assign second_match   = tag_match[second_pointer];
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

  // tags
  // An arming alignment packet restarts the word count, so every queued
  // packet then applies from word 0.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (retag) begin
        entry_tag[i] <= 7'd0;
      end else if (write_select[i]) begin
        entry_tag[i] <= push_tag;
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
