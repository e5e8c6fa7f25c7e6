--- a/rtl/anhinga_sdi.sv
+++ b/rtl/anhinga_sdi.sv
@@ -132,6 +132,7 @@
   logic        event_lock_lost;
   logic        event_marker_missed;
   logic        event_marker_hit;
+  logic [8:0]  event_score;
   logic        event_false_candidate;
   logic        event_overflow;
   logic        erasure;
@@ -165,6 +166,7 @@
     .event_lock_lost       (event_lock_lost),
     .event_marker_missed   (event_marker_missed),
     .event_marker_hit      (event_marker_hit),
+    .event_score           (event_score),
     .event_false_candidate (event_false_candidate),
     .event_overflow        (event_overflow),
     .erasure               (erasure)
@@ -232,6 +234,7 @@
     .event_lock_lost       (event_lock_lost),
     .event_marker_missed   (event_marker_missed),
     .event_marker_hit      (event_marker_hit),
+    .event_score           (event_score),
     .event_false_candidate (event_false_candidate),
     .event_overflow        (event_overflow),
     .payload               (payload),
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -33,12 +33,13 @@
   input  logic        event_lock_lost,
   input  logic        event_marker_missed,
   input  logic        event_marker_hit,
+  input  logic [8:0]  event_score,
   input  logic        event_false_candidate,
   input  logic        event_overflow,
   input  logic        erasure
 );
 
-  localparam logic [31:0] BlockId = 32'h5344_4901;
+  localparam logic [31:0] BlockId = 32'h5344_4902;
   localparam logic [8:0] DetectDefault = 9'(8 * MARKER_TAPS);
   localparam logic [8:0] VerifyDefault = 9'(6 * MARKER_TAPS);
 
@@ -54,6 +55,7 @@
   localparam logic [9:0] MarkerCountIndex = 10'h00C;
   localparam logic [9:0] FirstCounterIndex = 10'h00D;
   localparam logic [9:0] ParamsIndex = 10'h012;
+  localparam logic [9:0] MarkerScoreIndex = 10'h013;
 
   // Write toggle
   logic toggle_seen;
@@ -173,6 +175,28 @@
     end
   end
 
+  // Last marker decision in lock, taken in the cycle that MARKER_COUNT or MISS_COUNT counts it.
+  // A restart clears it, also over a decision counted in the same cycle.
+  logic [8:0] marker_score;
+  logic       marker_score_hit;
+  logic       marker_score_valid;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      marker_score <= '0;
+      marker_score_hit <= 1'b0;
+      marker_score_valid <= 1'b0;
+    end else if (restart) begin
+      marker_score <= '0;
+      marker_score_hit <= 1'b0;
+      marker_score_valid <= 1'b0;
+    end else if (event_marker_hit || event_marker_missed) begin
+      marker_score <= event_score;
+      marker_score_hit <= event_marker_hit;
+      marker_score_valid <= 1'b1;
+    end
+  end
+
   // Saturating error counters, in register order from MISS_COUNT
   localparam int Counters = 5;
 
@@ -220,6 +244,7 @@
       FirstCounterIndex + 10'd3: read_value[15:0] = error_count[3];
       FirstCounterIndex + 10'd4: read_value[15:0] = error_count[4];
       ParamsIndex: read_value[5:0] = 6'(MARKER_TAPS);
+      MarkerScoreIndex: read_value = {marker_score_valid, 14'd0, marker_score_hit, 7'd0, marker_score};
       default: read_value = '0;
     endcase
   end
--- a/rtl/lock_fsm.sv
+++ b/rtl/lock_fsm.sv
@@ -38,6 +38,7 @@
   output logic event_lock_lost,
   output logic event_marker_missed,
   output logic event_marker_hit,
+  output logic [SCORE_WIDTH-1:0] event_score,
   output logic event_false_candidate,
   output logic event_overflow,
   output logic payload,
@@ -271,7 +272,7 @@
     end
   end
 
-  // Events, one cycle each
+  // Events, one cycle each, with the probe score of the decision
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       event_lock_acquired <= 1'b0;
@@ -280,6 +281,7 @@
       event_marker_hit <= 1'b0;
       event_false_candidate <= 1'b0;
       event_overflow <= 1'b0;
+      event_score <= '0;
     end else begin
       event_lock_acquired <= !restart && acquire;
       event_lock_lost <= !restart && lose;
@@ -287,6 +289,7 @@
       event_marker_hit <= !restart && (acquire || marker_hit);
       event_false_candidate <= !restart && drop;
       event_overflow <= !restart && overflow;
+      event_score <= probe_score;
     end
   end
 
