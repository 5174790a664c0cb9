--- a/rtl/clinker_acq.sv
+++ b/rtl/clinker_acq.sv
@@ -224,13 +224,23 @@
   );
 
   // reset synchronizers
+  // The clock-select reset also clears the core's synchronizer, so that the
+  // core is held in reset while its clock is stopped and leaves it only once
+  // the clock runs again. Under scan the core reset stays on core_rst_n alone.
+  logic core_reset_in_n;
+  logic core_reset_sync_n;
+
+  assign core_reset_in_n = core_rst_n & clk_rst_n;
+
   acq_reset_sync u_core_reset_sync (
     .clk(core_clk),
-    .rst_in_n(core_rst_n),
+    .rst_in_n(core_reset_in_n),
     .test_mode(test_mode),
-    .rst_out_n(core_reset_n)
+    .rst_out_n(core_reset_sync_n)
   );
 
+  assign core_reset_n = test_mode ? core_rst_n : core_reset_sync_n;
+
   acq_reset_sync u_ring_reset_sync (
     .clk(ring_clk),
     .rst_in_n(ring_rst_n),
