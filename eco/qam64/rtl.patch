# ============================================================================
# rtl.patch : 64QAM revision of the RTL, for patch -p1
# ============================================================================
diff --git a/rtl/icic_carrier.sv b/rtl/icic_carrier.sv
index 860348d..5bcd471 100644
--- a/rtl/icic_carrier.sv
+++ b/rtl/icic_carrier.sv
@@ -169,10 +169,10 @@ module icic_carrier
   // ==========================================================================
   // Decision windows
   // ==========================================================================
-  logic [LANES-1:0][TAPS-1:0][7:0] west_fir_select;
+  logic [1:0][WINDOW-1:0][6:0]     west_fir_select;
   logic [1:0][WINDOW-1:0][1:0]     west_lms_sign;
   logic [WINDOW-1:0]               west_lms_valid;
-  logic [LANES-1:0][TAPS-1:0][7:0] east_fir_select;
+  logic [1:0][WINDOW-1:0][6:0]     east_fir_select;
   logic [1:0][WINDOW-1:0][1:0]     east_lms_sign;
   logic [WINDOW-1:0]               east_lms_valid;
 
@@ -209,8 +209,12 @@ module icic_carrier
   logic [LANES-1:0][SOFT_BITS:0]           error_difference;
   logic [3:0][TAPS-1:0][TAP_BITS-1:0]      real_single;
   logic [3:0][TAPS-1:0][TAP_BITS+1:0]      real_triple;
+  logic [3:0][TAPS-1:0][TAP_BITS+2:0]      real_quintuple;
+  logic [3:0][TAPS-1:0][TAP_BITS+2:0]      real_septuple;
   logic [3:0][TAPS-1:0][TAP_BITS-1:0]      imag_single;
   logic [3:0][TAPS-1:0][TAP_BITS+1:0]      imag_triple;
+  logic [3:0][TAPS-1:0][TAP_BITS+2:0]      imag_quintuple;
+  logic [3:0][TAPS-1:0][TAP_BITS+2:0]      imag_septuple;
 
   for (genvar g = 0; g < 4; g++) begin : g_group
     localparam int N = g % 2;
