// ============================================================================
// icic_top_deskew.sv : deskew pointers and release control, one carrier
// ============================================================================
module icic_top_deskew (
  input  logic            clk,
  input  logic            rst,
  input  logic            word_valid,
  input  logic            align_valid,
  input  logic [7:0]      align_event,
  input  logic            double_match,
  input  logic [3:0]      written_all,
  input  logic [3:0]      double_all,
  input  logic [3:0]      arming_all,
  input  logic [3:0][7:0] event_all,
  input  logic [3:0]      overflow_all,
  output logic            written,
  output logic            double,
  output logic            arming,
  output logic [7:0]      event_next,
  output logic            overflow_hit,
  output logic            write_enable,
  output logic [5:0]      write_address,
  output logic [6:0]      word_count,
  output logic            arm,
  output logic            running,
  output logic [6:0]      release_index,
  output logic            release_word,
  output logic            clear_index,
  output logic [5:0]      read_address
);

  logic       armed;
  logic [7:0] event_number;

  // ==========================================================================
  // Own carrier
  // ==========================================================================
  // Counts are one bit wider than the address, so a carrier holding 64
  // unreleased words differs from the release index in the top bit only.
  logic full;

  assign written       = word_count != release_index;
  assign full          = (word_count[5:0] == release_index[5:0]) & (word_count[6] != release_index[6]);
  assign overflow_hit  = word_valid & armed & full;
  assign write_enable  = word_valid & armed & ~full;
  assign write_address = word_count[5:0];
  assign double        = double_match;

  // An overflow elsewhere in the same cycle still lets an alignment packet
  // arm its own carrier, so arming leaves the overflow out.
  assign arm        = align_valid & ~running;
  assign arming     = arm | armed;
  assign event_next = arm ? align_event : event_number;

  // ==========================================================================
  // Shared decisions
  // ==========================================================================
  // Every carrier makes the same decisions from the same status bits, so that
  // only these bits cross the die and each copy drives its own macros.
  logic overflow;
  logic same_event;
  logic start;

  assign overflow     = |overflow_all;
  assign same_event   = (event_all[0] == event_all[1]) & (event_all[0] == event_all[2]) & (event_all[0] == event_all[3]);
  assign start        = &arming_all & same_event;
  assign release_word = running & (&written_all) & ~(|double_all);
  assign clear_index  = overflow | ~running;
  assign read_address = release_index[5:0];

  // ==========================================================================
  // State
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      armed        <= 1'b0;
      event_number <= 8'd0;
      running      <= 1'b0;
    end else begin
      armed        <= arm | (armed & ~overflow);
      event_number <= event_next;
      running      <= ~overflow & (running | start);
    end
  end

  // write pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= 7'd0;
    end else if (arm) begin
      word_count <= 7'd0;
    end else if (write_enable) begin
      word_count <= word_count + 7'd1;
    end
  end

  // read pointer
  // A word released in an overflow cycle is still read and finishes normally.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_index <= 7'd0;
    end else if (clear_index) begin
      release_index <= 7'd0;
    end else if (release_word) begin
      release_index <= release_index + 7'd1;
    end
  end

endmodule
