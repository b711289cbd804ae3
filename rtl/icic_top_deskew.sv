// ============================================================================
// icic_top_deskew.sv : deskew write side and release copy, one carrier
// ============================================================================
module icic_top_deskew #(
  parameter int CARRIER = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            word_valid,
  input  logic            align_valid,
  input  logic [7:0]      align_event,
  input  logic [3:0][6:0] count_all,
  input  logic [3:0]      armed_all,
  input  logic [3:0][7:0] event_all,
  input  logic [3:0]      early_all,
  input  logic [3:0]      overflow_all,
  input  logic [3:0]      align_all,
  output logic [6:0]      word_count,
  output logic            armed,
  output logic [7:0]      event_number,
  output logic            overflow_status,
  output logic            write_enable,
  output logic [5:0]      write_address,
  output logic            arm,
  output logic            running,
  output logic            release_word,
  output logic [6:0]      release_index,
  output logic            overflow_return,
  output logic [5:0]      read_address
);

  // ==========================================================================
  // Release copy
  // ==========================================================================
  logic stop;
  logic carrier_return;

  icic_top_release #(.CARRIER(CARRIER)) u_release (
    .clk             (clk),
    .rst             (rst),
    .count_all       (count_all),
    .armed_all       (armed_all),
    .event_all       (event_all),
    .early_all       (early_all),
    .overflow_all    (overflow_all),
    .align_all       (align_all),
    .running         (running),
    .release_word    (release_word),
    .release_index   (release_index),
    .stop            (stop),
    .carrier_return  (carrier_return)
  );

  assign read_address = release_index[5:0];

  // ==========================================================================
  // Write side
  // ==========================================================================
  // Counts are one bit wider than the address, so a carrier holding 64
  // unreleased words differs from the release index in the top bit only.
  logic full;
  logic overflow_hit;

  assign full          = (word_count[5:0] == release_index[5:0]) & (word_count[6] != release_index[6]);
  assign overflow_hit  = word_valid & armed & full;
  assign write_enable  = word_valid & armed & ~full;
  assign write_address = word_count[5:0];

  // An alignment packet in the cycle in which release stops arms its carrier
  // even though release is still running in that cycle.
  assign arm = align_valid & (~running | stop);

  // An arm in the cycle of a return or in the cycle before it came after the
  // overflowing word, so the return leaves it.
  logic arm_before;

  assign overflow_return = carrier_return & ~arm_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_before <= 1'b0;
    end else begin
      arm_before <= arm;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  // These registers are the carrier's status. Each one also feeds all four
  // release copies and must stay beside this carrier.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed           <= 1'b0;
      event_number    <= 8'd0;
      word_count      <= 7'd0;
      overflow_status <= 1'b0;
    end else begin
      armed           <= arm | (armed & ~overflow_return);
      overflow_status <= overflow_hit;
      if (arm) begin
        event_number <= align_event;
      end
      if (arm) begin
        word_count <= 7'd0;
      end else if (write_enable) begin
        word_count <= word_count + 7'd1;
      end
    end
  end

endmodule