@@ -223,21 +227,25 @@ module icic_carrier
     logic [TAPS-1:0]         round_imag;
 
     icic_carrier_taps u_taps (
-      .clk           (clk),
-      .rst           (rst),
-      .scan_en       (scan_en),
-      .stage5_valid  (valid[5]),
-      .preload_write (preload_write[g]),
-      .preload_data  (preload_data),
-      .update        (update),
-      .delta_real    (delta_real),
-      .delta_imag    (delta_imag),
-      .round_real    (round_real),
-      .round_imag    (round_imag),
-      .real_single   (real_single[g]),
-      .real_triple   (real_triple[g]),
-      .imag_single   (imag_single[g]),
-      .imag_triple   (imag_triple[g])
+      .clk            (clk),
+      .rst            (rst),
+      .scan_en        (scan_en),
+      .stage5_valid   (valid[5]),
+      .preload_write  (preload_write[g]),
+      .preload_data   (preload_data),
+      .update         (update),
+      .delta_real     (delta_real),
+      .delta_imag     (delta_imag),
+      .round_real     (round_real),
+      .round_imag     (round_imag),
+      .real_single    (real_single[g]),
+      .real_triple    (real_triple[g]),
+      .real_quintuple (real_quintuple[g]),
+      .real_septuple  (real_septuple[g]),
+      .imag_single    (imag_single[g]),
+      .imag_triple    (imag_triple[g]),
+      .imag_quintuple (imag_quintuple[g]),
+      .imag_septuple  (imag_septuple[g])
     );
 
     icic_carrier_lms u_lms (
@@ -263,35 +271,43 @@ module icic_carrier
   // ==========================================================================
   // Leakage FIRs
   // ==========================================================================
-  logic [LANES-1:0][1:0][16:0] west_real;
-  logic [LANES-1:0][1:0][16:0] west_imag;
-  logic [LANES-1:0][1:0][16:0] east_real;
-  logic [LANES-1:0][1:0][16:0] east_imag;
+  logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] west_real;
+  logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] west_imag;
+  logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] east_real;
+  logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] east_imag;
 
   icic_carrier_fir u_fir_west (
-    .clk          (clk),
-    .scan_en      (scan_en),
-    .valid        (valid[7:6]),
-    .select       (west_fir_select),
-    .real_single  ({real_single[2], real_single[0]}),
-    .real_triple  ({real_triple[2], real_triple[0]}),
-    .imag_single  ({imag_single[2], imag_single[0]}),
-    .imag_triple  ({imag_triple[2], imag_triple[0]}),
-    .sum_real     (west_real),
-    .sum_imag     (west_imag)
+    .clk            (clk),
+    .scan_en        (scan_en),
+    .valid          (valid[7:6]),
+    .select         (west_fir_select),
+    .real_single    ({real_single[2], real_single[0]}),
+    .real_triple    ({real_triple[2], real_triple[0]}),
+    .real_quintuple ({real_quintuple[2], real_quintuple[0]}),
+    .real_septuple  ({real_septuple[2], real_septuple[0]}),
+    .imag_single    ({imag_single[2], imag_single[0]}),
+    .imag_triple    ({imag_triple[2], imag_triple[0]}),
+    .imag_quintuple ({imag_quintuple[2], imag_quintuple[0]}),
+    .imag_septuple  ({imag_septuple[2], imag_septuple[0]}),
+    .sum_real       (west_real),
+    .sum_imag       (west_imag)
   );
 
   icic_carrier_fir u_fir_east (
-    .clk          (clk),
-    .scan_en      (scan_en),
-    .valid        (valid[7:6]),
-    .select       (east_fir_select),
-    .real_single  ({real_single[3], real_single[1]}),
-    .real_triple  ({real_triple[3], real_triple[1]}),
-    .imag_single  ({imag_single[3], imag_single[1]}),
-    .imag_triple  ({imag_triple[3], imag_triple[1]}),
-    .sum_real     (east_real),
-    .sum_imag     (east_imag)
+    .clk            (clk),
+    .scan_en        (scan_en),
+    .valid          (valid[7:6]),
+    .select         (east_fir_select),
+    .real_single    ({real_single[3], real_single[1]}),
+    .real_triple    ({real_triple[3], real_triple[1]}),
+    .real_quintuple ({real_quintuple[3], real_quintuple[1]}),
+    .real_septuple  ({real_septuple[3], real_septuple[1]}),
+    .imag_single    ({imag_single[3], imag_single[1]}),
+    .imag_triple    ({imag_triple[3], imag_triple[1]}),
+    .imag_quintuple ({imag_quintuple[3], imag_quintuple[1]}),
+    .imag_septuple  ({imag_septuple[3], imag_septuple[1]}),
+    .sum_real       (east_real),
+    .sum_imag       (east_imag)
   );
 
   // ==========================================================================
diff --git a/rtl/icic_carrier_fir.sv b/rtl/icic_carrier_fir.sv
index dfd470a..ebc703a 100644
--- a/rtl/icic_carrier_fir.sv
+++ b/rtl/icic_carrier_fir.sv
@@ -7,13 +7,17 @@ module icic_carrier_fir
   input  logic                                     clk,
   input  logic                                     scan_en,
   input  logic [7:6]                               valid,
-  input  logic [LANES-1:0][TAPS-1:0][7:0]          select,
+  input  logic [1:0][POL_LANES+2*SPAN-1:0][6:0]    select,
   input  logic [1:0][TAPS-1:0][TAP_BITS-1:0]       real_single,
   input  logic [1:0][TAPS-1:0][TAP_BITS+1:0]       real_triple,
+  input  logic [1:0][TAPS-1:0][TAP_BITS+2:0]       real_quintuple,
+  input  logic [1:0][TAPS-1:0][TAP_BITS+2:0]       real_septuple,
   input  logic [1:0][TAPS-1:0][TAP_BITS-1:0]       imag_single,
   input  logic [1:0][TAPS-1:0][TAP_BITS+1:0]       imag_triple,
-  output logic [LANES-1:0][1:0][16:0]              sum_real,
-  output logic [LANES-1:0][1:0][16:0]              sum_imag
+  input  logic [1:0][TAPS-1:0][TAP_BITS+2:0]       imag_quintuple,
+  input  logic [1:0][TAPS-1:0][TAP_BITS+2:0]       imag_septuple,
+  output logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] sum_real,
+  output logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] sum_imag
 );
 
   // ==========================================================================
