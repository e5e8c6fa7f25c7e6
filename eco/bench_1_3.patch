--- a/tb/anhinga_sdi_tb.sv
+++ b/tb/anhinga_sdi_tb.sv
@@ -690,7 +690,14 @@
   logic [65:0] expected_decoder [int];
   logic [63:0] visit_symbol [int];
   int decoder_branch [int];
+  int visit_out [int];
   int branch_checks [16];
+  int starts_checked = 0;
+
+  // A test that names its case here gets every decoder mismatch as an $error naming the visit, with
+  // the cycle counted from the restart's arrival at the lock machine
+  string decoder_case = "";
+  int decoder_restart = NEVER;
 
   bit predicted_locked = 1'b0;
   bit predicted_flywheel = 1'b0;
@@ -824,6 +831,15 @@
       for (int c = at; c <= n + STROBE_LATENCY; c++)
         lock_free[c] = 1'b1;
     end
+
+    // A restart in lock still delivers the symbols whose last slot came by
+    // cycle R - 6, where R = at + 1 is the cycle in which it reaches the lock
+    // machine. Those of the four cycles before `at` are dropped.
+    for (int c = at - 4; c < at; c++) begin
+      expected_decoder.delete(c + OUTPUT_LATENCY);
+      decoder_branch.delete(c + OUTPUT_LATENCY);
+    end
+
     predicted_locked = 1'b0;
     predicted_flywheel = 1'b0;
     predicted_payload_left = 0;
@@ -1006,6 +1022,7 @@
 
     if (visit_cycle) begin
       visit_symbol[visit] = word[63:0];
+      visit_out[n + OUTPUT_LATENCY] = visit;
       if (visit >= PRIMING_VISITS) begin
         int branch = visit % 16;
         int source = visit - 256 * (15 - branch);
@@ -1036,6 +1053,23 @@
   int idle_after_symbol = 0;
   bit symbol_before = 1'b0;
 
+  function automatic void decoder_error(int n, logic [65:0] decoder);
+    string which = visit_out.exists(n) ? $sformatf("visit %0d", visit_out[n]) : "no visit";
+    string from_restart = n >= decoder_restart ? $sformatf("R + %0d", n - decoder_restart)
+                                               : $sformatf("R - %0d", decoder_restart - n);
+    if (decoder_case.len() == 0) begin
+      fail($sformatf("decoder port valid %b start %b symbol %016x, expected %b %b %016x",
+                     dec_valid, dec_cw_start, dec_symbol, decoder[65], decoder[64],
+                     decoder[63:0]));
+      return;
+    end
+    errors = errors + 1;
+    if (errors <= 50 && !finished)
+      $error("%s: %s in cycle %0d (%s): dec_valid %b dec_cw_start %b dec_symbol %016x, expected %b %b %016x",
+             decoder_case, which, n, from_restart, dec_valid, dec_cw_start, dec_symbol, decoder[65],
+             decoder[64], decoder[63:0]);
+  endfunction
+
   function automatic void own_compare();
     int n = cycle;
     bit strobe = expected_strobe.exists(n);
@@ -1055,12 +1089,11 @@
     if (!lock_free.exists(n) && rng_lock !== lock)
       fail($sformatf("rng_lock %b, expected %b", rng_lock, lock));
     if ({dec_valid, dec_cw_start, dec_symbol} !== decoder)
-      fail($sformatf("decoder port valid %b start %b symbol %016x, expected %b %b %016x",
-                     dec_valid, dec_cw_start, dec_symbol, decoder[65], decoder[64],
-                     decoder[63:0]));
-    else if (decoder[65])
+      decoder_error(n, decoder);
+    else if (decoder[65]) begin
       branch_checks[decoder_branch[n]]++;
