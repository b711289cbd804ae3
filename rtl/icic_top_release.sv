// ============================================================================
// icic_top_release.sv : deskew alignment, write pointers and release
// ============================================================================
module icic_top_release
  import icic_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      word_valid,
  input  logic [3:0]      align_valid,
  input  logic [3:0][7:0] align_event,
  input  logic [3:0]      double_match,
  output logic [3:0]      write_enable,
  output logic [3:0][5:0] write_address,
  output logic [3:0][6:0] word_count,
  output logic [3:0]      arm,
  output logic            running,
  output logic [6:0]      release_index,
  output logic [3:0]      read_enable,
  output logic [5:0]      read_address
);

  logic [3:0]      armed;
  logic [3:0][7:0] event_number;

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  // Counts are one bit wider than the address, so a carrier holding 64
  // unreleased words differs from the release index in the top bit only.
  logic [3:0] written;
  logic [3:0] full;
  logic [3:0] overflow_hit;
  logic       overflow;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      written[n]       = word_count[n] != release_index;
      full[n]          = (word_count[n][5:0] == release_index[5:0]) & (word_count[n][6] != release_index[6]);
      overflow_hit[n]  = word_valid[n] & armed[n] & full[n];
      write_enable[n]  = word_valid[n] & armed[n] & ~full[n];
      write_address[n] = word_count[n][5:0];
    end
  end

  assign overflow = |overflow_hit;

  // ==========================================================================
  // Alignment
  // ==========================================================================
  // Alignment packets are judged against the state at the start of the cycle,
  // so one that meets an overflow on another carrier still arms its own.
  logic [3:0]      armed_next;
  logic [3:0][7:0] event_next;
  logic            same_event;
  logic            start;

  assign arm = align_valid & {4{~running}};

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      armed_next[n] = arm[n] | (armed[n] & ~overflow);
      event_next[n] = arm[n] ? align_event[n] : event_number[n];
    end
  end

  assign same_event = (event_next[0] == event_next[1]) & (event_next[0] == event_next[2]) & (event_next[0] == event_next[3]);
  assign start      = &armed_next & same_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed        <= '0;
      event_number <= '0;
      running      <= 1'b0;
    end else begin
      armed        <= armed_next;
      event_number <= event_next;
      running      <= ~overflow & (running | start);
    end
  end

  // write pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (arm[n]) begin
          word_count[n] <= 7'd0;
        end else if (write_enable[n]) begin
          word_count[n] <= word_count[n] + 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================
  // The release of a cycle is decided from the state at its start. A word
  // released in an overflow cycle is read and finishes normally.
  logic release_word;

  assign release_word = running & (&written) & ~(|double_match);
  assign read_enable  = {4{release_word}};
  assign read_address = release_index[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      release_index <= 7'd0;
    end else if (overflow || !running) begin
      release_index <= 7'd0;
    end else if (release_word) begin
      release_index <= release_index + 7'd1;
    end
  end

endmodule