@@ -43,15 +47,19 @@ module icic_carrier_fir
     localparam int P = l / POL_LANES;
 
     icic_carrier_fir_lane u_lane (
-      .stage7_clk  (stage7_clk),
-      .stage8_clk  (stage8_clk),
-      .select      (select[l]),
-      .real_single (real_single[P]),
-      .real_triple (real_triple[P]),
-      .imag_single (imag_single[P]),
-      .imag_triple (imag_triple[P]),
-      .sum_real    (sum_real[l]),
-      .sum_imag    (sum_imag[l])
+      .stage7_clk     (stage7_clk),
+      .stage8_clk     (stage8_clk),
+      .select         (select[P][l%POL_LANES +: TAPS]),
+      .real_single    (real_single[P]),
+      .real_triple    (real_triple[P]),
+      .real_quintuple (real_quintuple[P]),
+      .real_septuple  (real_septuple[P]),
+      .imag_single    (imag_single[P]),
+      .imag_triple    (imag_triple[P]),
+      .imag_quintuple (imag_quintuple[P]),
+      .imag_septuple  (imag_septuple[P]),
+      .sum_real       (sum_real[l]),
+      .sum_imag       (sum_imag[l])
     );
   end
 
diff --git a/rtl/icic_carrier_fir_lane.sv b/rtl/icic_carrier_fir_lane.sv
index 3a69739..8af04cd 100644
--- a/rtl/icic_carrier_fir_lane.sv
+++ b/rtl/icic_carrier_fir_lane.sv
@@ -6,39 +6,54 @@ module icic_carrier_fir_lane
 (
   input  logic                             stage7_clk,
   input  logic                             stage8_clk,
-  input  logic [TAPS-1:0][7:0]             select,
+  input  logic [TAPS-1:0][6:0]             select,
   input  logic [TAPS-1:0][TAP_BITS-1:0]    real_single,
   input  logic [TAPS-1:0][TAP_BITS+1:0]    real_triple,
+  input  logic [TAPS-1:0][TAP_BITS+2:0]    real_quintuple,
+  input  logic [TAPS-1:0][TAP_BITS+2:0]    real_septuple,
   input  logic [TAPS-1:0][TAP_BITS-1:0]    imag_single,
   input  logic [TAPS-1:0][TAP_BITS+1:0]    imag_triple,
-  output logic [1:0][16:0]                 sum_real,
-  output logic [1:0][16:0]                 sum_imag
+  input  logic [TAPS-1:0][TAP_BITS+2:0]    imag_quintuple,
+  input  logic [TAPS-1:0][TAP_BITS+2:0]    imag_septuple,
+  output logic [1:0][FIR_HALF_BITS-1:0]    sum_real,
+  output logic [1:0][FIR_HALF_BITS-1:0]    sum_imag
 );
 
-  localparam int TERM_BITS    = TAP_BITS + 2;
+  localparam int TERM_BITS    = TAP_BITS + 3;
   localparam int PRODUCT_BITS = TERM_BITS + 1;
-  localparam int HALF_BITS    = 17;
+  localparam int HALF_BITS    = FIR_HALF_BITS;
   localparam int FIRST_HALF   = (TAPS + 1) / 2;
 
   // ==========================================================================
   // Partial products
   // ==========================================================================
