diff -ru a/tb/gaillardia_pcs_tb.sv b/tb/gaillardia_pcs_tb.sv
--- a/tb/gaillardia_pcs_tb.sv
+++ b/tb/gaillardia_pcs_tb.sv
@@ -850,9 +850,9 @@
   // in that time returns PRBS_CONTROL to zero, so no lane may send the
   // pattern once the unit leaves reset. The two attempts stop the clock in
   // apb_clk cycles of opposite parity after the last APB release, so that one
-  // of them finds the crossing at rest. The transmit unit does not restart
-  // while apb_rst_n is low (an open finding of the interface), so the rise of
-  // tx_cw_ready is not checked until apb_rst_n rises.
+  // of them finds the crossing at rest. The transmit unit leaves reset 120 ns
+  // after apb_rst_n falls, so the reset interval and lane map may apply from
+  // pair 0 or from the next interval.
   task automatic stop_tx_clock_in_reset(int attempt);
     u_rx_check.open_window(2);
     prbs_tx = 4'hf;
@@ -873,13 +873,10 @@
     $display("  tx_clk stopped 7 ns after apb_clk edge %0d of the last APB release", apb_edges - apb_released);
     wait_ns(5.0);
     apb_rst_n = 1'b0;
-    map_old = 8'he4;
-    map_between = map_old;
-    map_new = 8'he4;
+    reset_configuration_arrives($realtime);
     wait_ns(60.0);
     tx_stopped = 0;
     wait_ns(60.0);
-    u_encoder.ready_rise_waived = 1;
     tx_rst_n = 1'b1;
     prbs_watch = 1;
     wait_ns(300.0);
@@ -887,13 +884,82 @@
     assert_tx_unit("tx");
     wait_ns(50.0);
     apb_rst_n = 1'b1;
-    u_encoder.ready_rise_waived = 0;
     repeat (6) @(posedge apb_clk);
