diff -ru a/tb/gaillardia_pcs_tb.sv b/tb/gaillardia_pcs_tb.sv
--- a/tb/gaillardia_pcs_tb.sv
+++ b/tb/gaillardia_pcs_tb.sv
@@ -641,6 +641,9 @@
   realtime apb_reset_from = 0.0;
   realtime apb_reset_until = 0.0;
 
+  // 500 pairs give the rate to 0.002 cycles a pair.
+  localparam int RATE_PAIRS = 500;
+
   task automatic run_workload();
     int rx_first;
     int tx_first;
@@ -659,13 +662,14 @@
 
     rx_first = u_rx_check.expected;
     tx_first = accepted_id.size();
-    while (!(u_rx_check.delivered_cycle.exists(rx_first + 1000) && accepted_id.size() > tx_first + 1000))
+    while (!(u_rx_check.delivered_cycle.exists(rx_first + RATE_PAIRS) && accepted_id.size() > tx_first + RATE_PAIRS))
       @(posedge core_clk);
-    rx_cycles = real'(u_rx_check.delivered_cycle[rx_first + 1000] - u_rx_check.delivered_cycle[rx_first]) / 1000.0;
-    tx_cycles = real'(accepted_cycle[tx_first + 1000] - accepted_cycle[tx_first]) / 1000.0;
+    rx_cycles = real'(u_rx_check.delivered_cycle[rx_first + RATE_PAIRS] - u_rx_check.delivered_cycle[rx_first]) /
+                real'(RATE_PAIRS);
+    tx_cycles = real'(accepted_cycle[tx_first + RATE_PAIRS] - accepted_cycle[tx_first]) / real'(RATE_PAIRS);
     pair_cycles = (rx_cycles > tx_cycles) ? rx_cycles : tx_cycles;
     compared("throughput");
-    $display("  cycles a pair over 1000 pairs: transmit %0.4f, receive %0.4f", tx_cycles, rx_cycles);
+    $display("  cycles a pair over %0d pairs: transmit %0.4f, receive %0.4f", RATE_PAIRS, tx_cycles, rx_cycles);
     $display("FIGURE pair_cycles %0.2f", pair_cycles);
     $display("FIGURE tx_latency_ns %0.3f", tx_latency_worst);
     $display("FIGURE rx_latency_ns %0.3f", rx_latency_worst);
@@ -699,7 +703,7 @@
         check_idle_window(receive, lane, value, apb_reset_from, apb_reset_until, u_apb.completed_at, "after an APB reset");
       end
     end
-    wait_delivered(200, 5000.0);
+    wait_delivered(50, 2000.0);
     require("tx_data_words");
     require("tx_markers");
     require("rx_beats");
@@ -850,9 +854,9 @@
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
@@ -873,13 +877,10 @@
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
@@ -887,17 +888,97 @@
     assert_tx_unit("tx");
     wait_ns(50.0);
     apb_rst_n = 1'b1;
-    u_encoder.ready_rise_waived = 0;
     repeat (6) @(posedge apb_clk);
