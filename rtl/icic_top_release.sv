// ============================================================================
// icic_top_release.sv : one copy of the shared release decision
// ============================================================================
module icic_top_release #(
  parameter int CARRIER = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0][6:0] count_all,
  input  logic [3:0]      armed_all,
  input  logic [3:0][7:0] event_all,
  input  logic [3:0]      early_all,
  input  logic [3:0]      overflow_all,
  input  logic [3:0]      align_all,
  output logic            running,
  output logic            release_word,
  output logic [6:0]      release_index,
  output logic            stop,
  output logic            carrier_return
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
  logic [3:0]      align_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_copy    <= '0;
      armed_copy    <= '0;
      event_copy    <= '0;
      early_copy    <= '0;
      overflow_copy <= '0;
      align_copy    <= '0;
    end else begin
      count_copy    <= count_all;
      armed_copy    <= armed_all;
      event_copy    <= event_all;
      early_copy    <= early_all;
      overflow_copy <= overflow_all;
      align_copy    <= align_all;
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
  logic       overflow_any;
  logic       hold;
  logic       start;
  logic       release_start;
  logic [3:0] written;

  // An overflow stops a running release and returns all four carriers. While
  // release is stopped it returns only its own carrier, whose event the others
  // may never reach.
  assign overflow_any   = |overflow_copy;
  assign stop           = started & overflow_any;
  assign carrier_return = stop | overflow_copy[CARRIER];

  // The start waits while an overflow return is due and while a carrier holds
  // an alignment packet, which would arm it in the cycle before the start
  // without the copies seeing it. The copies still show an overflowing
  // carrier armed in the cycle after its return, so recover holds the start
  // then.
  assign aligned   = (&armed_copy) & (event_copy[0] == event_copy[1]) & (event_copy[0] == event_copy[2]) & (event_copy[0] == event_copy[3]);
  assign hold      = (|early_copy) | overflow_any | (|align_copy);
  assign start     = ~recover & aligned & ~hold;
  assign running   = started | start;

  // The read enable takes the alignment of one cycle earlier from a register,
  // which keeps the event compare off the macro pins. The two differ only
  // after an arm or a return at the end of the cycle before last. A carrier
  // armed then has written no word yet, so no word is released either way.
  // After a return the copies show whether every carrier kept its arm.
  assign release_start = aligned_before & ~hold & ~recover & (~recover_before | (&armed_copy));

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
      started        <= running & ~stop;
      recover        <= overflow_any;
      recover_before <= recover;
      aligned_before <= aligned;
      if (stop) begin
        release_index <= 7'd0;
      end else if (release_word) begin
        release_index <= release_index + 7'd1;
      end
    end
  end

endmodule