-  // A select is one-hot {-3, -1, +3, +1} or clear. A negative term is taken
-  // as the ones' complement of the multiple, and the missing one is added as
-  // a carry in the product sum.
-  function automatic logic [TERM_BITS-1:0] term(
-    input logic [3:0]           level,
-    input logic [TAP_BITS-1:0]  single,
-    input logic [TERM_BITS-1:0] triple
+  // A select is {valid, sign and m of I, sign and m of Q}.
+  function automatic logic [3:0] level_select(input logic enable, input logic [1:0] outer);
+    return {enable & (outer == 2'd3), enable & (outer == 2'd2), enable & (outer == 2'd1), enable & (outer == 2'd0)};
+  endfunction
+
+  // {7, 5, 3, 1} times the tap, or zero
+  function automatic logic [TERM_BITS-1:0] magnitude(
+    input logic [3:0]            level,
+    input logic [TAP_BITS-1:0]   single,
+    input logic [TAP_BITS+1:0]   triple,
+    input logic [TERM_BITS-1:0]  quintuple,
+    input logic [TERM_BITS-1:0]  septuple
   );
-    logic [TERM_BITS-1:0] single_wide;
-    single_wide = {{2{single[TAP_BITS-1]}}, single};
-    return (level[0] ? single_wide : '0) | (level[1] ? triple : '0) | (level[2] ? ~single_wide : '0) | (level[3] ? ~triple : '0);
+    return (level[0] ? TERM_BITS'(signed'(single)) : '0) | (level[1] ? TERM_BITS'(signed'(triple)) : '0)
+         | (level[2] ? quintuple : '0) | (level[3] ? septuple : '0);
   endfunction
 
-  // negating a level swaps its sign bits
-  function automatic logic [3:0] negated(input logic [3:0] level);
-    return {level[1:0], level[3:2]};
+  // A negative term keeps bit 0 and takes the ones' complement above it. That
+  // is the two's complement where bit 0 is set, as it is for every odd
+  // multiple of an odd tap, and otherwise two is still owed, which the product
+  // sum adds at bit 1. A zero magnitude that is negated adds to zero too.
+  function automatic logic [PRODUCT_BITS-1:0] term(input logic negative, input logic [TERM_BITS-1:0] value);
+    return PRODUCT_BITS'(signed'({value[TERM_BITS-1:1] ^ {(TERM_BITS-1){negative}}, value[0]}));
+  endfunction
+
+  function automatic logic [PRODUCT_BITS-1:0] carry(input logic negative, input logic [TERM_BITS-1:0] value);
+    return PRODUCT_BITS'({negative & ~value[0], 1'b0});
   endfunction
 
   // ==========================================================================
@@ -49,23 +64,32 @@ module icic_carrier_fir_lane
 
   always_ff @(posedge stage7_clk) begin
     for (int i = 0; i < TAPS; i++) begin
-      logic [3:0] level_i;
-      logic [3:0] level_q;
+      logic                 sign_i;
+      logic                 sign_q;
+      logic [3:0]           level_i;
+      logic [3:0]           level_q;
+      logic [TERM_BITS-1:0] real_by_i;
+      logic [TERM_BITS-1:0] real_by_q;
+      logic [TERM_BITS-1:0] imag_by_i;
+      logic [TERM_BITS-1:0] imag_by_q;
+
+      sign_i  = select[i][5];
+      sign_q  = select[i][2];
+      level_i = level_select(select[i][6], select[i][4:3]);
+      level_q = level_select(select[i][6], select[i][1:0]);
 
-      level_i = select[i][7:4];
-      level_q = select[i][3:0];
+      real_by_i = magnitude(level_i, real_single[i], real_triple[i], real_quintuple[i], real_septuple[i]);
+      real_by_q = magnitude(level_q, real_single[i], real_triple[i], real_quintuple[i], real_septuple[i]);
+      imag_by_i = magnitude(level_i, imag_single[i], imag_triple[i], imag_quintuple[i], imag_septuple[i]);
+      imag_by_q = magnitude(level_q, imag_single[i], imag_triple[i], imag_quintuple[i], imag_septuple[i]);
 
       // Tr*Dr - Ti*Di
-      product_real[i] <= PRODUCT_BITS'(signed'(term(level_i, real_single[i], real_triple[i])))
-                       + PRODUCT_BITS'(signed'(term(negated(level_q), imag_single[i], imag_triple[i])))
-                       + PRODUCT_BITS'(|level_i[3:2])
-                       + PRODUCT_BITS'(|level_q[1:0]);
+      product_real[i] <= term(sign_i, real_by_i) + term(~sign_q, imag_by_q)
+                       + carry(sign_i, real_by_i) + carry(~sign_q, imag_by_q);
 
       // Tr*Di + Ti*Dr
-      product_imag[i] <= PRODUCT_BITS'(signed'(term(level_q, real_single[i], real_triple[i])))
-                       + PRODUCT_BITS'(signed'(term(level_i, imag_single[i], imag_triple[i])))
-                       + PRODUCT_BITS'(|level_q[3:2])
-                       + PRODUCT_BITS'(|level_i[3:2]);
+      product_imag[i] <= term(sign_q, real_by_q) + term(sign_i, imag_by_i)
+                       + carry(sign_q, real_by_q) + carry(sign_i, imag_by_i);
     end
   end
 
