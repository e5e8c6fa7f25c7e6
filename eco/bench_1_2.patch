--- a/tb/anhinga_sdi_tb.sv
+++ b/tb/anhinga_sdi_tb.sv
@@ -21,12 +21,13 @@
   localparam logic [11:0] ADDR_ERASURE_COUNT = 12'h044;
   localparam logic [11:0] ADDR_PARAMS = 12'h048;
   localparam logic [11:0] ADDR_MARKER_SCORE = 12'h04C;
-  localparam logic [31:0] ID_VALUE = 32'h5344_4902;
+  localparam logic [31:0] ID_VALUE = 32'h5344_4903;
 
   localparam int CAUSE_ACQUIRED = 1;
   localparam int CAUSE_LOST = 2;
   localparam int CAUSE_MISSED = 4;
   localparam int CAUSE_OVERFLOW = 8;
+  localparam int CAUSE_ERASURE = 16;
 
   // Timing rules of the specification
   localparam int STROBE_LATENCY = 7;
@@ -464,7 +465,7 @@
       ADDR_DETECT: return data & 32'h1FF;
       ADDR_VERIFY: return data & 32'h1FF;
       ADDR_COUNTS: return data & 32'h0F0F;
-      ADDR_IRQ_ENABLE: return data & 32'hF;
+      ADDR_IRQ_ENABLE: return data & 32'h1F;
       default: return '0;
     endcase
   endfunction
@@ -998,6 +999,7 @@
     if (!valid) begin
       word = '0;
       count_erasure++;
+      causes |= CAUSE_ERASURE;
     end
     slot_valid = valid;
     slot_metric = word;
@@ -1373,7 +1375,10 @@
         fail($sformatf("case %s: STATUS reads 0x%08x, expected 0x%08x", name, data, expected[0]));
       write_register(ADDR_CTRL, case_ctrl());
       expect_register(ADDR_MARKER_COUNT, case_strobes, "MARKER_COUNT against the strobes seen");
+      // The bench holds slot_valid low after both resets until the case starts, so the erasure
+      // cause is set in every case, whatever the model gives for the case's own cycles.
       if (have_values) begin
+        expected[1] |= CAUSE_ERASURE;
         for (int i = 1; i < 7; i++)
           expect_register(addresses[i], expected[i], {"case ", name, " registers"});
       end
