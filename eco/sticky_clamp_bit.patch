--- a/constraints/tps_top/func.sdc
+++ b/constraints/tps_top/func.sdc
@@ -22,14 +22,13 @@
 set_case_analysis 0 [get_ports scan_mode]
 set_case_analysis 0 [get_ports scan_en]
 
-# Each slice ties its reserved read-data bits and its reserved status bit low
-# in this revision (tie cells, which its timing view leaves without an arc),
-# so the top's boundary registers for them hold a constant
+# Each slice ties its reserved read-data bits low (tie cells, which its timing
+# view leaves without an arc), so the top's boundary registers for them hold a
+# constant. The reserved status port carries the sticky clamp bit.
 set reserved_pins {}
 for {set bit 20} {$bit < 32} {incr bit} {
     lappend reserved_pins "u_slice*/cfg_rdata\[$bit\]"
 }
-lappend reserved_pins u_slice*/cfg_status_rsvd
 set_case_analysis 0 [get_pins $reserved_pins]
 
 # ------------------------------------------------------------------------------
--- a/constraints/tps_top/shift.sdc
+++ b/constraints/tps_top/shift.sdc
@@ -23,14 +23,13 @@
 # The tester holds both resets inactive through shift and capture
 set_case_analysis 1 [get_ports {rst_core_n rst_csr_n}]
 
-# Each slice ties its reserved read-data bits and its reserved status bit low
-# in this revision (tie cells, which its timing view leaves without an arc),
-# so the top's boundary registers for them hold a constant
+# Each slice ties its reserved read-data bits low (tie cells, which its timing
+# view leaves without an arc), so the top's boundary registers for them hold a
+# constant. The reserved status port carries the sticky clamp bit.
 set reserved_pins {}
 for {set bit 20} {$bit < 32} {incr bit} {
     lappend reserved_pins "u_slice*/cfg_rdata\[$bit\]"
 }
-lappend reserved_pins u_slice*/cfg_status_rsvd
 set_case_analysis 0 [get_pins $reserved_pins]
 
 # ------------------------------------------------------------------------------
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -183,6 +183,39 @@
 
 
 # ------------------------------------------------------------------------------
+# Sticky clamp bit
+# ------------------------------------------------------------------------------
+
+def test_clamp_bit_set_held_and_cleared():
+    status = m.ClampStatus()
+    assert not status.step()
+    clamped = m.placement(m.units(200_000), 0)[2]
+    assert clamped
+    assert status.step(clamp=clamped)
+    assert status.step()
+    assert status.step(write=0)
+    assert status.step(write=0xFFFF_FFFB)
+    assert not status.step(write=m.STATUS_CLAMP)
+    assert not status.step()
+
+
+def test_clamp_wins_over_clear_in_one_cycle():
+    status = m.ClampStatus()
+    status.step(clamp=True)
+    assert status.step(clamp=True, write=m.STATUS_CLAMP)
+    assert not status.step(write=m.STATUS_CLAMP)
+    assert status.step(clamp=True, write=m.STATUS_CLAMP)
+
+
+def test_clamp_bit_after_core_reset():
+    status = m.ClampStatus()
+    status.step(clamp=True)
+    assert not status.step(reset=True)
+    assert not status.step(clamp=True, reset=True)
+    assert not status.step()
+
+
+# ------------------------------------------------------------------------------
 # Checks fail on bad traces
 # ------------------------------------------------------------------------------
 
--- a/model/tps_model.py
+++ b/model/tps_model.py
@@ -436,6 +436,32 @@
                    if start <= t < stop and (part is None or (f >> 9) & 3 == part))
 
 
