// ============================================================================
// icic_top_release.sv : one copy of the shared release decision
// ============================================================================
module icic_top_release (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0][6:0] count_all,
  input  logic [3:0]      armed_all,
  input  logic [3:0][7:0] event_all,
  input  logic [3:0]      early_all,
  input  logic [3:0]      overflow_all,
  output logic            running,
  output logic            release_word,
  output logic [6:0]      release_index,
  output logic            overflow_return
);

  // ==========================================================================
  // Status copies
  // ==========================================================================
  // Every carrier status lands here straight from its register beside the
  // carrier, with no logic on the way, so that the wire across the die has a
  // cycle of its own and all four copies see the same values.
  logic [3:0][6:0] count_copy;
  logic [3:0]      armed_copy;
  logic [3:0][7:0] event_copy;
  logic [3:0]      early_copy;
  logic [3:0]      overflow_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_copy    <= '0;
      armed_copy    <= '0;
      event_copy    <= '0;
      early_copy    <= '0;
      overflow_copy <= '0;
    end else begin
      count_copy    <= count_all;
      armed_copy    <= armed_all;
      event_copy    <= event_all;
      early_copy    <= early_all;
      overflow_copy <= overflow_all;
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic       started;
  logic       recover;
  logic       recover_before;
  logic       aligned;
  logic       aligned_before;
  logic       early_any;
  logic       start;
  logic       release_start;
  logic [3:0] written;

  assign overflow_return = |overflow_copy;

  // The copies still show the carriers armed in the cycle after an overflow
  // has returned them to unaligned, so recover keeps release stopped then.
  assign aligned   = (&armed_copy) & (event_copy[0] == event_copy[1]) & (event_copy[0] == event_copy[2]) & (event_copy[0] == event_copy[3]);
  assign early_any = |early_copy;
  assign start     = ~recover & aligned & ~early_any;
  assign running   = started | start;

  // The read enable takes the alignment of one cycle earlier from a register,
  // which keeps the event compare off the macro pins. The two differ only
  // after an arm or a return at the end of the cycle before last, and then
  // the armed carrier has written no word yet, so no word is released either
  // way.
  assign release_start = aligned_before & ~early_any & ~recover & ~recover_before;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      written[n] = count_copy[n] != release_index;
    end
  end

  assign release_word = (started | release_start) & (&written);

  // ==========================================================================
  // State
  // ==========================================================================
  // A word released in the cycle of the return is still read and finishes.
  always_ff @(posedge clk) begin
    if (rst) begin
      started        <= 1'b0;
      recover        <= 1'b0;
      recover_before <= 1'b0;
      aligned_before <= 1'b0;
      release_index  <= 7'd0;
    end else begin
      started        <= running & ~overflow_return;
      recover        <= overflow_return;
      recover_before <= recover;
      aligned_before <= aligned;
      if (overflow_return) begin
        release_index <= 7'd0;
      end else if (release_word) begin
        release_index <= release_index + 7'd1;
      end
    end
  end

endmodule