diff --git a/rtl/icic_carrier_result.sv b/rtl/icic_carrier_result.sv
index 22025d7..52569e6 100644
--- a/rtl/icic_carrier_result.sv
+++ b/rtl/icic_carrier_result.sv
@@ -4,25 +4,25 @@
 module icic_carrier_result
   import icic_pkg::*;
 (
-  input  logic                                 clk,
-  input  logic                                 rst,
-  input  logic                                 scan_en,
-  input  logic [11:8]                          valid,
-  input  logic [1:0]                           modulation,
-  input  logic [LANES-1:0][1:0][16:0]          west_real,
-  input  logic [LANES-1:0][1:0][16:0]          west_imag,
-  input  logic [LANES-1:0][1:0][16:0]          east_real,
-  input  logic [LANES-1:0][1:0][16:0]          east_imag,
-  input  logic [WORD_BITS-1:0]                 buffer_data,
-  output logic                                 result_valid,
-  output logic [SOFT_WORD-1:0]                 result_soft,
-  output logic [DEC_WORD-1:0]                  result_hard,
-  output logic [LANES-1:0][SOFT_BITS:0]        error_sum,
-  output logic [LANES-1:0][SOFT_BITS:0]        error_difference
+  input  logic                                     clk,
+  input  logic                                     rst,
+  input  logic                                     scan_en,
+  input  logic [11:8]                              valid,
+  input  logic [1:0]                               modulation,
+  input  logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] west_real,
+  input  logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] west_imag,
+  input  logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] east_real,
+  input  logic [LANES-1:0][1:0][FIR_HALF_BITS-1:0] east_imag,
+  input  logic [WORD_BITS-1:0]                     buffer_data,
+  output logic                                     result_valid,
+  output logic [SOFT_WORD-1:0]                     result_soft,
+  output logic [DEC_WORD-1:0]                      result_hard,
+  output logic [LANES-1:0][SOFT_BITS:0]            error_sum,
+  output logic [LANES-1:0][SOFT_BITS:0]            error_difference
 );
 
-  localparam int SUM_BITS     = 19;
-  localparam int ROUNDED_BITS = 15;
+  localparam int SUM_BITS     = FIR_HALF_BITS + 2;
+  localparam int ROUNDED_BITS = SUM_BITS - 4;
 
   // rail index: 1 is I (real), 0 is Q (imaginary)
   localparam int RAIL_I = 1;
@@ -132,6 +132,7 @@ module icic_carrier_result
   // Stage 12: final slicer, result and error
   // ==========================================================================
   logic                                 dense;
+  logic                                 wide;
   logic [LANES-1:0][1:0][2:0]           decision;
   logic [LANES-1:0][1:0][SOFT_BITS-1:0] error;
   logic [LANES-1:0][SOFT_BITS:0]        sum;
@@ -140,27 +141,33 @@ module icic_carrier_result
   logic [DEC_WORD-1:0]                  hard_word;
 
   assign dense = (modulation == MOD_16QAM);
+  assign wide  = (modulation == MOD_64QAM);
 
-  // The reference level is a multiple of 64, so only the upper four bits of
-  // the error differ from the soft value.
+  // The reference level is a multiple of 32, so only the upper five bits of
+  // the error differ from the soft value. It is (2m+1) x 32 for 64QAM and
+  // (4m+2) x 32 otherwise.
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
       for (int r = 0; r < 2; r++) begin
         logic signed [SOFT_BITS-1:0] value;
         logic                        negative;
-        logic                        outer;
-        logic [3:0]                  level;
-
-        value    = cleaned[l][r];
-        negative = value[SOFT_BITS-1];
-        outer    = dense & ((value >= 10'sd128) | (value <= -10'sd128));
-        if (negative) begin
-          level = outer ? -4'sd3 : -4'sd1;
-        end else begin
-          level = outer ? 4'sd3 : 4'sd1;
-        end
-        decision[l][r] = {negative, 1'b0, outer};
-        error[l][r]    = {value[SOFT_BITS-1:6] - level, value[5:0]};
+        logic                        above64;
+        logic                        above128;
+        logic                        above192;
+        logic [1:0]                  magnitude;
+        logic [2:0]                  reference;
+        logic [4:0]                  level;
+
+        value     = cleaned[l][r];
+        negative  = value[SOFT_BITS-1];
+        above64   = (value >= 10'sd64) | (value <= -10'sd64);
+        above128  = (value >= 10'sd128) | (value <= -10'sd128);
+        above192  = (value >= 10'sd192) | (value <= -10'sd192);
+        magnitude = {wide & above128, (dense & above128) | (wide & (above192 | (above64 & ~above128)))};
+        reference = wide ? {magnitude, 1'b1} : {magnitude[0], 2'b10};
+        level     = negative ? -{2'b00, reference} : {2'b00, reference};
+        decision[l][r] = {negative, magnitude};
+        error[l][r]    = {value[SOFT_BITS-1:5] - level, value[4:0]};
       end
       sum[l]        = (SOFT_BITS+1)'(signed'(error[l][RAIL_I])) + (SOFT_BITS+1)'(signed'(error[l][RAIL_Q]));
       difference[l] = (SOFT_BITS+1)'(signed'(error[l][RAIL_I])) - (SOFT_BITS+1)'(signed'(error[l][RAIL_Q]));