+# ------------------------------------------------------------------------------
+# Sticky clamp bit
+# ------------------------------------------------------------------------------
+
+STATUS_CLAMP = 1 << 2
+
+
+class ClampStatus:
+    """SLICEk_STATUS bit 2, one value per cycle.
+
+    A clamp sets the bit, a write of 1 to it clears it, and a clamp in the
+    cycle of the write wins. A core reset clears it.
+    """
+
+    def __init__(self):
+        self.value = False
+
+    def step(self, clamp=False, write=None, reset=False):
+        if reset:
+            self.value = False
+        else:
+            clear = write is not None and bool(write & STATUS_CLAMP)
+            self.value = clamp or (self.value and not clear)
+        return self.value
+
+
 def expected_order(flows):
     """Due flows of one slice leave by slot, and in list order within a slot.
 
--- a/rtl/tps_slice.sv
+++ b/rtl/tps_slice.sv
@@ -277,8 +277,8 @@
     logic        splice_event;
     logic        spill_late_event;
     logic        scrub_pass_event;
-    // The clamp event has no load in this revision. It is kept so that the
-    // sticky clamp status bit of the next revision can tap it in metal.
+    // The clamp event keeps its name on the base layout, where the sticky
+    // clamp status bit is connected to it in metal
     (* keep *)
     logic        clamp_event;
     logic        offer_valid;
@@ -363,6 +363,28 @@
     );
 
     // ==========================================================================
+    // Sticky clamp status
+    // ==========================================================================
+
+    // SLICEk_STATUS bit 2, which the top reads from cfg_status_rsvd. A clamp
+    // in the cycle of a write of 1 sets the bit. The logic is kept to one flop
+    // and a few gates because it is built from spare cells of the base layout.
+    logic status_clear;
+    logic status_clamp;
+
+    assign status_clear = cfg_valid_q && cfg_write_q && (cfg_addr_q == 4'h0) && cfg_wdata_q[2];
+
+    always_ff @(posedge clk_core) begin
+        if (rst) begin
+            status_clamp <= 1'b0;
+        end else begin
+            status_clamp <= clamp_event || (status_clamp && !status_clear);
+        end
+    end
+
+    assign cfg_status_rsvd = status_clamp;
+
+    // ==========================================================================
     // Output registers
     // ==========================================================================
 
@@ -390,9 +412,8 @@
 
     assign cfg_rdata = cfg_read_value;
 
-    // reserved status bit and scan outputs until scan insertion
-    assign cfg_status_rsvd = 1'b0;
-    assign scan_out        = 4'd0;
+    // scan outputs until scan insertion
+    assign scan_out = 4'd0;
 
 `ifndef SYNTHESIS
     // ==========================================================================
@@ -448,6 +469,48 @@
                         relink_commit, u_core.commit.flow, COMMIT_CYCLES,
                         selected_relinks[COMMIT_CYCLES], selected_flow[COMMIT_CYCLES]);
     end
+
+    // ==========================================================================
+    // Sticky clamp assertion
+    // ==========================================================================
+
+    // The bit at the port against the core reset, clamp and clearing write of
+    // the cycle before. The clearing write is decoded from the status strobe
+    // of the register block, not from status_clear.
+    logic clamp_clear;
+    logic reset_before;
+    logic clamp_before;
+    logic clear_before;
+    logic status_before;
+    logic status_expected;
+    logic clamp_met_clear;
+    int   clamp_clear_count = 0;
+
+    assign clamp_clear     = u_regs.write_status && cfg_wdata_q[2];
+    assign status_expected = !reset_before && (clamp_before || (status_before && !clear_before));
+    assign clamp_met_clear = reset_seen && !reset_before && clamp_before && clear_before;
+
+    always @(posedge clk_core) begin
+        reset_before      <= rst;
+        clamp_before      <= clamp_event;
+        clear_before      <= clamp_clear;
+        status_before     <= cfg_status_rsvd;
+        clamp_clear_count <= clamp_clear_count + int'(clamp_met_clear);
+    end
+
+    // Set wins: a clamp in the cycle of a clearing write leaves the bit set.
+    // Each such cycle is reported with its count, so the run log shows that
+    // the bench reached it.
+    always @(posedge clk_core) begin
+        sticky_clamp: assert (!reset_seen || cfg_status_rsvd == status_expected) begin
+            if (clamp_met_clear)
+                $display("%m: clamp and clearing write in one cycle, bit kept (%0d so far)",
+                         clamp_clear_count + 1);
+        end else begin
+            $error("sticky clamp: bit %b after core reset %b, clamp %b, clearing write %b and bit %b",
+                   cfg_status_rsvd, reset_before, clamp_before, clear_before, status_before);
+        end
+    end
 `endif
 
 endmodule
--- a/tb/tps_tb.sv
+++ b/tb/tps_tb.sv
@@ -2003,8 +2003,9 @@
     $display("slow: second departures %0d, %0d and %0d cycles after the first",
              last_dep[a] - da, last_dep[b] - db, last_dep[c] - dc);
 
+    // Flows a and e were clamped, b only with 128 wheel slots
     for (int k = 0; k < 8; k++)
-      reg_expect(slice_status(k), 32'h100, 32'h107);
+      reg_expect(slice_status(k), (k == 1 || k == 3) ? 32'h104 : 32'h100, (k == 2) ? 32'h103 : 32'h107);
   endtask
 
   // ----------------------------------------------------------------------------
@@ -3055,6 +3056,7 @@
   endtask
 
   `include "tps_tb_stall.svh"
+  `include "tps_tb_clamp.svh"
 
   // ----------------------------------------------------------------------------
   // Main
@@ -3153,7 +3155,7 @@
       "wrap":     fork test_wrap(); join
       "slow":     fork test_slow(); join
       "resets":   fork test_resets(); join
-      "csr":      fork test_csr(); join
+      "csr":      fork begin test_csr(); test_clamp(); end join
       "sweep":    fork test_sweep(); join
       "upkeep":   fork test_upkeep(); join
       "order":    fork test_order(); join
--- a/tb/tps_tb_clamp.svh
+++ b/tb/tps_tb_clamp.svh
@@ -0,0 +1,176 @@
+// ------------------------------------------------------------------------------
+// tps_tb_clamp.svh
+// Respin testbench cases: sticky clamp bit of SLICEk_STATUS
+// ------------------------------------------------------------------------------
+
+  // ----------------------------------------------------------------------------
+  // clamp: SLICEk_STATUS bit 2
+  // ----------------------------------------------------------------------------
+
+  localparam logic [31:0] STATUS_CLAMP       = 32'h4;
+  localparam logic [31:0] STATUS_CLAMP_MASK  = 32'hFFFF_FFF4;
+  localparam real         CLAMP_INTERVAL     = 200000.0;
+  localparam int          CLAMP_SWEEP_STEPS  = 64;
+
+  int clamp_used [8];
+
+  task automatic clamp_departure(input int f);
+    int waited;
+    waited = 0;
+    while (dep_count[f] == 0) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 2000)
+        fail($sformatf("flow %03h did not depart", f));
+    end
+    // The clamp is committed at most 9 cycles after the selection
+    wait_cycles(9);
+  endtask
+
+  // The first departure of a flow with an interval past the coarse horizon
+  // (at either wheel size) is clamped
+  task automatic clamp_once(input int k);
+    int f;
+    f = fid(k, 256 + clamp_used[k]);
+    clamp_used[k]++;
+    flow_start(f, 1'b0, CLAMP_INTERVAL);
+    transfers_done();
+    clamp_departure(f);
+  endtask
+
+  task automatic clamp_expect(input int k, input bit set);
+    reg_expect(slice_status(k), STATUS_READY | (set ? STATUS_CLAMP : 32'h0), STATUS_CLAMP_MASK);
+  endtask
+
+  // A clamp swept in single cycles across a write of 1 to the bit. The write's
+  // request and the clamp's doorbell count from one clk_csr edge, so the
+  // clamp moves about a cycle per step against the write, and the two leads
+  // put the write in either frame phase. Neither cycle is visible at the
+  // pins, so each outcome is held to the bounds that the departure gives: a
+  // clamp before the request must be cleared and one after the acknowledge
+  // kept.
+  task automatic clamp_sweep(input int k);
+    logic [31:0] data;
+    longint      request_cycle;
+    int          f;
+    int          kept;
+    int          cleared;
+    int          gap_pct;
+
+    for (int l = 0; l < 2 * CLAMP_SWEEP_STEPS; l++)
+      flow_rate(fid(k, 320 + l), 1'b0, units(CLAMP_INTERVAL));
+    rates_settle();
+    gap_pct    = db_gap_pct;
+    db_gap_pct = 0;
+
+    for (int lead = 0; lead < 2; lead++) begin
+      kept    = 0;
+      cleared = 0;
+      for (int step = 0; step < CLAMP_SWEEP_STEPS; step++) begin
+        f = fid(k, 320 + lead * CLAMP_SWEEP_STEPS + step);
+        @(posedge clk_csr);
+        fork
+          begin
+            repeat (4 + lead) @(posedge clk_csr);
+            reg_write(slice_status(k), STATUS_CLAMP);
+          end
+          begin
+            @(posedge csr_req);
+            request_cycle = cycle;
+          end
+          begin
+            repeat (step) @(posedge clk_core);
+            flow_arm(f);
+          end
+        join
+        clamp_departure(f);
+        reg_read(slice_status(k), data);
+        if (trace)
+          $display("%0d clamp sweep lead %0d step %0d request %0d departure %0d acknowledge %0d reads %08h",
+                   cycle, lead, step, request_cycle, last_dep[f], csr_ack_cycle, data);
+        if (data[2]) begin
+          kept++;
+          if (last_dep[f] + 9 < request_cycle)
+            fail($sformatf("slice %0d: clamp before a clear's request kept (departure %0d, request %0d)",
+                           k, last_dep[f], request_cycle));
+        end else begin
+          cleared++;
+          if (last_dep[f] - DEPART_LATENCY_MAX > csr_ack_cycle)
+            fail($sformatf("slice %0d: clamp after a clear's acknowledge lost (departure %0d, acknowledge %0d)",
+                           k, last_dep[f], csr_ack_cycle));
+        end
+      end
+      $display("clamp: slice %0d, lead %0d, %0d clamps cleared and %0d kept", k, lead, cleared, kept);
+      if (kept == 0 || cleared == 0)
+        fail($sformatf("slice %0d: the sweep did not place clamps on both sides of the clear (lead %0d)", k, lead));
+    end
+    db_gap_pct = gap_pct;
+  endtask
+
+  task automatic test_clamp();
+    set_watchdog(150000);
+    lost_on = 1'b0;
+    credit_load(0, 128);
+    credit_load(1, 128);
+
+    // Clear after reset, set by a clamp in its own slice only
+    for (int k = 0; k < 8; k++)
+      clamp_expect(k, 1'b0);
+    clamp_once(0);
+    clamp_once(5);
+    for (int k = 0; k < 8; k++)
+      clamp_expect(k, k == 0 || k == 5);
+
+    // Held, and untouched by writes of 0 and by a write of 1 to another slice
+    wait_cycles(3000);
+    clamp_expect(0, 1'b1);
+    reg_write(slice_status(0), ~STATUS_CLAMP);
+    clamp_expect(0, 1'b1);
+    reg_write(slice_status(0), 32'h0);
+    clamp_expect(0, 1'b1);
+    reg_write(slice_status(1), STATUS_CLAMP);
+    clamp_expect(0, 1'b1);
+    clamp_expect(1, 1'b0);
+
+    // Untouched by a write of 1 to bit 2 at the slice's other addresses
+    reg_write(slice_scrub(0), SCRUB_RESET | STATUS_CLAMP);
+    reg_write(slice_status(0) + 2, 32'hFFFF_FFFF);
+    reg_write(slice_status(0) + 15, 32'hFFFF_FFFF);
+    clamp_expect(0, 1'b1);
+    reg_write(slice_scrub(0), SCRUB_RESET);
+
+    // Cleared by a write of 1, and set again by the next clamp
+    reg_write(slice_status(0), STATUS_CLAMP);
+    clamp_expect(0, 1'b0);
+    clamp_expect(5, 1'b1);
+    reg_write(slice_status(5), 32'hFFFF_FFFF);
+    clamp_expect(5, 1'b0);
+    clamp_once(0);
+    clamp_expect(0, 1'b1);
+    wait_cycles(500);
+    clamp_expect(0, 1'b1);
+
+    // A clamp and a clear in one cycle
+    clamp_sweep(0);
+    reg_write(slice_status(0), STATUS_CLAMP);
+    clamp_expect(0, 1'b0);
+
+    // Read in the first cycle after each reset: a core reset clears the bit,
+    // a register-port reset alone keeps it
+    clamp_once(3);
+    clamp_expect(3, 1'b1);
+    core_reset(16);
+    reg_expect(slice_status(3), 32'h0, STATUS_CLAMP);
+    wait_init();
+    credit_load(0, 128);
+    credit_load(1, 128);
+    clamp_expect(3, 1'b0);
+    clamp_once(3);
+    csr_reset(4);
+    reg_expect(slice_status(3), STATUS_CLAMP, STATUS_CLAMP);
+    both_reset(16, 4);
+    reg_expect(slice_status(3), 32'h0, STATUS_CLAMP);
+    wait_init();
+    for (int k = 0; k < 8; k++)
+      clamp_expect(k, 1'b0);
+  endtask
