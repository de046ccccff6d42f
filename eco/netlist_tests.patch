--- a/tests/netlist/xprop_tb.sv
+++ b/tests/netlist/xprop_tb.sv
@@ -203,7 +203,8 @@
     ahb_read(16'h3024, 1'b0, 32'h0200_0800);
     ahb_read(16'h3028, 1'b0, 32'h0000_0108);
     ahb_read(16'h300C, 1'b0, 32'h0000_0000);
-    ahb_read(16'h3038, 1'b1, 32'h0000_0000);
+    ahb_read(16'h3038, 1'b0, 32'h0000_0000);
+    ahb_read(16'h303C, 1'b1, 32'h0000_0000);
 
     repeat (TAIL_CYCLES) @(posedge core_clk);
 
