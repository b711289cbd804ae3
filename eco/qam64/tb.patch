# ============================================================================
# tb.patch : 64QAM models, benches and runs, for patch -p1
# ============================================================================
diff --git a/design.json b/design.json
index 643382a..dc24af1 100644
--- a/design.json
+++ b/design.json
@@ -31,10 +31,10 @@
       "+test=reset",
       "+test=start",
       "+test=realign",
-      "+test=rearm",
       "+test=random_start +verilator+rand+reset+2 +verilator+seed+11",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=qam64,rearm +seed=3"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/icic_carrier.json b/designs/icic_carrier.json
index 7692785..8ce463e 100644
--- a/designs/icic_carrier.json
+++ b/designs/icic_carrier.json
@@ -28,7 +28,8 @@
       "+test=reset +seed=7",
       "+test=random_start +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=random +seed=9",
-      "+test=random +seed=10 +drop=150"
+      "+test=random +seed=10 +drop=150",
+      "+test=qam64 +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/icic_carrier_tb.sv b/tb/icic_carrier_tb.sv
index 1dc8d4a..3570456 100644
--- a/tb/icic_carrier_tb.sv
+++ b/tb/icic_carrier_tb.sv
@@ -92,6 +92,7 @@ module icic_carrier_tb;
     int                      drop_per_mille;
 
     int                      own_level        [4][LANES][2];
+    int                      level_scale      [4];
     int                      neighbour_level  [2][4][LANES][2];
     logic [WORD_BITS-1:0]    neighbour_sample [2][4];
     int                      words_generated;
@@ -99,20 +100,27 @@ module icic_carrier_tb;
 
     function int draw_level();
       int level;
-      level = (line_modulation == MOD_16QAM && chance(500)) ? 3 : 1;
+      case (line_modulation)
+        MOD_16QAM: level = chance(500) ? 3 : 1;
+        MOD_64QAM: level = 2 * below(4) + 1;
+        default:   level = 1;
+      endcase
       return chance(500) ? -level : level;
     endfunction
 
+    // A level D is 16 * D input LSBs in 64QAM and 32 * D otherwise, so that
+    // level 7 still fits in a sample.
     function void generate_word();
       int index;
       index = words_generated % 4;
+      level_scale[index] = line_modulation == MOD_64QAM ? 16 : 32;
       for (int lane = 0; lane < LANES; lane++) begin
         for (int rail = 0; rail < 2; rail++) begin
           own_level[index][lane][rail] = draw_level();
           for (int side = 0; side < 2; side++) begin
             int value;
             neighbour_level[side][index][lane][rail] = draw_level();
-            value = saturate(32 * neighbour_level[side][index][lane][rail] + between(-4, 4), 8);
+            value = saturate(level_scale[index] * neighbour_level[side][index][lane][rail] + between(-4, 4), 8);
             neighbour_sample[side][index][16*lane + 8*(1-rail) +: 8] = value[7:0];
           end
         end
@@ -173,9 +181,9 @@ module icic_carrier_tb;
             end
           end
         end
-        value_i = 32 * own_level[word % 4][lane][0] + ((sum_real + 16) >>> 5)
+        value_i = level_scale[word % 4] * own_level[word % 4][lane][0] + ((sum_real + 16) >>> 5)
                   + between(-noise_amplitude, noise_amplitude);
-        value_q = 32 * own_level[word % 4][lane][1] + ((sum_imag + 16) >>> 5)
+        value_q = level_scale[word % 4] * own_level[word % 4][lane][1] + ((sum_imag + 16) >>> 5)
                   + between(-noise_amplitude, noise_amplitude);
         value_i = saturate(value_i, 8);
         value_q = saturate(value_q, 8);
@@ -365,7 +373,7 @@ module icic_carrier_tb;
         0, 1, 2, 3: preload(address, chance(200) ? 2047 : between(16, 600), with_word);
         CFG_STEP:       push(0, with_word, 1, 4'(address), {random_bits(), 4'(between(0, 15))});
         CFG_FREEZE:     push(0, with_word, 1, 4'(address), {random_bits(), 1'(chance(300))});
