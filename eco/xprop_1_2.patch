--- a/tests/xprop_tb.sv
+++ b/tests/xprop_tb.sv
@@ -193,10 +193,19 @@
       end
       if ($isunknown(s_axi_rdata)) begin
         rdata_unknown++;
-        if (s_axi_rvalid === 1'b1) rdata_unknown_valid++;
         if (rdata_first < 0) rdata_first = core_cycle;
         rdata_last = core_cycle;
       end
+
+      // Read data must be known while it is offered
+      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) begin
+        rdata_unknown_valid++;
+        violations++;
+        if (violations <= 20) begin
+          $display("ERROR: s_axi_rdata unknown with s_axi_rvalid high in core cycle %0d (traffic cycle %0d), 0x%08h",
+                   core_cycle, cycle, s_axi_rdata);
+        end
+      end
     end
   end
 
@@ -270,17 +279,20 @@
   initial begin
     wait (core_released && axi_released);
     $display("both resets released in core cycle %0d, checks from the next", core_cycle);
+    axi_read(12'h024);
+    axi_read(12'h028);
     axi_write(12'h008, frame_setting, 1'b0);
     axi_read(12'h000);
-    axi_write(12'h028, 32'h0000_000f, 1'b1);
+    axi_write(12'h028, 32'h0000_001f, 1'b1);
     axi_read(12'h008);
     while (cycle < traffic_cycles) begin
       axi_read(12'h020);
       axi_read(12'h030);
       repeat (40) @(posedge axi_clk);
     end
-    axi_write(12'h024, 32'h0000_000f, 1'b0);
+    axi_write(12'h024, 32'h0000_001f, 1'b0);
     axi_read(12'h024);
+    axi_read(12'h028);
     traffic_done = 1'b1;
   end
 