diff --git a/rtl/icic_carrier_slicer.sv b/rtl/icic_carrier_slicer.sv
index 298f0f0..99d9c18 100644
--- a/rtl/icic_carrier_slicer.sv
+++ b/rtl/icic_carrier_slicer.sv
@@ -20,22 +20,35 @@ module icic_carrier_slicer
   // Decisions
   // ==========================================================================
   logic                dense;
+  logic                wide;
   logic [DEC_WORD-1:0] decision;
 
   assign dense = (modulation == MOD_16QAM);
+  assign wide  = (modulation == MOD_64QAM);
+
+  // 16QAM splits at |y| = 64, 64QAM at 32, 64 and 96
+  function automatic logic [1:0] magnitude(
+    input logic signed [SAMPLE_BITS-1:0] value,
+    input logic                          qam16,
+    input logic                          qam64
+  );
+    logic above32;
+    logic above64;
+    logic above96;
+    above32 = (value >= 8'sd32) | (value <= -8'sd32);
+    above64 = (value >= 8'sd64) | (value <= -8'sd64);
+    above96 = (value >= 8'sd96) | (value <= -8'sd96);
+    return {qam64 & above64, (qam16 & above64) | (qam64 & (above96 | (above32 & ~above64)))};
+  endfunction
 
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     logic signed [SAMPLE_BITS-1:0] sample_i;
     logic signed [SAMPLE_BITS-1:0] sample_q;
-    logic                          outer_i;
-    logic                          outer_q;
 
     assign sample_i = input_data[16*l+8 +: SAMPLE_BITS];
     assign sample_q = input_data[16*l +: SAMPLE_BITS];
-    assign outer_i  = dense & ((sample_i >= 8'sd64) | (sample_i <= -8'sd64));
-    assign outer_q  = dense & ((sample_q >= 8'sd64) | (sample_q <= -8'sd64));
 
-    assign decision[6*l +: 6] = {sample_i[SAMPLE_BITS-1], 1'b0, outer_i, sample_q[SAMPLE_BITS-1], 1'b0, outer_q};
+    assign decision[6*l +: 6] = {sample_i[SAMPLE_BITS-1], magnitude(sample_i, dense, wide), sample_q[SAMPLE_BITS-1], magnitude(sample_q, dense, wide)};
   end
 
   // ==========================================================================
diff --git a/rtl/icic_carrier_taps.sv b/rtl/icic_carrier_taps.sv
index f1b488b..f8a0955 100644
--- a/rtl/icic_carrier_taps.sv
+++ b/rtl/icic_carrier_taps.sv
@@ -17,8 +17,12 @@ module icic_carrier_taps
   input  logic [TAPS-1:0]                    round_imag,
   output logic [TAPS-1:0][TAP_BITS-1:0]      real_single,
   output logic [TAPS-1:0][TAP_BITS+1:0]      real_triple,
+  output logic [TAPS-1:0][TAP_BITS+2:0]      real_quintuple,
+  output logic [TAPS-1:0][TAP_BITS+2:0]      real_septuple,
   output logic [TAPS-1:0][TAP_BITS-1:0]      imag_single,
-  output logic [TAPS-1:0][TAP_BITS+1:0]      imag_triple
+  output logic [TAPS-1:0][TAP_BITS+1:0]      imag_triple,
+  output logic [TAPS-1:0][TAP_BITS+2:0]      imag_quintuple,
+  output logic [TAPS-1:0][TAP_BITS+2:0]      imag_septuple
 );
 
   localparam int DELTA_BITS = 14;
@@ -88,12 +92,50 @@ module icic_carrier_taps
     .gated_clk   (multiple_clk)
   );
 
