# ============================================================================
# rtl.patch : change C1, step-size packet controls adaptation, for patch -p1
# ============================================================================
diff --git a/rtl/icic_carrier_config.sv b/rtl/icic_carrier_config.sv
index fff1eae..8f8900e 100644
--- a/rtl/icic_carrier_config.sv
+++ b/rtl/icic_carrier_config.sv
@@ -61,8 +61,11 @@ module icic_carrier_config
       if (write_step) begin
         step <= config_data[STEP_BITS-1:0];
       end
+      // a step write also ends a freeze
       if (write_freeze) begin
         freeze <= config_data[0];
+      end else if (write_step) begin
+        freeze <= 1'b0;
       end
       if (write_modulation) begin
         modulation <= config_data[1:0];
@@ -74,7 +77,7 @@ module icic_carrier_config
   // same cycle.
   always_ff @(posedge clk) begin
     word_step       <= write_step ? config_data[STEP_BITS-1:0] : step;
-    word_freeze     <= write_freeze ? config_data[0] : freeze;
+    word_freeze     <= write_freeze ? config_data[0] : (write_step ? 1'b0 : freeze);
     word_modulation <= write_modulation ? config_data[1:0] : modulation;
   end
 
diff --git a/rtl/icic_top_handover.sv b/rtl/icic_top_handover.sv
index 033bfb1..b2e5309 100644
--- a/rtl/icic_top_handover.sv
+++ b/rtl/icic_top_handover.sv
@@ -82,8 +82,14 @@ module icic_top_handover
     .gated_clk   (config_clk)
   );
 
+  // A step write of exponent 15 leaves as a freeze write. Its data is kept,
+  // and bit 0 of 15 is the freeze bit of 1.
+  logic step_hold;
+
+  assign step_hold = (stage_address == CFG_STEP) & (stage_data[STEP_BITS-1:0] == '1);
+
   always_ff @(posedge config_clk) begin
-    config_address <= stage_address;
+    config_address <= step_hold ? CFG_FREEZE : stage_address;
     config_data    <= stage_data;
   end
 
