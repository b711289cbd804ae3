# ============================================================================
# tb.patch : change C1 models, benches and runs, for patch -p1
# ============================================================================
diff --git a/design.json b/design.json
index dc24af1..9731335 100644
--- a/design.json
+++ b/design.json
@@ -29,12 +29,12 @@
       "+test=events",
       "+test=packets",
       "+test=reset",
-      "+test=start",
       "+test=realign",
       "+test=random_start +verilator+rand+reset+2 +verilator+seed+11",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=qam64,rearm +seed=3"
+      "+test=qam64,rearm +seed=3",
+      "+test=step_packet,start +seed=5"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/icic_carrier.json b/designs/icic_carrier.json
index 8ce463e..fc6d716 100644
--- a/designs/icic_carrier.json
+++ b/designs/icic_carrier.json
@@ -29,7 +29,8 @@
       "+test=random_start +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=random +seed=9",
       "+test=random +seed=10 +drop=150",
-      "+test=qam64 +seed=11"
+      "+test=qam64 +seed=11",
+      "+test=step_freeze +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/icic_carrier_tb.sv b/tb/icic_carrier_tb.sv
index 3570456..9398539 100644
--- a/tb/icic_carrier_tb.sv
+++ b/tb/icic_carrier_tb.sv
@@ -692,6 +692,73 @@ module icic_carrier_tb;
       traffic(600, 100, 30);
     endfunction
 
