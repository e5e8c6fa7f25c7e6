--- a/rtl/deinterleaver.sv
+++ b/rtl/deinterleaver.sv
@@ -78,13 +78,23 @@
   logic [3:0]  branch_count;
   logic [7:0]  round_count;
   logic [11:0] block_count;
+  logic [11:0] visit_length;
 
   assign visit_restart = align_valid & align_start;
   assign visit_branch = visit_restart ? 4'd0 : branch_count;
   assign visit_round = visit_restart ? 8'd0 : round_count;
   assign visit_block = visit_restart ? 12'd0 : block_count;
   assign visit_delivered = visit_round == FirstCodewordRound;
-  assign visit_block_wraps = visit_block + 12'd1 == codeword_length_div16;
+  assign visit_block_wraps = visit_block + 12'd1 == visit_length;
+
+  // The lock's codeword length in blocks of 16, taken at its first visit, so that the visits that a
+  // restart still delivers keep their own lock's codeword starts after a FRAME write. The block count
+  // reads it only on branch 15, never in the first visit, so the register needs no reset.
+  always_ff @(posedge clk) begin
+    if (visit_restart) begin
+      visit_length <= codeword_length_div16;
+    end
+  end
 
   // A round is 16 visits. Rounds saturate at 240 (visit 3,840), after which blocks of 16 count codeword position.
   always_ff @(posedge clk or negedge rst_n) begin
