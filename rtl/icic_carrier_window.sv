// ============================================================================
// icic_carrier_window.sv : neighbour decision history and window
// ============================================================================
module icic_carrier_window
  import icic_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic [10:4]                                valid,
  input  logic                                       in_valid,
  input  logic [DEC_WORD-1:0]                        in_dec,
  output logic [LANES-1:0][TAPS-1:0][7:0]           fir_select,
  output logic [1:0][POL_LANES+2*SPAN-1:0][1:0]      lms_sign,
  output logic [POL_LANES+2*SPAN-1:0]                lms_valid
);

  localparam int WINDOW = POL_LANES + 2 * SPAN;

  // ==========================================================================
  // Exchange input register
  // ==========================================================================
  logic                exchange_valid;
  logic [DEC_WORD-1:0] exchange_dec;
  logic                exchange_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      exchange_valid <= 1'b0;
    end else begin
      exchange_valid <= in_valid;
    end
  end

  icic_clock_gate u_exchange_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (exchange_clk)
  );

  always_ff @(posedge exchange_clk) begin
    exchange_dec <= in_dec;
  end

  // ==========================================================================
  // History of the last valid word
  // ==========================================================================
  // Only the tail of each polarization is kept, since the window reaches
  // back SPAN symbols.
  logic                          history_valid;
  logic [1:0][SPAN-1:0][5:0]     history_dec;
  logic                          history_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= 1'b0;
    end else if (exchange_valid) begin
      history_valid <= 1'b1;
    end
  end

  icic_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (exchange_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SPAN; s++) begin
        history_dec[p][s] <= exchange_dec[6*(POL_LANES*p+POL_LANES-SPAN+s) +: 6];
      end
    end
  end

  // ==========================================================================
  // Stage 5: current and previous word
  // ==========================================================================
  logic                      current_valid;
  logic [DEC_WORD-1:0]       current_dec;
  logic                      previous_valid;
  logic [1:0][SPAN-1:0][5:0] previous_dec;
  logic                      stage5_clk;

  icic_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    current_valid  <= exchange_valid;
    current_dec    <= exchange_dec;
    previous_valid <= history_valid;
    previous_dec   <= history_dec;
  end

  // ==========================================================================
  // Stage 6: window
  // ==========================================================================
  // The next word is the exchange word one cycle after the current one, or
  // the word on the port one cycle later still when that one was a gap.
  logic                        next_valid;
  logic [1:0][SPAN-1:0][5:0]   next_dec;
  logic [1:0][WINDOW-1:0][5:0] window_dec;
  logic [WINDOW-1:0]           position_valid;
  logic                        stage6_clk;

  // {-3, -1, +3, +1} one-hot from a rail's sign and m
  function automatic logic [3:0] level_select(input logic negative, input logic outer);
    return {negative & outer, negative & ~outer, ~negative & outer, ~negative & ~outer};
  endfunction

  assign next_valid = exchange_valid | (in_valid & ~rst);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SPAN; s++) begin
        next_dec[p][s]                  = exchange_valid ? exchange_dec[6*(POL_LANES*p+s) +: 6] : in_dec[6*(POL_LANES*p+s) +: 6];
        window_dec[p][s]                = previous_dec[p][s];
        window_dec[p][SPAN+POL_LANES+s] = next_dec[p][s];
      end
      for (int j = 0; j < POL_LANES; j++) begin
        window_dec[p][SPAN+j] = current_dec[6*(POL_LANES*p+j) +: 6];
      end
    end
    for (int q = 0; q < WINDOW; q++) begin
      if (q < SPAN) begin
        position_valid[q] = previous_valid;
      end else if (q < SPAN + POL_LANES) begin
        position_valid[q] = current_valid;
      end else begin
        position_valid[q] = next_valid;
      end
    end
  end

  icic_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (valid[5]),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  // Every lane gets its own decoded copy of the symbols it multiplies, which
  // keeps the fanout of these registers within one lane. Per rail the four
  // bits select +T, +3T, -T or -3T, and all are clear for an invalid symbol.
  always_ff @(posedge stage6_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < TAPS; i++) begin
        logic [5:0] symbol;
        logic       enable;

        symbol = window_dec[l/POL_LANES][l%POL_LANES+i];
        enable = position_valid[l%POL_LANES+i];
        fir_select[l][i][7:4] <= enable ? level_select(symbol[5], symbol[3]) : 4'b0000;
        fir_select[l][i][3:0] <= enable ? level_select(symbol[2], symbol[0]) : 4'b0000;
      end
    end
  end

  // ==========================================================================
  // Stages 6 to 11: signs for the LMS
  // ==========================================================================
  // The window travels with its word, so the LMS correlates each error with
  // the decisions that its own FIR sum used.
  logic [1:0][WINDOW-1:0][1:0] window_sign;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < WINDOW; q++) begin
        window_sign[p][q] = {window_dec[p][q][5], window_dec[p][q][2]};
      end
    end
  end

  for (genvar s = 6; s <= 11; s++) begin : g_delay
    logic [1:0][WINDOW-1:0][1:0] sign;
    logic [WINDOW-1:0]           sign_valid;
    logic                        delay_clk;

    icic_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    if (s == 6) begin : g_first
      always_ff @(posedge delay_clk) begin
        sign       <= window_sign;
        sign_valid <= position_valid;
      end
    end else begin : g_next
      always_ff @(posedge delay_clk) begin
        sign       <= g_delay[s-1].sign;
        sign_valid <= g_delay[s-1].sign_valid;
      end
    end
  end

  assign lms_sign  = g_delay[11].sign;
  assign lms_valid = g_delay[11].sign_valid;

endmodule
