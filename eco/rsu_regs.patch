--- a/rtl/spine/rsu_regs.sv
+++ b/rtl/spine/rsu_regs.sv
@@ -80,6 +80,7 @@
   logic clearing;
   logic [2:0] settle;
   logic cfg_hold;
+  logic cfg_stale;
 
   logic huber_write;
   logic prior_write;
@@ -261,12 +262,17 @@
     end
   end
 
+  // set by a write or reset until the pins have taken it, so that the configuration gate stays shut at idle
+  always_ff @(posedge clk) begin
+    cfg_stale <= huber_write | prior_write | depth_floor_write | image_write | !rst_n | (cfg_stale & cfg_hold);
+  end
+
   // configuration pins follow the registers only while no run or drain is pending or under way
   // pin registers behind a gate: their branch of the tree must not arrive earlier than the free one,
   // or the hold budget at the slice's configuration pins shrinks
   rsu_clock_gate u_configuration_gate (
     .clk(clk),
-    .enable(!cfg_hold),
+    .enable(cfg_stale & !cfg_hold),
     .scan_en(scan_en),
     .gated_clk(configuration_clk)
   );