-        CFG_MODULATION: push(0, with_word, 1, 4'(address), {random_bits(), 2'(below(2))});
+        CFG_MODULATION: push(0, with_word, 1, 4'(address), {random_bits(), 2'(below(3))});
         default:        push(0, with_word, 1, 4'(address), random_bits());
       endcase
     endfunction
@@ -375,7 +383,7 @@ module icic_carrier_tb;
     // ------------------------------------------------------------------------
     function void run_workload();
       reset_for(2);
-      configure(CFG_MODULATION, MOD_16QAM);
+      configure(CFG_MODULATION, MOD_64QAM);
       configure(CFG_STEP, 5);
       traffic(3000);
     endfunction
@@ -616,7 +624,7 @@ module icic_carrier_tb;
     function void run_random();
       reset_for(2);
       for (int group = 0; group < TAP_GROUPS; group++) preload(group, 300);
-      configure(CFG_MODULATION, below(2));
+      configure(CFG_MODULATION, below(3));
       configure(CFG_STEP, between(1, 6));
       repeat (2400) begin
         if (chance(4)) reset_for(between(1, 3));
@@ -625,6 +633,65 @@ module icic_carrier_tb;
       end
     endfunction
 
+    // taps at the ends of their range, where 7T is largest
+    function logic [PRELOAD_BITS-1:0] extreme_taps();
+      logic [PRELOAD_BITS-1:0] data;
+      for (int slot = 0; slot < TAP_SLOTS; slot++) begin
+        data[24*slot      +: 12] = chance(500) ? 12'h7ff : 12'h800;
+        data[24*slot + 12 +: 12] = chance(500) ? 12'h7ff : 12'h800;
+      end
+      return data;
+    endfunction
+
+    // 64QAM with adaptation, every change between the three codes, and the
+    // 5T and 7T multiples checked at the outputs against known taps
+    function void run_qam64();
+      reset_for(2);
+      configure(CFG_MODULATION, MOD_64QAM);
+      configure(CFG_STEP, 4);
+      for (int group = 0; group < TAP_GROUPS; group++) preload(group, 300);
+      traffic(600, 80, 30);
+
+      // each change, in mid-traffic and in a gap
+      for (int from = 0; from < 3; from++) begin
+        for (int to = 0; to < 3; to++) begin
+          if (from != to) begin
+            configure(CFG_MODULATION, from);
+            traffic(25, 60);
+            configure(CFG_MODULATION, to, (from + to) % 2);
+            traffic(25, 60);
+          end
+        end
+      end
+
+      // two writes on one word, then code 3, which slices as QPSK
+      configure(CFG_MODULATION, MOD_16QAM, 0);
+      configure(CFG_MODULATION, MOD_64QAM);
+      traffic(20);
+      configure(CFG_MODULATION, 3);
+      traffic(20, 60);
+      configure(CFG_MODULATION, MOD_64QAM, 0);
+      traffic(20);
+
+      // frozen taps, the largest ones first
+      configure(CFG_FREEZE, 1);
+      for (int group = 0; group < TAP_GROUPS; group++) push(0, 1, 1, 4'(group), extreme_taps());
+      act(ACT_KNOWN, 4'b1111);
+      traffic(20);
+      act(ACT_CHECK, 4'b1111);
+      act(ACT_PROBE, 1);
+      traffic(100, 100, 40);
+      for (int group = 0; group < TAP_GROUPS; group++) preload(group, 900);
+      traffic(100, 100, 40);
+      act(ACT_PROBE, 0);
+      act(ACT_KNOWN, 4'b0000);
+
+      // adaptation with gaps
+      configure(CFG_FREEZE, 0);
+      configure(CFG_STEP, 2);
+      traffic(600, 100, 30);
+    endfunction
+
     function bit build(string test, string side);
       case (test)
         "workload":     run_workload();
@@ -635,6 +702,7 @@ module icic_carrier_tb;
         "reset":        run_reset();
         "random_start": run_random_start();
         "random":       run_random();
+        "qam64":        run_qam64();
         default:        return 0;
       endcase
       idle(LATENCY + 4);
diff --git a/tb/icic_tb_pkg.sv b/tb/icic_tb_pkg.sv
index 3ee72e8..b05d02c 100644
--- a/tb/icic_tb_pkg.sv
+++ b/tb/icic_tb_pkg.sv
@@ -98,16 +98,26 @@ package icic_tb_pkg;
     return rail[2] ? -1 : 1;
   endfunction
 
-  // step is the 16QAM threshold: 64 for the tentative slicer, 128 for the final one
+  // step is the 16QAM threshold: 64 for the tentative slicer, 128 for the
+  // final one. 64QAM splits at multiples of half the step.
   function automatic logic [RAIL_BITS-1:0] slice(int value, logic [1:0] modulation, int step);
     logic [RAIL_BITS-1:0] rail;
     int magnitude;
     magnitude = value < 0 ? -value : value;
     rail[2]   = value < 0;
-    rail[1:0] = (modulation == MOD_16QAM && magnitude >= step) ? 2'd1 : 2'd0;
+    case (modulation)
+      MOD_16QAM: rail[1:0] = magnitude >= step ? 2'd1 : 2'd0;
+      MOD_64QAM: rail[1:0] = magnitude / (step / 2) >= 3 ? 2'd3 : 2'(magnitude / (step / 2));
+      default:   rail[1:0] = 2'd0;
+    endcase
     return rail;
   endfunction
 
+  // reference level per unit of decision level
+  function automatic int reference_unit(logic [1:0] modulation);
+    return modulation == MOD_64QAM ? REFERENCE_UNIT / 2 : REFERENCE_UNIT;
+  endfunction
+
   function automatic int step_round(int gradient, int exponent);
     if (exponent == 0) return gradient;
     return (gradient + (1 <<< (exponent - 1))) >>> exponent;
@@ -385,8 +395,8 @@ package icic_tb_pkg;
         word_hard[word][6*lane     +: 3]  = hard_q;
 
         // error against the reference level, correlated with decision signs
-        error_i = soft_i - REFERENCE_UNIT * rail_level(hard_i);
-        error_q = soft_q - REFERENCE_UNIT * rail_level(hard_q);
+        error_i = soft_i - reference_unit(word_modulation[word]) * rail_level(hard_i);
+        error_q = soft_q - reference_unit(word_modulation[word]) * rail_level(hard_q);
         for (int side = 0; side < 2; side++) begin
           int group;
           group = 2 * polarization + side;
diff --git a/tb/icic_top_model_pkg.sv b/tb/icic_top_model_pkg.sv
index eafef06..2321820 100644
--- a/tb/icic_top_model_pkg.sv
+++ b/tb/icic_top_model_pkg.sv
@@ -150,7 +150,7 @@ package icic_top_model_pkg;
       for (int n = 0; n < CARRIERS; n++) begin
         carriers[n] = new();
       end
-      accept_64qam = 0;
+      accept_64qam = 1;
       cycle        = 0;
       sync_first   = 1'b1;
       sync_second  = 1'b1;
diff --git a/tb/icic_top_tb.sv b/tb/icic_top_tb.sv
index 7774f26..a3fea17 100644
--- a/tb/icic_top_tb.sv
+++ b/tb/icic_top_tb.sv
@@ -114,30 +114,36 @@ module icic_top_tb;
     return word;
   endfunction
 
-  // 16QAM from the word indices listed, QPSK before the first
-  int qam16_change_index [$];
-  bit qam16_change_value [$];
-
-  function automatic bit qam16_at(int word);
-    bit value;
-    value = 0;
-    foreach (qam16_change_index[i]) begin
-      if (qam16_change_index[i] <= word) begin
-        value = qam16_change_value[i];
+  // modulation code from the word indices listed, QPSK before the first
+  int modulation_change_index [$];
+  int modulation_change_code  [$];
+
+  function automatic int modulation_at(int word);
+    int code;
+    code = MOD_QPSK;
+    foreach (modulation_change_index[i]) begin
+      if (modulation_change_index[i] <= word) begin
+        code = modulation_change_code[i];
       end
     end
-    return value;
+    return code;
+  endfunction
+
+  // input LSBs per unit of level
+  function automatic int level_scale(int word);
+    return modulation_at(word) == MOD_64QAM ? 16 : 32;
   endfunction
 
-  // level of one rail, {-3,-1,1,3} or {-1,1}
+  // level of one rail, odd from -7 to 7, {-3,-1,1,3} or {-1,1}
   function automatic int level(int carrier, int polarization, int rail, int symbol);
     logic [31:0] hash;
     hash = mix(seed * 32'h51ed27 ^ carrier * 32'h1000193 ^ polarization * 32'h2c1b3c6d
                ^ rail * 32'h297a2d39 ^ symbol * 32'h9e3779b1);
-    if (qam16_at(symbol >>> 3)) begin
-      return 2 * int'(hash[1:0]) - 3;
-    end
-    return hash[0] ? 1 : -1;
+    case (modulation_at(symbol >>> 3))
+      MOD_16QAM: return 2 * int'(hash[1:0]) - 3;
+      MOD_64QAM: return 2 * int'(hash[2:0]) - 7;
+      default:   return hash[0] ? 1 : -1;
+    endcase
   endfunction
 
   // Leakage taps in the partition's FIR scale: a tap T adds T * D / 32 input
@@ -200,8 +206,8 @@ module icic_top_tb;
       hash = mix(seed ^ carrier * 32'h3b9aca07 ^ symbol * 32'h61c88647 ^ lane);
       noise_i = int'(hash[2:0]) - 4;
       noise_q = int'(hash[5:3]) - 4;
-      data[16*lane+8 +: 8] = 8'(saturate8(32 * level(carrier, polarization, 0, symbol) + leak_i / 32 + noise_i));
-      data[16*lane   +: 8] = 8'(saturate8(32 * level(carrier, polarization, 1, symbol) + leak_q / 32 + noise_q));
+      data[16*lane+8 +: 8] = 8'(saturate8(level_scale(word) * level(carrier, polarization, 0, symbol) + leak_i / 32 + noise_i));
+      data[16*lane   +: 8] = 8'(saturate8(level_scale(word) * level(carrier, polarization, 1, symbol) + leak_q / 32 + noise_q));
     end
     return data;
   endfunction
@@ -384,8 +390,8 @@ module icic_top_tb;
   function automatic void fresh_streams();
     clear_streams();
     coded_samples = 0;
-    qam16_change_index.delete();
-    qam16_change_value.delete();
+    modulation_change_index.delete();
+    modulation_change_code.delete();
     for (int n = 0; n < CARRIERS; n++) begin
       next_word[n]     = 0;
       words_sent[n]    = 0;
@@ -745,10 +751,10 @@ module icic_top_tb;
     stall[3] += skew3;
   endfunction
 
-  function automatic void modulation_all(bit qam16, int word);
-    qam16_change_index.push_back(word);
-    qam16_change_value.push_back(qam16);
-    append_all_packet(modulation_packet(qam16 ? MOD_16QAM : MOD_QPSK));
+  function automatic void modulation_all(int code, int word);
+    modulation_change_index.push_back(word);
+    modulation_change_code.push_back(code);
+    append_all_packet(modulation_packet(code));
   endfunction
 
   // All four send a word every cycle for well over the window after
@@ -758,7 +764,7 @@ module icic_top_tb;
     run(4);
     preload_all(90);
     append_all_packet(step_packet(7));
-    modulation_all(1, 0);
+    modulation_all(MOD_64QAM, 0);
     align_all();
     set_skew(0, 2, 1, 3);
     append_all_words(WINDOW_CYCLES + 200);
@@ -861,8 +867,8 @@ module icic_top_tb;
     // the same event
     clear_streams();
     for (int n = 0; n < CARRIERS; n++) skip_to(n, 400);
-    qam16_change_index.push_back(400);
-    qam16_change_value.push_back(0);
+    modulation_change_index.push_back(400);
+    modulation_change_code.push_back(MOD_QPSK);
     append_idle(3, 30);
     append_packet(1, step_packet(6));
     append_packet(2, freeze_packet(1));
@@ -1164,7 +1170,7 @@ module icic_top_tb;
       carrier = random_below(CARRIERS);
       for (int i = 0; i < 4; i++) value[i] = random_below(150);
       case (choice)
-        0: modulation_all(value[0] % 2, word);
+        0: modulation_all(value[0] % 3, word);
         1: append_packet(carrier, step_packet(value[0] % 12));
         2: append_packet(carrier, freeze_packet(value[0] % 3 == 0));
         3: append_packet(carrier, preload_packet(value[0] % 2, value[1] % 2, value[2], value[3] % 9 - 4));
@@ -1180,6 +1186,40 @@ module icic_top_tb;
     drain();
   endtask
 
+  // 64QAM at a skew, changes through all three codes on chosen words, one
+  // carrier left on another code, a discarded code 3 and gaps.
+  task automatic test_qam64();
+    reset_for(8);
+    run(3);
+    preload_all(90);
+    append_all_packet(step_packet(6));
+    modulation_all(MOD_64QAM, 0);
+    align_all();
+    set_skew(0, 9, 3, 24);
+    append_all_words(250);
+    modulation_all(MOD_QPSK, 250);
+    append_all_words(60);
+    modulation_all(MOD_64QAM, 310);
+    append_all_words(60);
+    modulation_all(MOD_16QAM, 370);
+    append_all_words(60);
+    modulation_all(MOD_64QAM, 430);
+    for (int n = 0; n < CARRIERS; n++) append_idle(n, 1);
+    append_all_words(60);
+    append_packet(2, modulation_packet(MOD_16QAM));
+    append_packet(0, modulation_packet(3));
+    append_all_words(60);
+    gap_percent[1] = 8;
+    append_packet(2, modulation_packet(MOD_64QAM));
+    append_packet(3, freeze_packet(1));
+    append_all_words(60);
+    modulation_all(MOD_QPSK, 610);
+    append_all_words(30);
+    modulation_all(MOD_64QAM, 640);
+    append_all_words(150);
+    drain();
+  endtask
+
   // ==========================================================================
   // Realignment
   // ==========================================================================
@@ -1527,6 +1567,7 @@ module icic_top_tb;
         "rearm":        test_rearm();
         "random_start": test_random_start();
         "random":       test_random();
+        "qam64":        test_qam64();
         default:        fail($sformatf("unknown test %s", test_list[i]));
       endcase
     end
