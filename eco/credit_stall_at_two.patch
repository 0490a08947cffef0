--- a/model/test_model.py
+++ b/model/test_model.py
@@ -126,7 +126,7 @@
 
 
 def test_one_credit_keeps_due_flow_prompt():
-    port = m.PortModel(credits=1, credit_latency=20)
+    port = m.PortModel(credits=1 + m.CREDIT_RESERVE, credit_latency=20)
     for local in range(16):
         port.rate(local, m.units(50_000))
         port.doorbell(local, True)
@@ -144,6 +144,32 @@
     assert max(gaps) <= m.one_credit_period(m.units(300), 20)
 
 
+def held_port(credits, pulse_at=None, count=300):
+    port = m.PortModel(credits=credits)
+    port.hold_credits = True
+    port.rate(0x005, m.units(4))
+    port.doorbell(0x005, True)
+    for cycle in range(count):
+        if cycle == pulse_at:
+            port.credit_pulse()
+        port.step()
+    return port
+
+
+@pytest.mark.parametrize("loaded", [1, 2, 3, 4])
+def test_stall_at_two_credits(loaded):
+    port = held_port(loaded)
+    assert len(port.departures) == max(0, loaded - m.CREDIT_RESERVE)
+    assert port.credits == min(loaded, m.CREDIT_RESERVE)
+
+
+@pytest.mark.parametrize("pulse_at", range(8))
+def test_pulse_at_the_threshold_counts(pulse_at):
+    port = held_port(3, pulse_at)
+    assert len(port.departures) == 2
+    assert port.credits == m.CREDIT_RESERVE
+
+
 def test_scrub_pass_length():
     assert m.scrub_pass_cycles(0) == m.scrub_pass_cycles(1) == 1024
     assert m.scrub_pass_cycles(2) == 2048
@@ -175,9 +201,9 @@
 
 def test_credit_check_fails_without_credit():
     events = [(0, "depart"), (1, "depart"), (5, "credit"), (6, "depart"), (7, "depart")]
-    m.check_credits(events[:3], loaded=2)
+    m.check_credits(events[:3], loaded=2 + m.CREDIT_RESERVE)
     with pytest.raises(m.ContractError):
-        m.check_credits(events, loaded=2)
+        m.check_credits(events, loaded=2 + m.CREDIT_RESERVE)
 
 
 def test_armed_check_fails_after_window():
--- a/model/tps_model.py
+++ b/model/tps_model.py
@@ -19,6 +19,7 @@
 REINSERT_CYCLES    = 9           # a departed flow is back in the wheel
 FRAME_CYCLES       = 2           # one departure operation per two cycles
 CREDIT_MAX         = 255
+CREDIT_RESERVE     = 2           # a port stops granting at two remaining credits
 SCRUB_FLOWS        = 512
 RESET_INIT_CYCLES  = 160         # flow state sweep after the core reset
 CSR_LATENCY_MAX    = 6           # clk_csr cycles, request to acknowledge
@@ -221,8 +222,8 @@
             held = min(held + 1, CREDIT_MAX)
         else:
             held -= 1
-            if held < 0:
-                raise ContractError(f"departure without credit at {cycle}")
+            if held < CREDIT_RESERVE:
+                raise ContractError(f"departure leaves {held} credits at {cycle}")
 
 
 def check_armed(departures, doorbells, window):
@@ -297,6 +298,7 @@
         self.departures = []
         self.hold_credits = False
         self.grant_next = 0
+        self.pulses = 0
 
     # flow control
     def rate(self, ident, interval, work_conserving=False):
@@ -362,7 +364,7 @@
         return None
 
     def _grant(self):
-        if self.credits == 0:
+        if self.credits <= CREDIT_RESERVE:
             return
         due = [i for i, p in enumerate(self.slices)
                if p.tokens == 0 and self._due_head(p) is not None]
@@ -409,7 +411,13 @@
             self.departures.append((self.now, ident))
             self.outstanding.append(self.now + self.credit_latency)
 
+    def credit_pulse(self):
+        """A credit pulse in this cycle. The grant reads the count before it."""
+        self.pulses += 1
+
     def _return_credits(self):
+        self.credits = min(self.credits + self.pulses, CREDIT_MAX)
+        self.pulses = 0
         if self.hold_credits:
             return
         if self.outstanding and self.outstanding[0] <= self.now:
--- a/rtl/tps_port_arbiter.sv
+++ b/rtl/tps_port_arbiter.sv
@@ -82,9 +82,9 @@
   // ----------------------------------------------------------------------------
 
   // Stall compare