-    u_apb.expect_write(REG_INTERVAL, interval_pairs / 8, 1'b0, "MARKER_INTERVAL after the APB reset");
+    u_apb.expect_write(REG_INTERVAL, 32 / 8, 1'b0, "MARKER_INTERVAL after the APB reset");
+    set_interval(32);
     wait_ns(400.0);
     tx_rst_n = 1'b1;
   endtask
 
+  // The reset interval and lane map, which reach every domain within 200 ns
+  // of apb_rst_n falling and are applied like a write.
+  task automatic reset_configuration_arrives(realtime fell);
+    change_interval(4096, fell);
+    map_old = map_new;
+    map_between = map_old;
+    map_new = 8'he4;
+    map_written = fell;
+  endtask
+
+  // ------------------------------------------------------------------ transmit restart in an APB reset
+  // A transmit unit released while apb_rst_n is low restarts with the reset
+  // configuration. The register block is held 250 ns before the release, so
+  // that the reset values have arrived, and 1.3 us after it, so that a lane
+  // still on the run's interval would have sent its next marker. The lanes
+  // return to 32 pairs over a core reset, so that the receive lanes also
+  // search again at that interval.
+  task automatic restart_in_apb_reset(string pin);
+    int starts;
+    int accepted;
+    realtime released;
+    u_rx_check.open_window(2);
+    #(random_time(0.8));
+    assert_tx_unit(pin);
+    wait_ns(20.0);
+    @(posedge apb_clk);
+    #(random_time(9.0));
+    apb_rst_n = 1'b0;
+    set_interval(4096);
+    map_old = 8'he4;
+    map_between = map_old;
+    map_new = 8'he4;
+    wait_ns(250.0 + random_time(20.0));
+    starts = u_start_check.starts;
+    accepted = accepted_id.size();
+    if (pin == "core")
+      core_rst_n = 1'b1;
+    else
+      tx_rst_n = 1'b1;
+    released = $realtime;
+    while (u_start_check.starts == starts && $realtime < released + 1000.0)
+      @(posedge tx_clk);
+    compared("restart_in_apb_reset");
+    if (u_start_check.starts == starts)
+      fail($sformatf("the lanes do not start within 1000 ns of %s_rst_n rising while apb_rst_n is low", pin));
+    else
+      $display("  lanes start %0.1f ns after %s_rst_n rises with apb_rst_n low", $realtime - released, pin);
+    wait_ns(1300.0);
+    compared("restart_in_apb_reset");
+    if (accepted_id.size() < accepted + 32)
+      fail($sformatf("%0d pairs taken in 1.3 us after the lanes start with apb_rst_n low", accepted_id.size() - accepted));
+    for (int lane = 0; lane < LANES; lane++) begin
+      compared("restart_in_apb_reset");
+      if (u_tx_check.seen_epoch != tx_epoch || u_tx_check.interval[lane] != 0 || u_tx_check.data_count[lane] < 1000)
+        fail($sformatf("lane %0d is in interval %0d after %0d data words, not in the first interval of 4096 pairs",
+                       lane, u_tx_check.interval[lane], u_tx_check.data_count[lane]));
+    end
+    assert_tx_unit("core");
+    wait_ns(20.0);
+    apb_rst_n = 1'b1;
+    repeat (6) @(posedge apb_clk);
+    u_apb.expect_write(REG_INTERVAL, 32 / 8, 1'b0, "MARKER_INTERVAL after the APB reset");
+    set_interval(32);
+    wait_ns(400.0);
+    core_rst_n = 1'b1;
+    wait_synced(4, TX_RECOVERY * interval_ns(), $sformatf("recovery after a restart with apb_rst_n low (%s)", pin));
+    u_rx_check.close_window();
+  endtask
+
   // ------------------------------------------------------------------ run: transmit reset
   task automatic run_reset_tx();
     $display("RUN reset_tx: tx_rst_n alone in mid-traffic with the encoder resuming in mid-pair,");
@@ -934,13 +1000,13 @@
       if (u_encoder.discarded == discarded_before)
         fail("no beat was discarded after the transmit reset, so the encoder did not resume in mid-pair");
     end
+    restart_in_apb_reset("core");
     for (int attempt = 0; attempt < 2; attempt++)
       stop_tx_clock_in_reset(attempt);
     wait_synced(4, TX_RECOVERY * interval_ns(), "recovery after tx_clk stopped in reset");
     u_rx_check.close_window();
     expect_reset_status(6'h00, "after the transmit resets");
     wait_delivered(20, 2000.0);
-    $display("  tx_cw_ready rises not checked after %0d releases with apb_rst_n low", u_encoder.waived_rises);
     require("ready_in_reset");
     require("ready_rise");
     require("apb_after_reset");
@@ -951,6 +1017,7 @@
     require("prbs_cleared_in_reset");
     require("tx_prbs_words");
     require("lane_map_timing");
+    require("restart_in_apb_reset");
   endtask
 
   // ------------------------------------------------------------------ run: receive resets
@@ -972,6 +1039,7 @@
       u_apb.expect_read(counter_address(lane, CNT_SYMBOL), 32'd3, 32'hffff_ffff, 1'b0, "SYMBOL_ERRORS before the resets");
 
     for (int lane = 0; lane < LANES; lane++) begin
+      realtime fell;
       wait_delivered(8 + random_below(20), 4000.0);
       u_rx_check.open_window(1);
       // a clear that meets the reset on odd lanes
@@ -979,6 +1047,7 @@
         clear_counter(lane, CNT_SYMBOL);
       #(random_time(1.2));
       set_rx_reset(lane, 1'b0);
+      fell = $realtime;
       wait_ns(250.0);
       expect_reset_status(6'(1 << (2 + lane)), $sformatf("with rx_rst_n%0d held", lane));
       expect_status(4'hf & ~(4'h1 << lane), 1'b0, 1'b0);
@@ -998,7 +1067,7 @@
       @(posedge apb_clk);
       #(random_time(9.5));
       set_rx_reset(lane, 1'b1);
-      reads_after_rx_reset(lane, 3, $realtime);
+      reads_after_rx_reset(lane, 3, fell, $realtime);
       wait_synced(4, RX_RECOVERY * interval_ns(), $sformatf("recovery after rx_rst_n%0d", lane));
       u_rx_check.close_window();
     end
@@ -1023,15 +1092,20 @@
     require("apb_after_reset");
     require("recovery");
     require("reads_after_reset");
+    require("status_after_reset");
     require("other_lane_counters");
   endtask
 
   // ------------------------------------------------------------------ reads after a receive reset
   // From the first cycle after the pin rises, and for 200 ns, a read may be
-  // refused with zero, or return the count from before the reset (an open
-  // finding of the interface) or the count after it. From 200 ns on it
-  // returns no count from before the reset. Lanes not yet reset keep theirs.
-  task automatic reads_after_rx_reset(int lane, bit [31:0] count_before, realtime released);
+  // refused with zero or answered. An answer gives the count or status as it
+  // stood at most 200 ns earlier, so the count from before the reset is
+  // allowed only up to STALE_LIMIT after the pin fell, which the reset here
+  // far exceeds, and the lane cannot lock or align again so soon. From 200 ns
+  // on the count is zero. Lanes not yet reset keep theirs.
+  localparam realtime STALE_LIMIT = 200.0 + 8.0 * 256.0 / 212.5;
+
+  task automatic reads_after_rx_reset(int lane, bit [31:0] count_before, realtime fell, realtime released);
     bit [31:0] value;
     bit error;
     int refused = 0;
@@ -1046,13 +1120,24 @@
       if (!error && value != count_before && value != 0)
         fail($sformatf("SYMBOL_ERRORS of lane %0d reads %0d %0.0f ns after its receive reset, neither %0d nor 0", lane,
                        value, u_apb.completed_at - released, count_before));
+      if (!error && value == count_before && count_before != 0 && u_apb.completed_at - fell > STALE_LIMIT)
+        fail($sformatf("SYMBOL_ERRORS of lane %0d reads %0d, its count from before a reset of %0.0f ns, %0.0f ns after the release",
+                       lane, value, released - fell, u_apb.completed_at - released));
       refused += int'(error);
       stale += int'(!error && value == count_before && count_before != 0);
       cleared += int'(!error && value == 0);
+      u_apb.read(REG_STATUS, value, error);
+      compared("status_after_reset");
+      if (error)
+        fail("STATUS refused after a receive reset");
+      else if ((value[lane] || value[4]) && u_apb.completed_at - fell > STALE_LIMIT)
+        fail($sformatf("STATUS reads 0x%08h %0.0f ns after the receive reset of lane %0d, locked or aligned as before the reset",
+                       value, u_apb.completed_at - released, lane));
     end
     $display("  reads of lane %0d in the first 170 ns after its reset: %0d refused, %0d from before, %0d zero", lane,
              refused, stale, cleared);
-    wait_ns(released + 200.0 - $realtime);
+    if ($realtime < released + 200.0)
+      wait_ns(released + 200.0 - $realtime);
     u_apb.expect_read(counter_address(lane, CNT_SYMBOL), 32'h0, 32'hffff_ffff, 1'b0,
                       "SYMBOL_ERRORS 200 ns after a receive reset");
     compared("reads_after_reset");