@@ -1864,7 +1869,7 @@
     expect_counters("lock rules");
     expect_own_score(32'h0, "MARKER_SCORE after a CTRL write");
     expect_register(ADDR_IRQ_STATUS, causes, "IRQ_STATUS");
-    if (causes != (CAUSE_ACQUIRED | CAUSE_LOST | CAUSE_MISSED) || count_lost != 1
+    if (causes != (CAUSE_ACQUIRED | CAUSE_LOST | CAUSE_MISSED | CAUSE_ERASURE) || count_lost != 1
         || count_false != 1 || count_miss != 6 || count_marker != 9 || count_erasure != 32)
       fail($sformatf("the lock test did not go as planned: causes %0d, lost %0d, false %0d, missed %0d",
                      causes, count_lost, count_false, count_miss));
@@ -2027,7 +2032,7 @@
     write_register(ADDR_COUNTS, 32'hFFFF_FFFF);
     expect_register(ADDR_COUNTS, 32'h0F0F, "COUNTS unused bits");
     write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(ADDR_IRQ_ENABLE, 32'hF, "IRQ_ENABLE unused bits");
+    expect_register(ADDR_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE unused bits");
     write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
     expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS written with ones and no cause");
     if (irq !== 1'b0)
@@ -2062,7 +2067,7 @@
     write_register(ADDR_COUNTS, 32'h0F0F, 4'b0010);
     expect_register(ADDR_COUNTS, 32'h0F02, "COUNTS byte 1 alone");
     write_register(ADDR_IRQ_ENABLE, 32'h0);
-    write_register(ADDR_IRQ_ENABLE, 32'hF, 4'b1110);
+    write_register(ADDR_IRQ_ENABLE, 32'h1F, 4'b1110);
     expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE without byte 0");
 
     // Counters clear on a write with any strobe, never without
@@ -2072,6 +2077,9 @@
     slot_valid = 1'b1;
     wait_cycles(10);
     expect_register(ADDR_ERASURE_COUNT, 5, "ERASURE_COUNT after five erased cycles");
+    expect_register(ADDR_IRQ_STATUS, CAUSE_ERASURE, "IRQ_STATUS after five erased cycles");
+    if (irq !== 1'b0)
+      fail("irq high with the erasure cause set and no cause enabled");
     write_register(ADDR_ERASURE_COUNT, 32'hFFFF_FFFF, 4'b0000);
     expect_register(ADDR_ERASURE_COUNT, 5, "ERASURE_COUNT after a write with no strobe");
     write_register(ADDR_ERASURE_COUNT, 32'h0, 4'b1000);
@@ -2135,6 +2143,7 @@
     expect_register(ADDR_COUNTS, 32'h0504, "COUNTS beside a read");
 
     registers_marker_score();
+    registers_erasure_cause();
 
     if (handshakes_in_reset != 0)
       fail("handshakes completed while the port was in reset");
@@ -3145,6 +3154,243 @@
     expect_defaults("registers after a core reset with a decision recorded");
   endtask
 
+  // ERASURE cause
+
+  // Edges from an erased cycle to the edge at which ERASURE_COUNT counts it
+  int erasure_latency = 2;
+
+  // Cycles whose sample first showed irq at a new level
+  int irq_changes[$];
+  logic irq_level = 1'b0;
+
+  always @(sample_phase) begin
+    if (irq !== irq_level) begin
+      irq_changes.push_back(cycle);
+      irq_level = irq;
+    end
+  end
+
+  task automatic erase_at(int at, int count = 1);
+    wait_until(at);
+    slot_valid = 1'b0;
+    wait_cycles(count);
+    slot_valid = 1'b1;
+  endtask
+
+  // A write, and the core edge that applies it
+  task automatic write_applied(logic [11:0] addr, logic [31:0] data, logic [3:0] strobes,
+                               output int applied);
+    int accept_edge;
+    int status;
+    axi_write(addr, data, strobes, 0, 0, 0, accept_edge, status);
+    if (status != AXI_OK)
+      fail($sformatf("write to 0x%03x did not complete", addr));
+    applied = accept_edge + 1;
+  endtask
+
+  // irq in the samples from cycle `from` on: one change within two core cycles after each planned
+  // edge (`first`, then `second`), none elsewhere, and `level` now
+  function automatic void check_irq(string what, int from, logic level, int first = NEVER,
+                                    int second = NEVER);
+    int planned [2] = '{first, second};
+    int changes = int'(first != NEVER) + int'(second != NEVER);
+    int seen[$];
+    foreach (irq_changes[i]) begin
+      if (irq_changes[i] >= from)
+        seen.push_back(irq_changes[i]);
+    end
+    if (seen.size() != changes) begin
+      fail($sformatf("%s: irq changed %0d times from cycle %0d, planned %0d", what, seen.size(), from,
+                     changes));
+    end else begin
+      foreach (seen[i]) begin
+        if (seen[i] <= planned[i] || seen[i] > planned[i] + 2)
+          fail($sformatf("%s: irq changed in cycle %0d, planned within two core cycles of edge %0d",
+                         what, seen[i], planned[i]));
+      end
+    end
+    if (irq !== level)
+      fail($sformatf("%s: irq %b, expected %b", what, irq, level));
+  endfunction
+
+  // Bit 4 of IRQ_STATUS and IRQ_ENABLE. The cause is set at the edge at which ERASURE_COUNT counts
+  // an erased cycle, in either phase of axi_clk, and a clear applied at that same edge leaves it
+  // set. irq follows within two core cycles. A core reset clears both bits.
+  task automatic registers_erasure_cause();
+    logic [31:0] value;
+    int base;
+    int read_edge;
+    int applied;
+    int from;
+    int clear_edge;
+    int accept_edge;
+    int status;
+    int read_status;
+
+    // IRQ_ENABLE bit 4 apart from bits 3:0
+    write_register(ADDR_IRQ_ENABLE, CAUSE_ERASURE);
+    expect_register(ADDR_IRQ_ENABLE, CAUSE_ERASURE, "IRQ_ENABLE with ERASURE alone");
+    write_register(ADDR_IRQ_ENABLE, 32'hF);
+    expect_register(ADDR_IRQ_ENABLE, 32'hF, "IRQ_ENABLE with ERASURE written 0");
+
+    // Counting edge. A read inside a run of erasures, one in every cycle, finds it whatever the
+    // counter's latency: the read returns the count after edge read_edge + 1.
+    write_register(ADDR_ERASURE_COUNT, 32'h0);
+    from = cycle;
+    base = cycle + 10;
+    read_edge = axi_edge_at_or_after(base + 9);
+    fork
+      erase_at(base, 24);
+      read_at(ADDR_ERASURE_COUNT, read_edge, value);
+    join
+    erasure_latency = read_edge + 2 - base - int'(value);
+    $display("erasures: counted %0d edges after the erased cycle", erasure_latency);
+    if (value < 1 || value > 23 || erasure_latency < 1 || erasure_latency > 8) begin
+      fail($sformatf("ERASURE_COUNT reads %0d in the middle of a run of 24 erasures", value));
+      erasure_latency = 2;
+    end
+    wait_cycles(12);
+    expect_register(ADDR_ERASURE_COUNT, 24, "ERASURE_COUNT after a run of 24 erasures");
+    expect_register(ADDR_IRQ_STATUS, CAUSE_ERASURE, "IRQ_STATUS after erasures, ERASURE disabled");
+    check_irq("erasures with every other cause enabled", from, 1'b0);
+
+    // Set at the counting edge c. A read taken at the odd edge `base` returns the flops after
+    // base + 1, so it must see a cause counted at base or base + 1, and one taken at base - 2 must not.
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int seen = 0; seen < 2; seen++) begin
+        write_register(ADDR_IRQ_STATUS, CAUSE_ERASURE, 4'b0001);
+        expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with ERASURE cleared");
+        base = axi_edge_at_or_after(cycle + 16);
+        read_edge = seen ? base : base - 2;
+        fork
+          erase_at(base + phase - erasure_latency);
+          read_at(ADDR_IRQ_STATUS, read_edge, value);
+        join
+        if (value !== (seen ? CAUSE_ERASURE : 0))
+          fail($sformatf("erasure counted at edge %0d: IRQ_STATUS reads 0x%08x at a read taken at edge %0d",
+                         base + phase, value, read_edge));
+      end
+    end
+
+    // irq up when ERASURE is enabled with the cause set, down when it is disabled
+    from = cycle;
+    write_applied(ADDR_IRQ_ENABLE, CAUSE_ERASURE, 4'hF, applied);
+    wait_cycles(4);
+    check_irq("ERASURE enabled while set", from, 1'b1, applied);
+    from = cycle;
+    write_applied(ADDR_IRQ_ENABLE, 32'h0, 4'hF, applied);
+    wait_cycles(4);
+    check_irq("ERASURE disabled while set", from, 1'b0, applied);
+    from = cycle;
+    write_applied(ADDR_IRQ_ENABLE, CAUSE_ERASURE, 4'b0001, applied);
+    wait_cycles(4);
+    check_irq("ERASURE enabled again", from, 1'b1, applied);
+
+    // Writes that must not clear it: byte 0 not strobed, and ones on every other bit
+    from = cycle;
+    write_register(ADDR_IRQ_STATUS, CAUSE_ERASURE, 4'b1110);
+    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFEF);
+    expect_register(ADDR_IRQ_STATUS, CAUSE_ERASURE, "ERASURE after writes that do not clear it");
+    check_irq("writes that do not clear ERASURE", from, 1'b1);
+
+    // Cleared, then set by one erasure in each phase of axi_clk
+    for (int phase = 0; phase < 2; phase++) begin
+      from = cycle;
+      write_applied(ADDR_IRQ_STATUS, CAUSE_ERASURE, 4'b0001, applied);
+      wait_cycles(4);
+      check_irq("ERASURE cleared", from, 1'b0, applied);
+      expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with ERASURE cleared");
+      from = cycle;
+      base = axi_edge_at_or_after(cycle + 16) + phase;
+      erase_at(base - erasure_latency);
+      wait_until(base + 4);
+      check_irq($sformatf("erasure counted at edge %0d", base), from, 1'b1, base);
+    end
+
+    // The other four causes enabled and not this one
+    from = cycle;
+    write_applied(ADDR_IRQ_ENABLE, 32'hF, 4'hF, applied);
+    wait_cycles(4);
+    check_irq("ERASURE set, IRQ_ENABLE 0xF", from, 1'b0, applied);
+
+    // A clear applied at edge w meets an erasure counted at w - 1, w or w + 1. Only the first is
+    // cleared. With the cause enabled, irq stays up when the two meet, falls when the erasure
+    // comes first and comes back within two core cycles when it comes after.
+    for (int enabled = 0; enabled < 2; enabled++) begin
+      write_register(ADDR_IRQ_ENABLE, enabled ? CAUSE_ERASURE : 32'hF);
+      for (int delta = -1; delta <= 1; delta++) begin
+        string what = $sformatf("erasure counted %0d edges from the clear, ERASURE %s", delta,
+                                enabled ? string'("enabled") : string'("disabled"));
+        erase_at(cycle + 1);
+        wait_cycles(erasure_latency + 6);
+        from = cycle;
+        clear_edge = axi_edge_at_or_after(cycle + 16);
+        fork
+          erase_at(clear_edge + 1 + delta - erasure_latency);
+          begin
+            wait_until(clear_edge - 1);
+            axi_write(ADDR_IRQ_STATUS, CAUSE_ERASURE, 4'b0001, 0, 0, 0, accept_edge, status);
+          end
+        join
+        if (accept_edge != clear_edge)
+          fail($sformatf("%s: clearing write taken at edge %0d, planned %0d", what, accept_edge,
+                         clear_edge));
+        wait_until(clear_edge + 8);
+        read_register(ADDR_IRQ_STATUS, value);
+        if (value !== (delta >= 0 ? CAUSE_ERASURE : 0))
+          fail($sformatf("%s: IRQ_STATUS reads 0x%08x", what, value));
+        if (!enabled)
+          check_irq(what, from, 1'b0);
+        else if (delta < 0)
+          check_irq(what, from, 1'b0, clear_edge + 1);
+        else if (delta == 0)
+          check_irq(what, from, 1'b1);
+        else
+          check_irq(what, from, 1'b1, clear_edge + 1, clear_edge + 2);
+      end
+    end
+
+    // The same meeting whatever the latency: a run of erasures across the clear, and a read taken
+    // with the clearing write, which returns the value after it
+    from = cycle;
+    clear_edge = axi_edge_at_or_after(cycle + 16);
+    fork
+      erase_at(clear_edge - 8, 20);
+      begin
+        wait_until(clear_edge - 1);
+        fork
+          axi_write(ADDR_IRQ_STATUS, CAUSE_ERASURE, 4'b0001, 0, 0, 0, accept_edge, status);
+          axi_read(ADDR_IRQ_STATUS, 0, value, read_edge, read_status);
+        join
+      end
+    join
+    if (accept_edge != clear_edge || read_edge != clear_edge)
+      fail($sformatf("clear and read taken at edges %0d and %0d, planned %0d", accept_edge, read_edge,
+                     clear_edge));
+    if (value !== CAUSE_ERASURE)
+      fail($sformatf("a read taken with a clear inside a run of erasures returns 0x%08x", value));
+    wait_cycles(16);
+    check_irq("clear inside a run of erasures", from, 1'b1);
+
+    // A core reset with slot_valid low until the port is released clears both bits and counts
+    // nothing, and the read held across it is taken at the first edge after the window
+    fork
+      pulse_with_held_read(1'b1, 1'b0, ADDR_IRQ_STATUS, value);
+      begin
+        slot_valid = 1'b0;
+        wait_cycles(CORE_RESET_MIN);
+        slot_valid = 1'b1;
+      end
+    join
+    if (value !== 32'h0)
+      fail($sformatf("IRQ_STATUS reads 0x%08x after a core reset", value));
+    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset");
+    expect_register(ADDR_ERASURE_COUNT, 32'h0, "ERASURE_COUNT after a core reset with slot_valid low");
+    if (irq !== 1'b0)
+      fail("irq high after a core reset");
+    own_defaults();
+  endtask
+
   task automatic test_scores();
     int across [6][2] = '{'{4, 5}, '{9, 10}, '{14, 15}, '{0, 19}, '{3, 13}, '{7, 17}};
     int low [$];
@@ -3274,6 +3520,7 @@
     wait_cycles(3);
     slot_valid = 1'b1;
     count_erasure += 3;
+    causes |= CAUSE_ERASURE;
     wait_cycles(8);
     expect_counters("candidate trials");
     expect_register(ADDR_IRQ_STATUS, causes, "IRQ_STATUS after the candidate trials");
@@ -3302,6 +3549,10 @@
     wait_cycles(65800);
     expect_register(ADDR_OVERFLOW_COUNT, 32'hFFFF, "OVERFLOW_COUNT saturated");
     expect_register(ADDR_ERASURE_COUNT, 32'hFFFF, "ERASURE_COUNT saturated");
+    write_register(ADDR_IRQ_STATUS, CAUSE_ERASURE);
+    wait_cycles(8);
+    expect_register(ADDR_IRQ_STATUS, CAUSE_ERASURE, "ERASURE set again with ERASURE_COUNT saturated",
+                    CAUSE_ERASURE);
     expect_register(ADDR_FALSE_COUNT, 0, "FALSE_CANDIDATE_COUNT while the list holds");
     slot_valid = 1'b1;
   endtask