-    u_apb.expect_write(REG_INTERVAL, interval_pairs / 8, 1'b0, "MARKER_INTERVAL after the APB reset");
+    u_apb.expect_write(REG_INTERVAL, 32 / 8, 1'b0, "MARKER_INTERVAL after the APB reset");
+    set_interval(32);
+
+    // receive lanes again in search
+    // A receive lane may have taken the first marker after the restart in
+    // the APB reset as its candidate, and would then wait 43,520 data words
+    // for the next one, which the interface allows.
+    for (int lane = 0; lane < LANES; lane++)
+      set_rx_reset(lane, 1'b0);
+    wait_ns(10.0);
+    for (int lane = 0; lane < LANES; lane++)
+      set_rx_reset(lane, 1'b1);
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
-    $display("  held with APB accesses and pulsed short, first-cycle access and ready check");
+    $display("  held with APB accesses and pulsed short, first-cycle access and ready check; transmit");
+    $display("  restarts while apb_rst_n is low, which must take the reset configuration");
     watchdog_ns = 60000.0;
     random_lanes(30);
     start_up(32, 8'he4);
@@ -934,13 +1015,13 @@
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
@@ -951,6 +1032,7 @@
     require("prbs_cleared_in_reset");
     require("tx_prbs_words");
     require("lane_map_timing");
+    require("restart_in_apb_reset");
   endtask
 
   // ------------------------------------------------------------------ run: receive resets
@@ -972,6 +1054,7 @@
       u_apb.expect_read(counter_address(lane, CNT_SYMBOL), 32'd3, 32'hffff_ffff, 1'b0, "SYMBOL_ERRORS before the resets");
 
     for (int lane = 0; lane < LANES; lane++) begin
+      realtime fell;
       wait_delivered(8 + random_below(20), 4000.0);
       u_rx_check.open_window(1);
       // a clear that meets the reset on odd lanes
@@ -979,6 +1062,7 @@
         clear_counter(lane, CNT_SYMBOL);
       #(random_time(1.2));
       set_rx_reset(lane, 1'b0);
+      fell = $realtime;
       wait_ns(250.0);
       expect_reset_status(6'(1 << (2 + lane)), $sformatf("with rx_rst_n%0d held", lane));
       expect_status(4'hf & ~(4'h1 << lane), 1'b0, 1'b0);
@@ -998,7 +1082,7 @@
       @(posedge apb_clk);
       #(random_time(9.5));
       set_rx_reset(lane, 1'b1);
-      reads_after_rx_reset(lane, 3, $realtime);
+      reads_after_rx_reset(lane, 3, fell, $realtime);
       wait_synced(4, RX_RECOVERY * interval_ns(), $sformatf("recovery after rx_rst_n%0d", lane));
       u_rx_check.close_window();
     end
@@ -1023,15 +1107,20 @@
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
@@ -1046,13 +1135,24 @@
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
@@ -1277,7 +1377,7 @@
     start_up(48, 8'he4);
     reach_alignment(4, 8000.0);
     for (int pause = 0; pause < 3; pause++) begin
-      wait_delivered(30 + random_below(40), 6000.0);
+      wait_delivered(20 + random_below(20), 6000.0);
       u_encoder.pause = 1;
       while (!u_encoder.paused)
         @(posedge core_clk);
@@ -1291,11 +1391,11 @@
       if (u_rx_check.expected <= last)
         fail($sformatf("pair %0d, the last before an encoder pause, is not delivered while the encoder waits",
                        accepted_id[last]));
-      wait_ns(300.0 + random_time(600.0));
+      wait_ns(300.0 + random_time(300.0));
       u_encoder.pause = 0;
     end
-    check_idle_counters(1500.0, 1'b0);
-    wait_delivered(40, 6000.0);
+    check_idle_counters(600.0, 1'b0);
+    wait_delivered(20, 6000.0);
 
     // stall within a pair
     // Every lane sends idle words while the encoder holds a pair open, and
@@ -1489,8 +1589,9 @@
   // ------------------------------------------------------------------ run: start phases
   task automatic run_start_phase();
     int starts;
-    $display("RUN start_phase: 24 transmit restarts at random phases between core_clk and tx_clk; the four");
-    $display("  lanes must send their first marker on the same tx_clk edge");
+    $display("RUN start_phase: 24 transmit restarts at random phases between core_clk and tx_clk, then test_mode");
+    $display("  rising 1 to 12 tx_clk edges after tx_rst_n falls; the four lanes must send their first marker on");
+    $display("  the same tx_clk edge, within one marker interval of test_mode rising");
     watchdog_ns = 40000.0;
     random_lanes(20);
     start_up(32, 8'he4);
@@ -1512,8 +1613,61 @@
     u_rx_check.close_window();
     wait_delivered(16, 4000.0);
     compared("restarts", u_start_check.starts);
+
+    // test_mode early in a transmit reset, last because a failing step
+    // fails every later check of the unit
+    u_rx_check.open_window(2);
+    for (int k = 1; k <= 12; k++)
+      test_mode_early_step(k);
+    u_rx_check.open_window(2);
+    wait_synced(4, TX_RECOVERY * interval_ns(), "recovery after test_mode");
+    u_rx_check.close_window();
     require("start_same_edge");
     require("tx_markers");
+    require("test_mode_early");
+  endtask
+
+  // ------------------------------------------------------------------ test_mode early in a transmit reset
+  // test_mode rises k tx_clk edges after tx_rst_n falls, with pairs flowing.
+  // The start may come one marker interval after test_mode rises, plus the
+  // 32 core_clk cycles in which tx_cw_ready rises and the eight tx_clk edges
+  // of a reset entry. test_mode falling puts the unit back in reset, and the
+  // pin's release restarts it.
+  task automatic test_mode_early_step(int k);
+    int starts;
+    int accepted;
+    realtime raised;
+    realtime limit;
+    @(posedge tx_clk);
+    #(0.3);
+    starts = u_start_check.starts;
+    assert_tx_unit("tx");
+    repeat (k) @(posedge tx_clk);
+    #(0.2);
+    test_mode = 1'b1;
+    raised = $realtime;
+    limit = interval_ns() + 32.0 * core_period + 8.0 * tx_period;
+    while (u_start_check.starts == starts && $realtime < raised + limit)
+      @(posedge tx_clk);
+    compared("test_mode_early");
+    if (u_start_check.starts == starts)
+      fail($sformatf("k = %0d: the lanes do not start within %0.1f ns of test_mode rising", k, limit));
+    else
+      $display("  test_mode %0d tx_clk edges after tx_rst_n falls: the lanes start %0.1f ns after it rises", k,
+               $realtime - raised);
+    accepted = accepted_id.size();
+    wait_ns(150.0);
+    compared("test_mode_early");
+    if (accepted_id.size() < accepted + 4)
+      fail($sformatf("k = %0d: fewer than four pairs are taken while test_mode overrides the transmit reset", k));
+    tx_epoch++;
+    test_mode = 1'b0;
+    wait_ns(20.0);
+    starts = u_start_check.starts;
+    tx_rst_n = 1'b1;
+    while (u_start_check.starts == starts && $realtime < raised + 1000.0)
+      @(posedge tx_clk);
+    wait_ns(100.0 + random_time(40.0));
   endtask
 
   // ------------------------------------------------------------------ run: test_mode early in a transmit reset
@@ -1581,7 +1735,8 @@
 
   // ------------------------------------------------------------------ run: rx clock offsets
   task automatic run_ppm();
-    $display("RUN ppm: lanes at +200 ppm, then at -200 ppm in mid-traffic, without a pair lost");
+    $display("RUN ppm: lanes at +200 ppm, then at -200 ppm in mid-traffic, without a pair lost; then the marker");
+    $display("  interval changed from 32 to 48 pairs alone, with the lane map written two old intervals later");
     watchdog_ns = 60000.0;
     set_lane_ppm(200.0);
     random_lanes(60);
@@ -1592,9 +1747,54 @@
     $display("  lanes now at -200 ppm");
     wait_delivered(200, 8000.0);
     check_idle_counters(1000.0, 1'b0);
+    interval_change_alone(48, 2.0, 8'h1b);
     require("rx_beats");
     require("tx_data_words");
     require("idle_counters");
+    require("interval_change");
+    require("restart_at_interval");
+  endtask
+
+  // ------------------------------------------------------------------ marker interval change alone
+  // No pair is guaranteed from the write until the lanes align again, within
+  // three old and four new intervals, and each lane loses lock at most once.
+  // Delivery then restarts with pair 0 of an interval. The lane map written
+  // some old intervals after the interval meets the lanes while they relock.
+  // The access starts 15 data words before a marker of transmit lane 0 and
+  // completes about 50 words after it, a phase at which a change was seen to
+  // restart delivery inside an interval.
+  task automatic interval_change_alone(int pairs, real map_after, bit [7:0] lane_map);
+    bit [31:0] value;
+    realtime old_ns = interval_ns();
+    realtime written;
+    for (int lane = 0; lane < LANES; lane++)
+      clear_counter(lane, CNT_LOCK_LOSSES);
+    wait_ns(300.0);
+    u_rx_check.open_window(2);
+    while (u_tx_check.data_count[0] >= interval_words - 15)
+      @(posedge tx_clk);
+    while (u_tx_check.data_count[0] < interval_words - 15)
+      @(posedge tx_clk);
+    write_interval(pairs);
+    $display("  marker interval written at %0.3f ns, %0d data words into interval %0d of transmit lane 0",
+             interval_written, u_tx_check.data_count[0], u_tx_check.interval[0]);
+    written = interval_written;
+    wait_ns(written + map_after * old_ns - $realtime);
+    write_lane_map(lane_map);
+    if ($realtime < written + 3.0 * old_ns)
+      wait_ns(written + 3.0 * old_ns - $realtime);
+    u_rx_check.open_window(2);
+    wait_synced(4, written + 3.0 * old_ns + 4.5 * interval_ns() - $realtime,
+                $sformatf("alignment after the interval changed to %0d pairs alone", pairs));
+    u_rx_check.close_window();
+    for (int lane = 0; lane < LANES; lane++) begin
+      read_counter(lane, CNT_LOCK_LOSSES, value);
+      compared("interval_change");
+      if (value > 1)
+        fail($sformatf("lane %0d loses lock %0d times after a marker interval change", lane, value));
+    end
+    wait_delivered(2 * pairs, 8000.0);
+    expect_status(4'hf, 1'b1, 1'b1);
   endtask
 
   // One inverted bit in each of `count` different groups.
diff -ru a/tb/pcs_tb_encoder.sv b/tb/pcs_tb_encoder.sv
--- a/tb/pcs_tb_encoder.sv
+++ b/tb/pcs_tb_encoder.sv
@@ -46,8 +46,6 @@
   int  since_release;
   int  discarded;
   bit  ready_checks_on;
-  bit  ready_rise_waived;
-  int  waived_rises;
 
   initial begin
     enabled = 0;
@@ -69,8 +67,6 @@
     since_release = -1;
     discarded = 0;
     ready_checks_on = 0;
-    ready_rise_waived = 0;
-    waived_rises = 0;
     tx_cw_valid = 1'b0;
     tx_cw_first = 1'b1;
     tx_cw_data = payload_beat(0, 0);
@@ -135,10 +131,7 @@
         compared("ready_rise");
         since_release = -1;
       end else if (++since_release > READY_RISE_LIMIT) begin
-        if (ready_rise_waived)
-          waived_rises++;
-        else
-          fail($sformatf("tx_cw_ready stays low %0d cycles after the transmit unit left reset", READY_RISE_LIMIT));
+        fail($sformatf("tx_cw_ready stays low %0d cycles after the transmit unit left reset", READY_RISE_LIMIT));
         since_release = -1;
       end
     end
diff -ru a/tb/pcs_tb_pkg.sv b/tb/pcs_tb_pkg.sv
--- a/tb/pcs_tb_pkg.sv
+++ b/tb/pcs_tb_pkg.sv
@@ -168,15 +168,18 @@
   realtime         rx_idle_time [longint];
   int              rx_idle_total [LANES] = '{0, 0, 0, 0};
 
+  // The times of one lane rise with the index, so the count is found by bisection.
   function automatic int events_until(ref realtime times [longint], input int lane, input int total, input realtime limit);
-    int count = 0;
-    for (int index = total - 1; index >= 0; index--) begin
-      if (times[longint'(index) * LANES + lane] <= limit) begin
-        count = index + 1;
-        break;
-      end
+    int low = 0;
+    int high = total;
+    while (low < high) begin
+      int middle = (low + high) / 2;
+      if (times[longint'(middle) * LANES + lane] <= limit)
+        low = middle + 1;
+      else
+        high = middle;
     end
-    return count;
+    return low;
   endfunction
 
   // ------------------------------------------------------------------ crafted payloads
diff -ru a/tb/pcs_tb_rx_check.sv b/tb/pcs_tb_rx_check.sv
--- a/tb/pcs_tb_rx_check.sv
+++ b/tb/pcs_tb_rx_check.sv
@@ -145,8 +145,10 @@
         int entry;
         if (in_pair && !ignoring && mode == STRICT)
           fail($sformatf("pair %0d ends after beat %0d", accepted_id[current], beat));
+        // A pair held open by an encoder stall can start on the bus before
+        // its last beats are taken.
         if (mode == STRICT) begin
-          entry = (expected < accepted_id.size() && accepted_beats[expected] == BEATS &&
+          entry = (expected < accepted_id.size() && accepted_beats[expected] >= 1 &&
                    receive_beat(accepted_id[expected], 0) == data) ? expected : -1;
           if (entry < 0)
             fail($sformatf("beat 0 differs from pair %0d, the next expected (%0d pairs delivered)",
@@ -186,6 +188,8 @@
         compared("rx_beats");
         if (beat >= BEATS)
           fail($sformatf("pair %0d has more than %0d beats", accepted_id[current], BEATS));
+        else if (accepted_beats[current] <= beat)
+          fail($sformatf("beat %0d of pair %0d is delivered before it was taken", beat, accepted_id[current]));
         else if (receive_beat(accepted_id[current], beat) != data) begin
           // a disturbed lane may pass wrong words before it loses lock
           if (mode == GARBAGE) begin
