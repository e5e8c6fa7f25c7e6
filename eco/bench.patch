--- a/tb/anhinga_sdi_tb.sv
+++ b/tb/anhinga_sdi_tb.sv
@@ -20,7 +20,8 @@
   localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h040;
   localparam logic [11:0] ADDR_ERASURE_COUNT = 12'h044;
   localparam logic [11:0] ADDR_PARAMS = 12'h048;
-  localparam logic [31:0] ID_VALUE = 32'h5344_4901;
+  localparam logic [11:0] ADDR_MARKER_SCORE = 12'h04C;
+  localparam logic [31:0] ID_VALUE = 32'h5344_4902;
 
   localparam int CAUSE_ACQUIRED = 1;
   localparam int CAUSE_LOST = 2;
@@ -443,6 +444,11 @@
                      expected & mask));
   endtask
 
+  // MARKER_SCORE after a decision in lock: VALID, HIT and SCORE
+  function automatic logic [31:0] score_record(int score, bit hit);
+    return {1'b1, 14'd0, hit, 7'd0, 9'(score)};
+  endfunction
+
   function automatic bit is_rw(logic [11:0] addr);
     case ({addr[11:2], 2'b00})
       ADDR_CTRL, ADDR_FRAME, ADDR_DETECT, ADDR_VERIFY, ADDR_COUNTS, ADDR_IRQ_ENABLE: return 1'b1;
@@ -691,6 +697,7 @@
   int predicted_misses = 0;
   int predicted_payload_left = 0;
   int predicted_visit = 0;
+  logic [31:0] predicted_marker_score = '0;
   bit candidate_valid [4];
   int candidate_due [4];
   int candidate_hits [4];
@@ -731,6 +738,7 @@
     predicted_locked = 1'b0;
     predicted_flywheel = 1'b0;
     predicted_payload_left = 0;
+    predicted_marker_score = '0;
     for (int i = 0; i < 4; i++)
       candidate_valid[i] = 1'b0;
     count_marker = 0;
@@ -819,6 +827,7 @@
     predicted_flywheel = 1'b0;
     predicted_payload_left = 0;
     predicted_misses = 0;
+    predicted_marker_score = '0;
     for (int i = 0; i < 4; i++)
       candidate_valid[i] = 1'b0;
   endfunction
@@ -868,6 +877,7 @@
       if (n != predicted_due)
         return;
       predicted_due = n + config_frame;
+      predicted_marker_score = score_record(score, score >= config_verify);
       if (score >= config_verify) begin
         predicted_misses = 0;
         predicted_flywheel = 1'b0;
@@ -908,6 +918,7 @@
             candidate_valid[i] = 1'b0;
           expected_strobe[n + STROBE_LATENCY] = 1'b1;
           count_marker++;
+          predicted_marker_score = score_record(score, 1'b1);
           causes |= CAUSE_ACQUIRED;
           predicted_visit = 0;
           predicted_payload_left = config_codeword;
@@ -1124,6 +1135,7 @@
     expect_register(ADDR_FALSE_COUNT, 32'h0, what);
     expect_register(ADDR_OVERFLOW_COUNT, 32'h0, what);
     expect_register(ADDR_PARAMS, taps, what);
+    expect_register(ADDR_MARKER_SCORE, 32'h0, what);
   endtask
 
   // Cases from the reference model
@@ -1769,6 +1781,14 @@
     slot_metric = '0;
   endtask
 
+  // MARKER_SCORE against the bench's own lock machine, which must agree with the plan
+  task automatic expect_own_score(logic [31:0] planned, string what);
+    if (predicted_marker_score !== planned)
+      fail($sformatf("%s: the bench predicts 0x%08x, planned 0x%08x", what, predicted_marker_score,
+                     planned));
+    expect_register(ADDR_MARKER_SCORE, predicted_marker_score, what);
+  endtask
+
   // Lock rules with frame spacing 48: lowered counts, misses in both
   // phases of axi_clk, an erased marker, threshold and restart writes in
   // verify and in lock, CTRL.ENABLE low, a false candidate; every counter
@@ -1801,32 +1821,48 @@
     own_write(ADDR_COUNTS, 32'h0302, first + 2 * frame + 12, accept_edge);
     wait_until(first + 2 * frame + 30);
     expect_status(1, 1, "a lowered VERIFY_COUNT waits for the next hit");
+    expect_own_score(32'h0, "MARKER_SCORE after hits in verify");
 
     // MISS_LIMIT lowered to 1 after two misses: lock holds until the next miss
     own_write(ADDR_COUNTS, 32'h0102, first + 6 * frame + 10, accept_edge);
     wait_until(first + 6 * frame + 28);
     expect_status(3, 0, "a lowered MISS_LIMIT waits for the next miss");
+    expect_own_score(score_record(0, 1'b0), "MARKER_SCORE in flywheel");
+    wait_until(first + 7 * frame + 20);
+    expect_own_score(score_record(15 * taps, 1'b1), "MARKER_SCORE after a hit in flywheel");
     wait_until(first + 8 * frame + 12);
     expect_status(0, 0, "lock lost at the next miss");
     own_write(ADDR_COUNTS, 32'h0302, first + 8 * frame + 26, accept_edge);
+    expect_own_score(score_record(0, 1'b0), "MARKER_SCORE after the lock was lost");
 
-    // One-cycle slip: the second lock runs in the other phase of axi_clk
+    // One-cycle slip: the second lock runs in the other phase of axi_clk.
+    // A clean marker under the raised threshold is a miss that scores 15 x MARKER_TAPS.
     own_write(ADDR_VERIFY, 15 * taps + 1, second + 4 * frame + 12, accept_edge);
+    wait_until(second + 5 * frame + 20);
+    expect_own_score(score_record(15 * taps, 1'b0), "MARKER_SCORE after a clean marker missed");
     own_write(ADDR_VERIFY, default_verify, second + 6 * frame + 12, accept_edge);
     wait_until(second + 7 * frame + 12);
     expect_status(2, 0, "lock kept after two misses under a raised VERIFY_THRESHOLD");
+    expect_own_score(score_record(15 * taps, 1'b1), "MARKER_SCORE after the lock held");
 
     // FRAME write in lock, then CTRL.ENABLE low, then high again
     own_write(ADDR_FRAME, 32'h10, second + 8 * frame - 14, accept_edge);
+    wait_until(second + 9 * frame + 20);
+    expect_own_score(32'h0, "MARKER_SCORE after a FRAME write, a detection and a hit in verify");
+    wait_until(second + 10 * frame + 20);
+    expect_own_score(score_record(15 * taps, 1'b1), "MARKER_SCORE after the lock that followed");
     own_write(ADDR_CTRL, 32'h0, second + 11 * frame - 14, accept_edge);
     wait_until(second + 12 * frame + 20);
     expect_status(0, 0, "CTRL.ENABLE low takes no detections");
+    expect_own_score(32'h0, "MARKER_SCORE after CTRL.ENABLE low");
     own_write(ADDR_CTRL, 32'h1, second + 13 * frame + 12, accept_edge);
 
     wait_until(second + 19 * frame + 12);
     expect_status(2, 0, "final lock");
+    expect_own_score(score_record(15 * taps, 1'b1), "MARKER_SCORE in the final lock");
     own_write_now(ADDR_CTRL, 32'h1);
     expect_counters("lock rules");
+    expect_own_score(32'h0, "MARKER_SCORE after a CTRL write");
     expect_register(ADDR_IRQ_STATUS, causes, "IRQ_STATUS");
     if (causes != (CAUSE_ACQUIRED | CAUSE_LOST | CAUSE_MISSED) || count_lost != 1
         || count_false != 1 || count_miss != 6 || count_marker != 9 || count_erasure != 32)
@@ -1957,8 +1993,8 @@
     int read_edge;
     int status;
     int read_status;
-    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h02C, 12'h04C, 12'h050, 12'h100, 12'h7FC,
-                                   12'h800, 12'h804, 12'hFFC};
+    logic [11:0] unmapped [9] = '{12'h018, 12'h01C, 12'h02C, 12'h050, 12'h100, 12'h7FC, 12'h800,
+                                  12'h804, 12'hFFC};
 
     bring_up(1'b1);
     expect_defaults("reset value");
@@ -1999,8 +2035,10 @@
     write_register(ADDR_ID, 32'h0);
     write_register(ADDR_STATUS, 32'hFFFF_FFFF);
     write_register(ADDR_PARAMS, 32'h0);
+    write_register(ADDR_MARKER_SCORE, 32'hFFFF_FFFF);
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     expect_register(ADDR_PARAMS, taps, "PARAMS after a write");
+    expect_register(ADDR_MARKER_SCORE, 32'h0, "MARKER_SCORE after a write");
     write_register(ADDR_CTRL, 32'h0);
     expect_register(ADDR_CTRL, 32'h0, "CTRL.ENABLE cleared");
     write_register(ADDR_CTRL, 32'h1);
@@ -2095,6 +2133,9 @@
     if (read_data !== 32'h033)
       fail("read beside a write of another register");
     expect_register(ADDR_COUNTS, 32'h0504, "COUNTS beside a read");
+
+    registers_marker_score();
+
     if (handshakes_in_reset != 0)
       fail("handshakes completed while the port was in reset");
   endtask
@@ -2226,6 +2267,19 @@
   int trial_verify_count = 1;
   int trial_miss_limit = 1;
 
+  // Decisions in lock, with MARKER_SCORE and both counters as they stand after each
+  int record_cycle[$];
+  logic [31:0] record_value[$];
+  int record_markers[$];
+  int record_misses[$];
+  logic [31:0] trial_marker_score;
+
+  // A restart written during a trial: the rules drop the lock after cycle
+  // trial_restart_after, and strobes and lock are left unjudged in the cycles around it
+  int trial_restart_after = NEVER;
+  int trial_free_from = NEVER;
+  int trial_free_until = NEVER;
+
   bit outcome_ever_locked;
   int outcome_offset;
   int outcome_state;
@@ -2369,6 +2423,14 @@
     count_marker++;
   endfunction
 
+  function automatic void note_record(int n, int score, bit hit);
+    trial_marker_score = score_record(score, hit);
+    record_cycle.push_back(n);
+    record_value.push_back(trial_marker_score);
+    record_markers.push_back(count_marker);
+    record_misses.push_back(count_miss);
+  endfunction
+
   // The lock rules of the specification, cycle by cycle, on the trial's scores
   function automatic void predict_trial(int first, int last, int detect, int verify);
     bit locked = 1'b0;
@@ -2384,6 +2446,11 @@
 
     outcome_ever_locked = 1'b0;
     outcome_offset = -1;
+    trial_marker_score = '0;
+    record_cycle.delete();
+    record_value.delete();
+    record_markers.delete();
+    record_misses.delete();
     for (int n = first; n <= last + QUIET; n++) begin
       bit decided = 1'b0;
       int due_slot = -1;
@@ -2397,9 +2464,11 @@
           if (spec_score(n, lock_offset) >= verify) begin
             misses = 0;
             note_hit(n);
+            note_record(n, spec_score(n, lock_offset), 1'b1);
           end else begin
             misses++;
             count_miss++;
+            note_record(n, spec_score(n, lock_offset), 1'b0);
             causes |= CAUSE_MISSED;
             if (misses >= at_least_one(trial_miss_limit)) begin
               locked = 1'b0;
@@ -2430,6 +2499,7 @@
               for (int i = 0; i < 4; i++)
                 valid[i] = 1'b0;
               note_hit(n);
+              note_record(n, spec_score(n, lock_offset), 1'b1);
               causes |= CAUSE_ACQUIRED;
               outcome_ever_locked = 1'b1;
               outcome_offset = lock_offset;
@@ -2475,6 +2545,13 @@
       if (decided && n > last)
         fail($sformatf("trial %0d: the rules still decide in cycle %0d, after the trial", trial_number,
                        n));
+      if (n == trial_restart_after) begin
+        locked = 1'b0;
+        misses = 0;
+        trial_marker_score = '0;
+        for (int i = 0; i < 4; i++)
+          valid[i] = 1'b0;
+      end
       if (n <= last)
         trial_lock[n + STROBE_LATENCY] = locked;
     end
@@ -2498,10 +2575,11 @@
 
   always @(sample_phase) begin
     if (trial_active && cycle >= trial_from && cycle <= trial_until) begin
-      if (rng_strobe !== trial_strobe.exists(cycle))
+      automatic bit judged = cycle < trial_free_from || cycle > trial_free_until;
+      if (judged && rng_strobe !== trial_strobe.exists(cycle))
         fail($sformatf("trial %0d: rng_strobe %b, expected %b", trial_number, rng_strobe,
                        trial_strobe.exists(cycle)));
-      if (trial_lock.exists(cycle) && rng_lock !== trial_lock[cycle])
+      if (judged && trial_lock.exists(cycle) && rng_lock !== trial_lock[cycle])
         fail($sformatf("trial %0d: rng_lock %b, expected %b", trial_number, rng_lock,
                        trial_lock[cycle]));
       if ({dec_valid, dec_cw_start, dec_symbol} !== '0)
@@ -2560,7 +2638,14 @@
         || (outcome_ever_locked && data[12:8] != outcome_offset[4:0]))
       fail($sformatf("trial %0d (%s): STATUS 0x%08x, expected state %0d, %0d candidates, offset %0d",
                      trial_number, label, data, outcome_state, outcome_candidates, outcome_offset));
+    read_register(ADDR_MARKER_SCORE, data);
+    if (data !== trial_marker_score)
+      fail($sformatf("trial %0d (%s): MARKER_SCORE 0x%08x, expected 0x%08x", trial_number, label,
+                     data, trial_marker_score));
     trial_active = 1'b0;
+    trial_restart_after = NEVER;
+    trial_free_from = NEVER;
+    trial_free_until = NEVER;
     slot_metric = '0;
   endtask
 
@@ -2599,6 +2684,467 @@
               best, best, t + trial_frame + 10, difference > 0 ? high : low);
   endtask
 
+  // MARKER_SCORE in lock
+
+  // Edges from a decision's detection cycle to the edge at which its counter
+  // counts it, as the read sweep finds them (index 1 for hits, 0 for misses)
+  int count_latency [2] = '{-1, -1};
+  int restarts_counted = 0;
+
+  localparam int SWEEP_FIRST = -3;
+  localparam int SWEEP_LAST = 14;
+  localparam int READ_GAP = 6;
+  localparam int SWEEP_SPAN = SWEEP_LAST - SWEEP_FIRST + 1 + 2 * READ_GAP;
+
+  // What each sweep read showed, by kind of decision and by the edge after
+  // the detection cycle at which it was accepted: -1 not read, 0 the value
+  // before the decision, 1 the value after it
+  int sweep_counter [2][SWEEP_SPAN];
+  int sweep_score [2][SWEEP_SPAN];
+
+  // A read accepted exactly at axi_clk edge `at`
+  task automatic read_at(logic [11:0] addr, int at, output logic [31:0] data);
+    int accept_edge;
+    int status;
+    wait_until(at - 1);
+    axi_read(addr, 0, data, accept_edge, status);
+    if (status != AXI_OK || accept_edge != at)
+      fail($sformatf("read of 0x%03x taken at edge %0d, planned %0d", addr, accept_edge, at));
+  endtask
+
+  // A CTRL or FRAME write that keeps the configuration and restarts the
+  // lock machine at core edge `at`
+  task automatic restart_at(bit by_frame, int at);
+    int accept_edge;
+    int status;
+    wait_until(at - 2);
+    if (by_frame)
+      axi_write(ADDR_FRAME, trial_frame - MARKER_SYMBOLS, 4'hF, 0, 0, 0, accept_edge, status);
+    else
+      axi_write(ADDR_CTRL, 32'h1, 4'hF, 0, 0, 0, accept_edge, status);
+    if (status != AXI_OK || accept_edge + 1 != at)
+      fail($sformatf("restart applied at edge %0d, planned %0d", accept_edge + 1, at));
+  endtask
+
+  function automatic int record_before(int n);
+    int index = -1;
+    foreach (record_cycle[i]) begin
+      if (record_cycle[i] <= n)
+        index = i;
+    end
+    return index;
+  endfunction
+
+  // A hit scores 14 a tap and a miss 8, each less `seed`, against a verify
+  // threshold of 10 and a detect threshold of 15 a tap. Only a marker with 15
+  // on every pulse is then a detection, so a restart just before a decision
+  // leaves no candidate behind, and markers with different seeds score
+  // differently.
+  function automatic int add_decision_marker(int detection, int offset, bit hit, int seed);
+    int index = add_marker(detection, offset, hit ? 14 : 8);
+    lower_marker(index, seed, seed);
+    return index;
+  endfunction
+
+  function automatic void check_record(int frame, int n, bit hit);
+    int index = record_before(n);
+    if (index < 0 || record_cycle[index] != n || record_value[index][16] != hit)
+      fail($sformatf("trial %0d: frame %0d was planned as a %s in lock", trial_number, frame,
+                     hit ? "hit" : "miss"));
+  endfunction
+
+  // Which of the two values around a decision a read returned
+  function automatic int before_or_after(logic [31:0] value, logic [31:0] old_value,
+                                         logic [31:0] new_value, string what);
+    if (old_value === new_value)
+      fail($sformatf("trial %0d: %s cannot tell the decision from the one before", trial_number,
+                     what));
+    if (value === new_value)
+      return 1;
+    if (value === old_value)
+      return 0;
+    fail($sformatf("trial %0d: %s reads 0x%08x, neither 0x%08x before the decision nor 0x%08x after",
+                   trial_number, what, value, old_value, new_value));
+    return -1;
+  endfunction
+
+  function automatic void note_sweep(bit score, bit hit, int distance, int seen);
+    int index = distance - SWEEP_FIRST + READ_GAP;
+    int known = score ? sweep_score[hit][index] : sweep_counter[hit][index];
+    if (seen < 0)
+      return;
+    if (known >= 0 && known != seen)
+      fail($sformatf("%s read %0d edges after a decision differs between frames",
+                     score ? "MARKER_SCORE" : "a counter", distance));
+    if (score)
+      sweep_score[hit][index] = seen;
+    else
+      sweep_counter[hit][index] = seen;
+  endfunction
+
+  // A lock in which hits and misses alternate, one frame each. Around each
+  // decision the counter that counts it is read READ_GAP edges before and
+  // after MARKER_SCORE, and MARKER_SCORE moves two edges further from the
+  // detection cycle every second frame. The last hit is only there to keep
+  // these reads clear of the trial's own STATUS read.
+  task automatic score_sweep(int parity);
+    int t = trial_begin() + 40;
+    int offset = 3 + 11 * parity;
+    int points[$];
+    int last;
+
+    t += (t + parity) % 2;
+    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
+      if ((t + d) % 2 == 1)
+        points.push_back(d);
+    end
+    void'(add_marker(t, offset, 15));
+    void'(add_decision_marker(t + trial_frame, offset, 1'b1, 1));
+    for (int i = 0; i <= 2 * points.size(); i++)
+      void'(add_decision_marker(t + (2 + i) * trial_frame, offset, i % 2 == 0, i));
+    last = t + (2 + 2 * points.size()) * trial_frame + 10;
+
+    fork
+      trial_run($sformatf("read sweep at offset %0d", offset), 15 * taps, 10 * taps, last, offset);
+      begin
+        wait_until(trial_origin);
+        for (int i = 0; i < 2 * points.size(); i++) begin
+          int n = t + (2 + i) * trial_frame;
+          int d = points[i / 2];
+          bit hit = i % 2 == 0;
+          int index = record_before(n);
+          logic [11:0] counter = hit ? ADDR_MARKER_COUNT : ADDR_MISS_COUNT;
+          logic [31:0] count_before;
+          logic [31:0] count_after;
+          logic [31:0] value;
+          logic [31:0] early;
+          logic [31:0] late;
+
+          check_record(2 + i, n, hit);
+          if (index < 1)
+            continue;
+          count_before = hit ? record_markers[index - 1] : record_misses[index - 1];
+          count_after = hit ? record_markers[index] : record_misses[index];
+          read_at(counter, n + d - READ_GAP, early);
+          read_at(ADDR_MARKER_SCORE, n + d, value);
+          read_at(counter, n + d + READ_GAP, late);
+          note_sweep(1'b0, hit, d - READ_GAP, before_or_after(early, count_before, count_after,
+                                                              "a counter"));
+          note_sweep(1'b1, hit, d, before_or_after(value, record_value[index - 1],
+                                                   record_value[index], "MARKER_SCORE"));
+          note_sweep(1'b0, hit, d + READ_GAP, before_or_after(late, count_before, count_after,
+                                                              "a counter"));
+        end
+      end
+    join
+  endtask
+
+  // A read accepted at edge r is answered from the core flops as they stand
+  // after edge r + 1, because the read data register loads at the next
+  // axi_clk edge (r + 2). MARKER_SCORE is recorded at the edge at which the
+  // counter counts the decision, call it c. A read accepted in the decision's
+  // own core cycle (r = c) or one edge before it must therefore return the
+  // new decision, and one accepted at c - 2 or earlier the decision before.
+  // The sweep finds c from the counter reads alone and holds MARKER_SCORE to
+  // exactly that edge: the old value at c would mean that the record lags the
+  // count, the new one at c - 2 that it leads it.
+  task automatic check_sweep();
+    string kinds [2] = '{"misses", "hits"};
+    for (int kind = 0; kind < 2; kind++) begin
+      int first_new = NEVER;
+      for (int index = 0; index < SWEEP_SPAN; index++) begin
+        if (first_new == NEVER && sweep_counter[kind][index] == 1)
+          first_new = index;
+      end
+      for (int index = 0; index < SWEEP_SPAN; index++) begin
+        if (sweep_counter[kind][index] >= 0 && sweep_counter[kind][index] != (index >= first_new))
+          fail($sformatf("%s: the counter's reads do not change at one edge", kinds[kind]));
+      end
+      if (first_new == NEVER || first_new == 0 || sweep_counter[kind][first_new - 1] != 0
+          || first_new <= READ_GAP || first_new > SWEEP_SPAN - READ_GAP - 1) begin
+        fail($sformatf("%s: the sweep does not show the edge at which the counter counts",
+                       kinds[kind]));
+        continue;
+      end
+      for (int index = READ_GAP; index < SWEEP_SPAN - READ_GAP; index++) begin
+        if (sweep_score[kind][index] != (index >= first_new))
+          fail($sformatf("%s: MARKER_SCORE read at t + %0d shows the %s decision, the counter the %s",
+                         kinds[kind], index + SWEEP_FIRST - READ_GAP,
+                         sweep_score[kind][index] == 1 ? "new" : "old",
+                         index >= first_new ? "new" : "old"));
+      end
+      count_latency[kind] = first_new + SWEEP_FIRST - READ_GAP + 1;
+      $display("marker score: %s counted and recorded at edge t + %0d", kinds[kind],
+               count_latency[kind]);
+    end
+  endtask
+
+  // A decision in lock, and a restart applied `delta` edges from the edge at
+  // which it is counted. MARKER_SCORE must read 0 after each. The write's
+  // edge is fixed but not the edge at which the restart reaches the lock
+  // machine and the record, so the same-cycle case, where the restart takes
+  // precedence over the count, lies somewhere in delta -2 to 2. A restart
+  // before the count may stop the decision, so the counter must count it
+  // only from delta 1 up.
+  task automatic score_restart(bit hit, int delta, bit by_frame);
+    int latency = count_latency[hit];
+    int t = trial_begin() + 40;
+    int offset = (1 + 3 * (delta + 2) + 10 * by_frame + 5 * hit) % 20;
+    int restart;
+    int read_edge;
+    int index;
+    bit counted;
+    logic [11:0] counter = hit ? ADDR_MARKER_COUNT : ADDR_MISS_COUNT;
+    logic [31:0] counted_value;
+    logic [31:0] after_restart;
+    logic [31:0] after_detection;
+    string label = $sformatf("%s write %0d edges from the count of a %s",
+                             by_frame ? "FRAME" : "CTRL", delta, hit ? "hit" : "miss");
+
+    if (latency < 0)
+      return;
+    t += (t + latency + delta) % 2;
+    restart = t + 2 * trial_frame + latency + delta;
+    void'(add_marker(t, offset, 15));
+    void'(add_decision_marker(t + trial_frame, offset, 1'b1, delta + 2));
+    void'(add_decision_marker(t + 2 * trial_frame, offset, hit, delta + 5));
+    void'(add_marker(t + 3 * trial_frame, offset, 15));
+    void'(add_decision_marker(t + 4 * trial_frame, offset, 1'b1, delta + 9));
+    trial_restart_after = t + 2 * trial_frame;
+    trial_free_from = t + 2 * trial_frame + 1;
+    trial_free_until = t + 2 * trial_frame + 30;
+
+    fork
+      trial_run(label, 15 * taps, 10 * taps, t + 4 * trial_frame + 10, offset);
+      begin
+        restart_at(by_frame, restart);
+        read_edge = t + 2 * trial_frame + 25;
+        read_edge += 1 - read_edge % 2;
+        read_at(ADDR_MARKER_SCORE, read_edge, after_restart);
+        read_at(counter, read_edge + READ_GAP, counted_value);
+        read_at(ADDR_MARKER_SCORE, read_edge + trial_frame, after_detection);
+      end
+    join
+
+    check_record(2, t + 2 * trial_frame, hit);
+    index = record_before(t + 2 * trial_frame);
+    if (record_cycle.size() != 3 || index != 1)
+      fail($sformatf("trial %0d (%s): planned three decisions in lock", trial_number, label));
+    counted = before_or_after(counted_value, hit ? record_markers[0] : record_misses[0],
+                              hit ? record_markers[1] : record_misses[1], "the counter") == 1;
+    if (!counted && delta > 0)
+      fail($sformatf("trial %0d (%s): a decision counted before the restart was lost", trial_number,
+                     label));
+    if (after_restart !== 32'h0)
+      fail($sformatf("trial %0d (%s): MARKER_SCORE 0x%08x after the restart (%s)", trial_number,
+                     label, after_restart, counted ? "counted" : "not counted"));
+    restarts_counted += counted;
+    if (after_detection !== after_restart)
+      fail($sformatf("trial %0d (%s): MARKER_SCORE 0x%08x after a detection out of lock, was 0x%08x",
+                     trial_number, label, after_detection, after_restart));
+    if (!counted) begin
+      if (hit)
+        count_marker--;
+      else
+        count_miss--;
+    end
+  endtask
+
+  // A lock, then a restarting write with a read of MARKER_SCORE taken one
+  // axi_clk edge before it, at the same edge or one edge after it. The read
+  // before must return the lock's record and the read after it 0. At the same
+  // edge either is taken, and the bench reports which, because the write
+  // applies at the next core edge but the specification does not fix the
+  // edge at which the restart reaches the record.
+  task automatic restart_beside_read(int gap, bit by_frame);
+    int t = trial_begin() + 40;
+    int offset = 8 + 2 * gap + by_frame;
+    int write_edge;
+    int read_edge;
+    int status;
+    int read_status;
+    logic [31:0] recorded;
+    logic [31:0] value;
+    string label = $sformatf("read %0d edges from a %s write", gap, by_frame ? "FRAME" : "CTRL");
+
+    void'(add_marker(t, offset, 15));
+    void'(add_decision_marker(t + trial_frame, offset, 1'b1, 30 + gap + by_frame));
+    build_stream();
+    recorded = score_record(spec_score(t + trial_frame, offset), 1'b1);
+    trial_run(label, 15 * taps, 10 * taps, t + trial_frame + 10, offset);
+    fork
+      begin
+        wait_cycles(gap < 0 ? 2 : 0);
+        if (by_frame)
+          axi_write(ADDR_FRAME, trial_frame - MARKER_SYMBOLS, 4'hF, 0, 0, 0, write_edge, status);
+        else
+          axi_write(ADDR_CTRL, 32'h1, 4'hF, 0, 0, 0, write_edge, status);
+      end
+      begin
+        wait_cycles(gap > 0 ? 2 : 0);
+        axi_read(ADDR_MARKER_SCORE, 0, value, read_edge, read_status);
+      end
+    join
+    if (read_edge - write_edge != gap)
+      fail($sformatf("trial %0d (%s): read and write taken at edges %0d and %0d", trial_number,
+                     label, read_edge, write_edge));
+    if ((gap < 0 && value !== recorded) || (gap > 0 && value !== 32'h0)
+        || (gap == 0 && value !== recorded && value !== 32'h0))
+      fail($sformatf("trial %0d (%s): MARKER_SCORE 0x%08x, recorded 0x%08x", trial_number, label,
+                     value, recorded));
+    if (gap == 0)
+      $display("marker score: a read taken with a %s write returns %s", by_frame ? "FRAME" : "CTRL",
+               value === 32'h0 ? "0" : "the record before the restart");
+    wait_cycles(8);
+    expect_register(ADDR_MARKER_SCORE, 32'h0, {label, ": MARKER_SCORE after the restart"});
+  endtask
+
+  // Hits, misses in flywheel, the miss that loses lock, a detection and a
+  // hit in verify after it, a lock at another offset and a hit there.
+  // MARKER_SCORE and both counters are read in every frame. In frames 3 and
+  // 4 a clean marker at another offset outscores the one at the lock offset,
+  // so the record must take the score at the lock offset and not the best.
+  // After the loss a clean marker 14 cycles later makes a candidate that
+  // fails its verify, which must leave the record alone.
+  task automatic score_story();
+    int t = trial_begin() + 40;
+    int first_offset = 6;
+    int second_offset = 17;
+    // 2 a clean marker, 1 a hit, 0 a miss
+    int kinds [14] = '{2, 2, 1, 1, 0, 0, 1, 0, 0, 0, 2, 2, 1, 1};
+    int markers_before = count_marker;
+    int misses_before = count_miss;
+
+    write_register(ADDR_COUNTS, 32'h0302);
+    trial_verify_count = 2;
+    trial_miss_limit = 3;
+    for (int i = 0; i < 14; i++) begin
+      int offset = i < 10 ? first_offset : second_offset;
+      if (kinds[i] == 2)
+        void'(add_marker(t + i * trial_frame, offset, 15));
+      else
+        void'(add_decision_marker(t + i * trial_frame, offset, kinds[i] == 1, i));
+      if (i == 3 || i == 4)
+        void'(add_marker(t + i * trial_frame, offset + 9, 15));
+    end
+    void'(add_marker(t + 9 * trial_frame + 14, 12, 15));
+
+    fork
+      trial_run("MARKER_SCORE through a lock, its loss and a lock at another offset", 15 * taps,
+                10 * taps, t + 13 * trial_frame + 10, second_offset);
+      begin
+        wait_until(trial_origin);
+        for (int i = 1; i < 13; i++) begin
+          int n = t + i * trial_frame;
+          int read_edge = n + 21 + n % 2;
+          int index = record_before(n);
+          logic [31:0] value;
+          logic [31:0] markers;
+          logic [31:0] misses;
+          logic [31:0] status;
+          string what = $sformatf("frame %0d of the lock story", i);
+
+          if (kinds[i] < 2)
+            check_record(i, n, kinds[i] != 0);
+          else if (index >= 0 && record_cycle[index] == n)
+            fail($sformatf("%s: a hit in verify or a detection is recorded", what));
+          read_at(ADDR_MARKER_SCORE, read_edge, value);
+          read_at(ADDR_MARKER_COUNT, read_edge + READ_GAP, markers);
+          read_at(ADDR_MISS_COUNT, read_edge + 2 * READ_GAP, misses);
+          if (value !== (index < 0 ? 32'h0 : record_value[index]))
+            fail($sformatf("%s: MARKER_SCORE 0x%08x, expected 0x%08x", what, value,
+                           index < 0 ? 32'h0 : record_value[index]));
+          if (markers !== (index < 0 ? markers_before : record_markers[index])
+              || misses !== (index < 0 ? misses_before : record_misses[index]))
+            fail($sformatf("%s: MARKER_COUNT %0d and MISS_COUNT %0d", what, markers, misses));
+          if (i == 9) begin
+            read_at(ADDR_STATUS, read_edge + 3 * READ_GAP, status);
+            if (status[2:0] != 3'b001 || status[18:16] != 3'd1)
+              fail($sformatf("%s: STATUS 0x%08x after the third miss and a detection", what,
+                             status));
+          end
+        end
+      end
+    join
+
+    write_register(ADDR_COUNTS, 32'h0101);
+    trial_verify_count = 1;
+    trial_miss_limit = 1;
+  endtask
+
+  task automatic marker_score_trials();
+    trial_frame_length(16);
+    write_register(ADDR_COUNTS, 32'h0201);
+    trial_verify_count = 1;
+    trial_miss_limit = 2;
+    foreach (sweep_counter[kind, index]) begin
+      sweep_counter[kind][index] = -1;
+      sweep_score[kind][index] = -1;
+    end
+    score_sweep(0);
+    score_sweep(1);
+    check_sweep();
+    restarts_counted = 0;
+    for (int hit = 0; hit < 2; hit++) begin
+      for (int delta = -2; delta <= 2; delta++) begin
+        score_restart(hit, delta, 1'b0);
+        score_restart(hit, delta, 1'b1);
+      end
+    end
+    $display("marker score: %0d of 20 decisions met by a restart were counted", restarts_counted);
+    for (int gap = -2; gap <= 2; gap += 2) begin
+      restart_beside_read(gap, 1'b0);
+      restart_beside_read(gap, 1'b1);
+    end
+    score_story();
+  endtask
+
+  // A lock lost at its first miss, then MARKER_SCORE as a register: read-only,
+  // reached through an aliased address, and cleared by a core reset alone
+  task automatic registers_marker_score();
+    int t;
+    int lock;
+    int miss;
+    logic [31:0] recorded;
+    logic [31:0] value;
+
+    trial_frame_length(16);
+    write_register(ADDR_COUNTS, 32'h0101);
+    trial_verify_count = 1;
+    trial_miss_limit = 1;
+    t = trial_begin() + 40;
+    void'(add_marker(t, 9, 15));
+    lock = add_marker(t + trial_frame, 9, 15);
+    miss = add_marker(t + 2 * trial_frame, 9, 9);
+    lower_marker(lock, 77, 0);
+    lower_marker(miss, 13, 0);
+    build_stream();
+    recorded = score_record(own_score(miss), 1'b0);
+    trial_run("a lock lost at its first miss", 15 * taps, 15 * taps - 77, t + 2 * trial_frame + 10,
+              9);
+    expect_register(ADDR_MARKER_SCORE, recorded, "MARKER_SCORE after the loss");
+
+    // Read-only, and bits 1:0 of the address ignored
+    write_register(ADDR_MARKER_SCORE, 32'hFFFF_FFFF);
+    expect_register(ADDR_MARKER_SCORE, recorded, "MARKER_SCORE after a write of ones");
+    write_register(ADDR_MARKER_SCORE, 32'h0);
+    expect_register(ADDR_MARKER_SCORE, recorded, "MARKER_SCORE after a write of zeros");
+    expect_register(12'h04F, recorded, "MARKER_SCORE through address 0x04F");
+    expect_register(ADDR_STATUS, 32'h0000_0900, "STATUS after the loss");
+
+    // CTRL and FRAME written with every strobe low: no restart
+    write_register(ADDR_CTRL, 32'h1, 4'b0000);
+    write_register(ADDR_FRAME, 32'h10, 4'b0000);
+    expect_register(ADDR_MARKER_SCORE, recorded, "MARKER_SCORE after writes with no strobe");
+
+    // Cleared by a core reset alone, read in the first cycle the port allows
+    pulse_with_held_read(1'b1, 1'b0, ADDR_MARKER_SCORE, value);
+    if (value !== 32'h0)
+      fail($sformatf("MARKER_SCORE reads 0x%08x after a core reset", value));
+    own_defaults();
+    expect_defaults("registers after a core reset with a decision recorded");
+  endtask
+
   task automatic test_scores();
     int across [6][2] = '{'{4, 5}, '{9, 10}, '{14, 15}, '{0, 19}, '{3, 13}, '{7, 17}};
     int low [$];
@@ -2662,7 +3208,8 @@
       contest(low[i], high[i], level, 1);
       contest(low[i], high[i], mask - level - 1, 1);
     end
-    expect_counters("scores and contests");
+    marker_score_trials();
+    expect_counters("scores, contests and marker scores");
     $display("scores: %0d trials", trial_number);
   endtask
 
