diff --git a/rtl/bcr_timing.sv b/rtl/bcr_timing.sv
index a772776..d0e6376 100644
--- a/rtl/bcr_timing.sv
+++ b/rtl/bcr_timing.sv
@@ -21,6 +21,7 @@ module bcr_timing (
   localparam logic [25:0] PHASE_ONE = 26'h100_0000;
   localparam logic [15:0] FARROW_SCALE = 16'd256;
   localparam int          REFERENCE_GAIN = 5;
+  localparam logic [10:0] ACQUIRE_COUNT = 11'd1536;
 
   // CLOCK GATE
 
@@ -373,6 +374,36 @@ module bcr_timing (
     end
   end
 
+  // INTEGRATOR ACQUISITION
+  // The first 1,536 on-time interpolants in a burst after the core reset update the
+  // integrator with a shift of 0 in place of ki, so that it holds the far end's offset
+  // before the end of the first preamble, where the first trigger can come. A burst that
+  // ends after 512 of them and before the last clears the count and the integrator,
+  // because a fast integrator takes an unfinished pull-in for frequency and would hold it
+  // into the next burst. The burst detector drops for a moment during some pull-ins, so
+  // the first 512 restart nothing.
+
+  logic [10:0] acquire_count;   // on-time interpolants in a burst since the core reset
+  logic        acquiring;
+  logic        acquire_restart;
+  logic [3:0]  integral_shift;
+
+  assign acquiring = (acquire_count != ACQUIRE_COUNT);
+  assign acquire_restart = acquiring && !burst && (acquire_count[10:9] != 2'b00);
+  assign integral_shift = acquiring ? 4'd0 : ki;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      acquire_count <= '0;
+    end else if (loop_stage[3]) begin
+      if (acquire_restart) begin
+        acquire_count <= '0;
+      end else if (acquiring && burst && enable) begin
+        acquire_count <= acquire_count + 11'd1;
+      end
+    end
+  end
+
   // LOOP FILTER
   // The integrator takes the proportional step that the clamp of v let through, not ted,
   // so that it settles at the far end's offset while ted is clipped.
@@ -411,7 +442,7 @@ module bcr_timing (
     end
 
     applied_step = 25'(loop_v) - 25'(integrator_held);
-    integrator_sum = 33'(integrator) + 33'(applied_step >>> ki);
+    integrator_sum = 33'(integrator) + 33'(applied_step >>> integral_shift);
     if (integrator_sum > 33'sh0_7fff_ffff) begin
       integrator_next = 32'sh7fff_ffff;
     end else if (integrator_sum < -33'sh0_8000_0000) begin
@@ -434,7 +465,7 @@ module bcr_timing (
         loop_v <= loop_next;
       end
       if (loop_stage[3]) begin
-        integrator <= integrator_next;
+        integrator <= acquire_restart ? '0 : integrator_next;
       end
     end
   end