-    else if (symbol_before)
+      starts_checked += decoder[64];
+    end else if (symbol_before)
       idle_after_symbol++;
     symbol_before = decoder[65];
     if (rng_strobe === 1'b1) begin
@@ -1409,7 +1442,8 @@
   // Lock, priming and output framing at CODEWORD_LENGTH 256, every output
   // symbol checked against the deinterleaver's delays. An AXI reset alone
   // during priming must change nothing; a CTRL write restarts; a core reset
-  // alone at the end drops everything to defaults.
+  // alone at the end drops everything to defaults. Then the codeword starts
+  // of the symbols that a FRAME write in lock still delivers.
   task automatic test_framing();
     int codeword = 256;
     int frame = MARKER_SYMBOLS + codeword;
@@ -1475,6 +1509,76 @@
     own_defaults();
     expect_defaults("registers after a core reset alone");
     expect_status(0, 0, "STATUS after a core reset alone");
+
+    codeword_starts_after_write(64, 32, 4064);
+    codeword_starts_after_write(112, 48, 4400);
+  endtask
+
+  // Codeword starts after a FRAME write in lock
+
+  // The symbols that a restart still delivers belong to the lock that
+  // received them and keep its codeword length, whatever the write sets for
+  // the next lock. With the write applied at edge W, the restart reaches the
+  // lock machine at R = W + 1 and the last two symbols come out in R + 5 and
+  // R + 6. Each case puts `visit` in both cycles. Writes apply on even cycles
+  // only, so the second lock's stream is shifted by one cycle.
+  task automatic codeword_starts_after_write(int codeword, int next_codeword, int visit);
+    for (int late = 0; late < 2; late++)
+      codeword_starts_lock(codeword, next_codeword, visit, late);
+  endtask
+
+  task automatic codeword_starts_lock(int codeword, int next_codeword, int visit, int late);
+    int frame = MARKER_SYMBOLS + codeword;
+    bit start = (visit - PRIMING_VISITS) % codeword == 0;
+    int first;
+    int visit_cycle;
+    int apply;
+    int out;
+    int arrival;
+    int accept_edge;
+    int symbols;
+    int starts;
+
+    begin_bench_test();
+    own_write_now(ADDR_FRAME, codeword);
+    own_write_now(ADDR_COUNTS, 32'h0201);
+    symbols = branch_checks.sum();
+    starts = starts_checked;
+    own_start(1'b1);
+
+    // Candidate at marker 0, lock at marker 1, the write in the frame of `visit`
+    first = cycle + 40;
+    visit_cycle = visit_cycle_of(first + frame, frame, codeword, visit);
+    first += (visit_cycle + late) % 2;
+    visit_cycle = visit_cycle_of(first + frame, frame, codeword, visit);
+    apply = visit_cycle + 6 - late;
+    arrival = apply + 1;
+    out = visit_cycle + OUTPUT_LATENCY;
+    for (int i = 0; i < visit / codeword + 2; i++)
+      schedule_marker(first + i * frame, MARKER_PRESENT);
+
+    decoder_case = $sformatf("FRAME write from CODEWORD_LENGTH %0d to %0d, visit %0d out in R + %0d",
+                             codeword, next_codeword, visit, out - arrival);
+    decoder_restart = arrival;
+    own_write(ADDR_FRAME, next_codeword, apply - 2, accept_edge);
+    if (accept_edge + 1 != apply)
+      fail($sformatf("%s: write applied in cycle %0d, planned for %0d", decoder_case, accept_edge + 1,
+                     apply));
+
+    // The bench's own rules must give the plan: `visit` with its own lock's
+    // flag, and R + 6 the last cycle with a symbol
+    if (!expected_decoder.exists(out) || expected_decoder[out][64] != start
+        || !expected_decoder.exists(arrival + 6) || expected_decoder.exists(arrival + 7))
+      fail($sformatf("%s: the bench's rules do not give the planned output", decoder_case));
+
+    wait_until(arrival + 2 * OUTPUT_LATENCY);
+    $display("codeword starts: %s, %0d symbols and %0d codeword starts checked", decoder_case,
+             branch_checks.sum() - symbols, starts_checked - starts);
+    own_active = 1'b0;
+    decoder_case = "";
+    decoder_restart = NEVER;
+    slot_valid = 1'b1;
+    slot_metric = '0;
   endtask
 
   // Deinterleaver banks