-  // Kept as a small gate on the counter bits because the respin moves the stall
-  // to two remaining credits with a metal-only change.
-  assign credit_ok = |credit_count[CREDIT_WIDTH-1:2] | credit_count[1] | credit_count[0];
+  // Two credits stay in reserve for the stage that the DMA engine's next
+  // stepping adds to its credit return.
+  assign credit_ok = |credit_count[CREDIT_WIDTH-1:2] | (credit_count[1] & credit_count[0]);
 
   always_comb begin
     for (int slice = 0; slice < SLICES_PER_PORT; slice++) begin
--- a/tb/tps_tb.sv
+++ b/tb/tps_tb.sv
@@ -39,7 +39,7 @@
   localparam int  SELECT_TO_DEPART   = 38;
 
   // Remaining credits at which a port stops granting tokens
-  localparam int  CREDIT_RESERVE     = 0;
+  localparam int  CREDIT_RESERVE     = 2;
 
   // Assumed bounds: a credit pulse at the pin to the selection that its token
   // allows (pin register, counter, both registers at the partition edge, the
@@ -374,8 +377,8 @@
 
     if (credit_on[p]) begin
       credit_avail[p]--;
-      if (credit_avail[p] < 0)
-        fail($sformatf("port %0d departure of flow %03h without credit", p, f));
+      if (credit_avail[p] < CREDIT_RESERVE)
+        fail($sformatf("port %0d departure of flow %03h leaves %0d credits", p, f, credit_avail[p]));
     end
 
     // Spacing of due departures
@@ -1472,7 +1475,7 @@
     int     first;
 
     set_watchdog(40000);
-    bring_up(128, 1);
+    bring_up(128, 1 + CREDIT_RESERVE);
     dma_latency[0] = 24;
     dma_latency[1] = 20;
     early_frames();
@@ -1564,7 +1567,7 @@
     int start;
 
     f = fid(k, 40);