+  // Odd multiples share their low bits: 3T and 7T end in T[0], 5T in T[1:0],
+  // and 7T[1] equals 3T[1]. Only the upper bits get registers of their own.
+  logic [TAPS-1:0][TAP_BITS+1:1] real_triple_upper;
+  logic [TAPS-1:0][TAP_BITS+2:2] real_quintuple_upper;
+  logic [TAPS-1:0][TAP_BITS+2:2] real_septuple_upper;
+  logic [TAPS-1:0][TAP_BITS+1:1] imag_triple_upper;
+  logic [TAPS-1:0][TAP_BITS+2:2] imag_quintuple_upper;
+  logic [TAPS-1:0][TAP_BITS+2:2] imag_septuple_upper;
+
   always_ff @(posedge multiple_clk) begin
     for (int i = 0; i < TAPS; i++) begin
-      real_single[i] <= tap_real[i];
-      real_triple[i] <= (TAP_BITS+2)'(signed'(tap_real[i])) + {tap_real[i][TAP_BITS-1], tap_real[i], 1'b0};
-      imag_single[i] <= tap_imag[i];
-      imag_triple[i] <= (TAP_BITS+2)'(signed'(tap_imag[i])) + {tap_imag[i][TAP_BITS-1], tap_imag[i], 1'b0};
+      logic [TAP_BITS+1:0] triple_real;
+      logic [TAP_BITS+2:0] quintuple_real;
+      logic [TAP_BITS+2:0] septuple_real;
+      logic [TAP_BITS+1:0] triple_imag;
+      logic [TAP_BITS+2:0] quintuple_imag;
+      logic [TAP_BITS+2:0] septuple_imag;
+
+      triple_real    = (TAP_BITS+2)'(signed'(tap_real[i])) + {tap_real[i][TAP_BITS-1], tap_real[i], 1'b0};
+      quintuple_real = (TAP_BITS+3)'(signed'(tap_real[i])) + {tap_real[i][TAP_BITS-1], tap_real[i], 2'b00};
+      septuple_real  = {tap_real[i], 3'b000} - (TAP_BITS+3)'(signed'(tap_real[i]));
+      triple_imag    = (TAP_BITS+2)'(signed'(tap_imag[i])) + {tap_imag[i][TAP_BITS-1], tap_imag[i], 1'b0};
+      quintuple_imag = (TAP_BITS+3)'(signed'(tap_imag[i])) + {tap_imag[i][TAP_BITS-1], tap_imag[i], 2'b00};
+      septuple_imag  = {tap_imag[i], 3'b000} - (TAP_BITS+3)'(signed'(tap_imag[i]));
+
+      real_single[i]          <= tap_real[i];
+      real_triple_upper[i]    <= triple_real[TAP_BITS+1:1];
+      real_quintuple_upper[i] <= quintuple_real[TAP_BITS+2:2];
+      real_septuple_upper[i]  <= septuple_real[TAP_BITS+2:2];
+      imag_single[i]          <= tap_imag[i];
+      imag_triple_upper[i]    <= triple_imag[TAP_BITS+1:1];
+      imag_quintuple_upper[i] <= quintuple_imag[TAP_BITS+2:2];
+      imag_septuple_upper[i]  <= septuple_imag[TAP_BITS+2:2];
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < TAPS; i++) begin
+      real_triple[i]    = {real_triple_upper[i], real_single[i][0]};
+      real_quintuple[i] = {real_quintuple_upper[i], real_single[i][1:0]};
+      real_septuple[i]  = {real_septuple_upper[i], real_triple_upper[i][1], real_single[i][0]};
+      imag_triple[i]    = {imag_triple_upper[i], imag_single[i][0]};
+      imag_quintuple[i] = {imag_quintuple_upper[i], imag_single[i][1:0]};
+      imag_septuple[i]  = {imag_septuple_upper[i], imag_triple_upper[i][1], imag_single[i][0]};
     end
   end
 
diff --git a/rtl/icic_carrier_window.sv b/rtl/icic_carrier_window.sv
index 882f0b0..6a71cdb 100644
--- a/rtl/icic_carrier_window.sv
+++ b/rtl/icic_carrier_window.sv
@@ -10,7 +10,7 @@ module icic_carrier_window
   input  logic [10:4]                                valid,
   input  logic                                       in_valid,
   input  logic [DEC_WORD-1:0]                        in_dec,
-  output logic [LANES-1:0][TAPS-1:0][7:0]           fir_select,
+  output logic [1:0][POL_LANES+2*SPAN-1:0][6:0]      fir_select,
   output logic [1:0][POL_LANES+2*SPAN-1:0][1:0]      lms_sign,
   output logic [POL_LANES+2*SPAN-1:0]                lms_valid
 );
@@ -109,11 +109,6 @@ module icic_carrier_window
   logic [WINDOW-1:0]           position_valid;
   logic                        stage6_clk;
 
-  // {-3, -1, +3, +1} one-hot from a rail's sign and m
-  function automatic logic [3:0] level_select(input logic negative, input logic outer);
-    return {negative & outer, negative & ~outer, ~negative & outer, ~negative & ~outer};
-  endfunction
-
   assign next_valid = exchange_valid | (in_valid & ~rst);
 
   always_comb begin
@@ -145,19 +140,14 @@ module icic_carrier_window
     .gated_clk   (stage6_clk)
   );
 
-  // Every lane gets its own decoded copy of the symbols it multiplies, which
-  // keeps the fanout of these registers within one lane. Per rail the four
-  // bits select +T, +3T, -T or -3T, and all are clear for an invalid symbol.
+  // The magnitudes of each window position are registered once, beside the
+  // signs and valid bits that start the LMS delay, and the lanes decode them.
+  logic [1:0][WINDOW-1:0][1:0][1:0] window_magnitude;
+
   always_ff @(posedge stage6_clk) begin
-    for (int l = 0; l < LANES; l++) begin
-      for (int i = 0; i < TAPS; i++) begin
-        logic [5:0] symbol;
-        logic       enable;
-
-        symbol = window_dec[l/POL_LANES][l%POL_LANES+i];
-        enable = position_valid[l%POL_LANES+i];
-        fir_select[l][i][7:4] <= enable ? level_select(symbol[5], symbol[3]) : 4'b0000;
-        fir_select[l][i][3:0] <= enable ? level_select(symbol[2], symbol[0]) : 4'b0000;
+    for (int p = 0; p < 2; p++) begin
+      for (int q = 0; q < WINDOW; q++) begin
+        window_magnitude[p][q] <= {window_dec[p][q][4:3], window_dec[p][q][1:0]};
       end
     end
   end
@@ -202,6 +192,17 @@ module icic_carrier_window
     end
   end
 
+  // FIR selects
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      for (int q = 0; q < WINDOW; q++) begin
+        fir_select[p][q] = {g_delay[6].sign_valid[q],
+                            g_delay[6].sign[p][q][1], window_magnitude[p][q][1],
+                            g_delay[6].sign[p][q][0], window_magnitude[p][q][0]};
+      end
+    end
+  end
+
   assign lms_sign  = g_delay[11].sign;
   assign lms_valid = g_delay[11].sign_valid;
 
diff --git a/rtl/icic_pkg.sv b/rtl/icic_pkg.sv
index fc84c9c..bd8abaf 100644
--- a/rtl/icic_pkg.sv
+++ b/rtl/icic_pkg.sv
@@ -24,6 +24,9 @@ package icic_pkg;
   localparam int STEP_BITS     = 4;
   localparam int STEP_RESET    = 8;
 
+  // FIR half sums hold up to four products of 7 x 2048 on two rails
+  localparam int FIR_HALF_BITS = (TAPS > 3) ? 18 : 17;
+
   // partition configuration addresses
   localparam int CFG_ADDR_BITS = 4;
   localparam logic [3:0] CFG_PRELOAD_WEST_X = 4'd0;
diff --git a/rtl/icic_top_input.sv b/rtl/icic_top_input.sv
index 949697b..e82b015 100644
--- a/rtl/icic_top_input.sv
+++ b/rtl/icic_top_input.sv
@@ -63,7 +63,7 @@ module icic_top_input
   assign is_packet   = input_valid & input_packet;
   assign packet_type = input_data[3:0];
 
-  // Only QPSK and 16QAM are accepted in this revision.
+  // Modulation code 3 is discarded.
   always_comb begin
     known_type     = 1'b0;
     packet_address = '0;
@@ -85,7 +85,7 @@ module icic_top_input
         packet_data[0] = input_data[8];
       end
       PKT_MODULATION: begin
-        known_type       = ~input_data[9];
+        known_type       = ~(input_data[9] & input_data[8]);
         packet_address   = CFG_MODULATION;
         packet_data[1:0] = input_data[9:8];
       end
