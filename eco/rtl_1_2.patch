--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -39,7 +39,7 @@
   input  logic        erasure
 );
 
-  localparam logic [31:0] BlockId = 32'h5344_4902;
+  localparam logic [31:0] BlockId = 32'h5344_4903;
   localparam logic [8:0] DetectDefault = 9'(8 * MARKER_TAPS);
   localparam logic [8:0] VerifyDefault = 9'(6 * MARKER_TAPS);
 
@@ -157,7 +157,29 @@
     end
   end
 
-  assign interrupt = |(irq_status & irq_enable);
+  // Erasure cause and its enable. Both sit on flops without a reset pin, so they are cleared on
+  // the clock while the core reset is held; core_clk runs during a reset.
+  logic irq_erasure;
+  logic irq_erasure_enable;
+  logic irq_erasure_clear;
+  logic irq_erasure_write;
+
+  assign irq_erasure_clear = write_apply & write_index == IrqStatusIndex & write_strobe[0] & write_data[4];
+  assign irq_erasure_write = write_apply & write_index == IrqEnableIndex & write_strobe[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq_erasure <= 1'b0;
+      irq_erasure_enable <= 1'b0;
+    end else begin
+      irq_erasure <= (irq_erasure & ~irq_erasure_clear) | erasure;
+      if (irq_erasure_write) begin
+        irq_erasure_enable <= write_data[4];
+      end
+    end
+  end
+
+  assign interrupt = |(irq_status & irq_enable) | (irq_erasure & irq_erasure_enable);
 
   // Marker count, which wraps
   logic [31:0] marker_count;
@@ -235,8 +257,8 @@
       VerifyIndex: read_value[8:0] = verify_threshold;
       CountsIndex: read_value = {20'd0, miss_limit, 4'd0, verify_count};
       StatusIndex: read_value = {13'd0, candidates, 3'd0, lock_offset, 5'd0, locked, state};
-      IrqStatusIndex: read_value[3:0] = irq_status;
-      IrqEnableIndex: read_value[3:0] = irq_enable;
+      IrqStatusIndex: read_value[4:0] = {irq_erasure, irq_status};
+      IrqEnableIndex: read_value[4:0] = {irq_erasure_enable, irq_enable};
       MarkerCountIndex: read_value = marker_count;
       FirstCounterIndex: read_value[15:0] = error_count[0];
       FirstCounterIndex + 10'd1: read_value[15:0] = error_count[1];