-    credit_load(p, 1);
+    credit_load(p, 1 + CREDIT_RESERVE);
     flow_rate(f, 1'b0, units(4.0));
     rates_settle();
     flow_arm(f);
@@ -1631,8 +1634,9 @@
     dma_hold[0] = 1'b1;
     dma_hold[1] = 1'b1;
     wait_cycles(5000);
-    if (dma_outstanding[0] != 32 || dma_outstanding[1] != 32)
-      fail($sformatf("stall: %0d and %0d credits out, 32 expected", dma_outstanding[0], dma_outstanding[1]));
+    if (dma_outstanding[0] != 32 - CREDIT_RESERVE || dma_outstanding[1] != 32 - CREDIT_RESERVE)
+      fail($sformatf("stall: %0d and %0d credits out, %0d expected", dma_outstanding[0], dma_outstanding[1],
+                     32 - CREDIT_RESERVE));
     foreach (track_list[i])
       after[track_list[i]] = dep_count[track_list[i]];
     dma_hold[0] = 1'b0;
@@ -3050,6 +3054,8 @@
     order_search();
   endtask
 
+  `include "tps_tb_stall.svh"
+
   // ----------------------------------------------------------------------------
   // Main
   // ----------------------------------------------------------------------------
@@ -3143,7 +3149,7 @@
       "pacing":   fork test_pacing(); join
       "hazards":  fork test_hazards(); join
       "early":    fork test_early(); join
-      "credit":   fork test_credit(); join
+      "credit":   fork begin test_credit(); test_stall(); end join
       "wrap":     fork test_wrap(); join
       "slow":     fork test_slow(); join
       "resets":   fork test_resets(); join
--- a/tb/tps_tb_stall.svh
+++ b/tb/tps_tb_stall.svh
@@ -0,0 +1,128 @@
+// ------------------------------------------------------------------------------
+// tps_tb_stall.svh
+// Respin testbench cases: departure stall at two credits
+// ------------------------------------------------------------------------------
+
+  // ----------------------------------------------------------------------------
+  // stall: two credits held back on each port
+  // ----------------------------------------------------------------------------
+
+  // Departures while the port holds count credits and the DMA model returns none
+  task automatic stall_count(input int p, input int count);
+    longint previous;
+    int     expected;
+    int     left;
+
+    previous = port_deps[p];
+    expected = (count > CREDIT_RESERVE) ? count - CREDIT_RESERVE : 0;
+    left     = (count > CREDIT_RESERVE) ? CREDIT_RESERVE : count;
+    credit_load(p, count);
+    wait_cycles(150);
+    $display("stall: port %0d loaded with %0d credits, %0d departures", p, count, port_deps[p] - previous);
+    if (port_deps[p] - previous != expected)
+      fail($sformatf("port %0d loaded with %0d credits made %0d departures, %0d expected",
+                     p, count, port_deps[p] - previous, expected));
+    reg_expect(ADDR_CREDIT0 + p, 32'h100 | left, 32'hFFFF_FFFF);
+  endtask
+
+  // A credit pulse swept in single cycles across a load of three credits, so
+  // that it meets the load, the grant that takes the counter to two, and the
+  // stall that follows. Returns are held: every pulse that counts gives one
+  // departure more, and the counter ends at two whatever the pulse's cycle.
+  // A pulse whose token is still out at the load is charged to the load.
+  task automatic stall_pulse_sweep(input int p);
+    logic [31:0] data;
+    longint      previous;
+    longint      pulse_cycle;
+    int          made;
+    int          lost;
+    int          first_lost;
+    int          last_lost;
+
+    lost       = 0;
+    first_lost = -1;
+    last_lost  = -1;
+    for (int k = 0; k < 64; k++) begin
+      previous = port_deps[p];
+      fork
+        credit_load(p, 3);
+        begin
+          @(posedge csr_req);
+          repeat (k) @(posedge clk_core);
+          inject_credit[p] <= 1'b1;
+          @(posedge clk_core);
+          pulse_cycle = cycle;
+          inject_credit[p] <= 1'b0;
+        end
+      join
+      wait_cycles(120);
+      made = int'(port_deps[p] - previous);
+      reg_read(ADDR_CREDIT0 + p, data);
+      if (data != 32'h102)
+        fail($sformatf("port %0d: pulse %0d cycles into a load of 3 left CREDIT%0d at %08h", p, k, p, data));
+      if (made == 1) begin
+        lost++;
+        if (first_lost < 0)
+          first_lost = k;
+        last_lost = k;
+        if (pulse_cycle > csr_ack_cycle)
+          fail($sformatf("port %0d: pulse after the acknowledge of a load lost (offset %0d)", p, k));
+      end else if (made != 2) begin
+        fail($sformatf("port %0d: load of 3 and one pulse %0d cycles into it made %0d departures", p, k, made));
+      end
+    end
+    // A pulse is lost to the load in the load's cycle, or while the token it
+    // allowed is on its way to a departure: one run of offsets, at most the
+    // pulse-to-selection and selection-to-port cycles, the load's own cycle
+    // and one more across a change of the synchroniser's sampling phase
+    $display("stall: port %0d, %0d of 64 pulses taken by the load (offsets %0d to %0d)", p, lost,
+             first_lost, last_lost);
+    if (lost > CREDIT_TO_SELECT + SELECT_TO_PORT + 2)
+      fail($sformatf("port %0d: %0d pulses lost to loads", p, lost));
+    if (lost > 0 && last_lost - first_lost + 1 != lost)
+      fail($sformatf("port %0d: pulses lost at offsets %0d to %0d, not in one run", p, first_lost, last_lost));
+  endtask
+
+  task automatic test_stall();
+    int     f [2];
+    longint returned;
+
+    set_watchdog(120000);
+    wait_init();
+    lost_on = 1'b0;
+    f[0] = fid(1, 60);
+    f[1] = fid(6, 60);
+
+    // Always due flows on both ports, returns held
+    for (int p = 0; p < 2; p++) begin
+      dma_hold[p] = 1'b1;
+      flow_rate(f[p], 1'b0, units(4.0));
+    end
+    rates_settle();
+    for (int p = 0; p < 2; p++)
+      flow_arm(f[p]);
+    transfers_done();
+
+    // One, two and three credits left
+    for (int p = 0; p < 2; p++)
+      for (int count = 1; count <= 4; count++)
+        stall_count(p, count);
+
+    // Pulses at the threshold
+    stall_pulse_sweep(0);
+
+    // Every held credit comes back on top of the two kept
+    for (int p = 0; p < 2; p++) begin
+      flow_disarm(f[p]);
+      transfers_done();
+      wait_cycles(100);
+      returned = dma_returned[p];
+      dma_hold[p] = 1'b0;
+      wait_dma_idle(p);
+      wait_cycles(100);
+      returned = dma_returned[p] - returned;
+      $display("stall: port %0d got %0d held credits back", p, returned);
+      reg_expect(ADDR_CREDIT0 + p, 32'h100 | ((CREDIT_RESERVE + returned > 255) ? 255 : CREDIT_RESERVE + returned),
+                 32'hFFFF_FFFF);
+    end
+  endtask