+    // Step writes end a freeze. Freeze and step writes meet on one word and
+    // on consecutive words, in both orders, and a step write of 15, which
+    // the partition stores, also ends a freeze.
+    function void run_step_freeze();
+      reset_for(2);
+      configure(CFG_MODULATION, MOD_16QAM);
+      configure(CFG_STEP, 5);
+      for (int group = 0; group < TAP_GROUPS; group++) preload(group, 300);
+      traffic(80, 80, 30);
+
+      // freeze, then a step write resumes with its own exponent
+      configure(CFG_FREEZE, 1);
+      traffic(40, 80, 30);
+      configure(CFG_STEP, 4);
+      traffic(80, 80, 30);
+
+      // freeze, a preload of known taps, then step 4
+      configure(CFG_FREEZE, 1);
+      for (int group = 0; group < TAP_GROUPS; group++) push(0, 1, 1, 4'(group), random_taps(700));
+      act(ACT_KNOWN, 4'b1111);
+      traffic(20);
+      act(ACT_CHECK, 4'b1111);
+      act(ACT_PROBE, 1);
+      traffic(60, 100, 40);
+      act(ACT_PROBE, 0);
+      act(ACT_KNOWN, 4'b0000);
+      configure(CFG_STEP, 4, 0);
+      traffic(80, 80, 30);
+
+      // step then freeze on one word, and freeze then step
+      configure(CFG_STEP, 3, 0);
+      configure(CFG_FREEZE, 1);
+      traffic(40, 80, 30);
+      configure(CFG_FREEZE, 1, 0);
+      configure(CFG_STEP, 5);
+      traffic(40, 80, 30);
+
+      // the same on consecutive words
+      configure(CFG_FREEZE, 1);
+      configure(CFG_STEP, 6);
+      traffic(40, 80, 30);
+      configure(CFG_STEP, 4);
+      configure(CFG_FREEZE, 1);
+      traffic(40, 80, 30);
+      configure(CFG_FREEZE, 0);
+      traffic(40, 80, 30);
+
+      // a gap between freeze and step, then freeze 0 after a step
+      configure(CFG_FREEZE, 1, 0);
+      idle(3);
+      configure(CFG_STEP, 5, 0);
+      traffic(40, 80, 30);
+      configure(CFG_FREEZE, 1);
+      traffic(20);
+      configure(CFG_STEP, 3);
+      configure(CFG_FREEZE, 0);
+      traffic(40, 80, 30);
+
+      // step 15 ends a freeze and is stored, then 4
+      configure(CFG_FREEZE, 1);
+      traffic(30, 80, 30);
+      configure(CFG_STEP, 15);
+      traffic(40, 80, 30);
+      configure(CFG_STEP, 4);
+      traffic(80, 80, 30);
+    endfunction
+
     function bit build(string test, string side);
       case (test)
         "workload":     run_workload();
@@ -703,6 +770,7 @@ module icic_carrier_tb;
         "random_start": run_random_start();
         "random":       run_random();
         "qam64":        run_qam64();
+        "step_freeze":  run_step_freeze();
         default:        return 0;
       endcase
       idle(LATENCY + 4);
diff --git a/tb/icic_tb_pkg.sv b/tb/icic_tb_pkg.sv
index b05d02c..8e3e07f 100644
--- a/tb/icic_tb_pkg.sv
+++ b/tb/icic_tb_pkg.sv
@@ -246,7 +246,10 @@ package icic_tb_pkg;
               word_discard[at(age)][inputs.config_address[1:0]] = 1;
             end
           end
-          CFG_STEP:       step_exponent = inputs.config_data[STEP_BITS-1:0];
+          CFG_STEP: begin
+            step_exponent = inputs.config_data[STEP_BITS-1:0];
+            freeze        = 1'b0;
+          end
           CFG_FREEZE:     freeze        = inputs.config_data[0];
           CFG_MODULATION: modulation    = inputs.config_data[1:0];
           default: ;
diff --git a/tb/icic_top_model_pkg.sv b/tb/icic_top_model_pkg.sv
index 2321820..e91a2af 100644
--- a/tb/icic_top_model_pkg.sv
+++ b/tb/icic_top_model_pkg.sv
@@ -250,9 +250,15 @@ package icic_top_model_pkg;
           write.data    = data[16 +: PRELOAD_BITS];
           return 1;
         end
+        // exponent 15 stops adaptation as a freeze packet of 1 does
         PKT_STEP: begin
-          write.address = CFG_STEP;
-          write.data[STEP_BITS-1:0] = data[11:8];
+          if (data[11:8] == 4'd15) begin
+            write.address = CFG_FREEZE;
+            write.data[0] = 1'b1;
+          end else begin
+            write.address = CFG_STEP;
+            write.data[STEP_BITS-1:0] = data[11:8];
+          end
           return 1;
         end
         PKT_FREEZE: begin
diff --git a/tb/icic_top_tb.sv b/tb/icic_top_tb.sv
index a3fea17..18add45 100644
--- a/tb/icic_top_tb.sv
+++ b/tb/icic_top_tb.sv
@@ -1220,6 +1220,62 @@ module icic_top_tb;
     drain();
   endtask
 
+  // Step packets of 15 hold adaptation and keep the exponent in force, as
+  // early packets and in running traffic. Freeze 0 then resumes with the
+  // exponent before the 15, and a step packet of 0 to 14 ends a freeze, also
+  // after a preload and on the word of a freeze packet.
+  task automatic test_step_packet();
+    reset_for(8);
+    run(3);
+    preload_all(60);
+    append_all_packet(step_packet(5));
+    append_all_packet(step_packet(15));
+    modulation_all(MOD_16QAM, 0);
+    align_all();
+    set_skew(0, 3, 1, 2);
+    append_all_words(80);
+    append_all_packet(freeze_packet(0));
+    append_all_words(120);
+
+    // 15 in running traffic, twice on carrier 2, then freeze 0
+    append_all_packet(step_packet(4));
+    append_all_words(60);
+    append_all_packet(step_packet(15));
+    append_all_words(40);
+    append_packet(1, step_packet(15));
+    append_all_words(40);
+    append_all_packet(freeze_packet(0));
+    append_all_words(120);
+
+    // freeze 1 then step 5
+    append_all_packet(freeze_packet(1));
+    append_all_words(60);
+    append_all_packet(step_packet(5));
+    append_all_words(120);
+
+    // freeze 1, a preload, step 4
+    append_all_packet(freeze_packet(1));
+    append_all_words(30);
+    append_packet(2, preload_packet(0, 0, 150, 10));
+    append_all_words(30);
+    append_all_packet(step_packet(4));
+    append_all_words(120);
+
+    // two packets on one word
+    append_packet(0, step_packet(6));
+    append_packet(0, freeze_packet(1));
+    append_packet(1, step_packet(15));
+    append_packet(1, freeze_packet(0));
+    append_packet(2, step_packet(15));
+    append_packet(2, preload_packet(1, 1, 80, 0));
+    append_packet(3, freeze_packet(1));
+    append_packet(3, step_packet(3));
+    append_all_words(80);
+    append_all_packet(freeze_packet(0));
+    append_all_words(100);
+    drain();
+  endtask
+
   // ==========================================================================
   // Realignment
   // ==========================================================================
@@ -1568,6 +1624,7 @@ module icic_top_tb;
         "random_start": test_random_start();
         "random":       test_random();
         "qam64":        test_qam64();
+        "step_packet":  test_step_packet();
         default:        fail($sformatf("unknown test %s", test_list[i]));
       endcase
     end
