--- a/rtl/spine/rsu_regs.sv
+++ b/rtl/spine/rsu_regs.sv
@@ -266,7 +266,7 @@
   // or the hold budget at the slice's configuration pins shrinks
   rsu_clock_gate u_configuration_gate (
     .clk(clk),
-    .enable(!cfg_hold),
+    .enable(huber_write | prior_write | depth_floor_write | image_write | !rst_n),
     .scan_en(scan_en),
     .gated_clk(configuration_clk)
   );
