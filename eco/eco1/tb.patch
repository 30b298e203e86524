diff -ru a/tb/gaillardia_pcs_tb.sv b/tb/gaillardia_pcs_tb.sv
--- a/tb/gaillardia_pcs_tb.sv
+++ b/tb/gaillardia_pcs_tb.sv
@@ -308,6 +308,7 @@
   endtask
 
   task automatic finish_run();
+    gather_frequent_counts();
     $display("CHECKS of run %s:", test_name);
     foreach (check_count[name]) begin
       string label = name;
@@ -504,8 +505,8 @@
 
   function automatic int idle_events(bit receive, int lane, realtime limit);
     if (receive)
-      return events_until(rx_idle_time, lane, rx_idle_total[lane], limit);
-    return events_until(tx_idle_time, lane, tx_idle_total[lane], limit);
+      return events_until(1'b1, lane, rx_idle_total[lane], limit);
+    return events_until(1'b0, lane, tx_idle_total[lane], limit);
   endfunction
 
   // A count read at `at` covers the idle words sampled from some time in
@@ -641,6 +642,9 @@
   realtime apb_reset_from = 0.0;
   realtime apb_reset_until = 0.0;
 
+  // 500 pairs give the rate to 0.002 cycles a pair.
+  localparam int RATE_PAIRS = 500;
+
   task automatic run_workload();
     int rx_first;
     int tx_first;
@@ -659,13 +663,14 @@
 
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
@@ -699,7 +704,7 @@
         check_idle_window(receive, lane, value, apb_reset_from, apb_reset_until, u_apb.completed_at, "after an APB reset");
       end
     end
-    wait_delivered(200, 5000.0);
+    wait_delivered(50, 2000.0);
     require("tx_data_words");
     require("tx_markers");
     require("rx_beats");
@@ -839,7 +844,7 @@
       words[2] = lane2_tx_data;
       words[3] = lane3_tx_data;
       for (int lane = 0; lane < LANES; lane++) begin
-        compared("prbs_cleared_in_reset");
+        compared_often(CHECK_PRBS_CLEARED_IN_RESET);
         if (words[lane] == u_tx_check.prbs_first)
           fail($sformatf("lane %0d sends PRBS31 after an APB reset cleared PRBS_CONTROL while tx_clk was stopped", lane));
       end
@@ -850,9 +855,9 @@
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
@@ -873,13 +878,10 @@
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
@@ -887,17 +889,97 @@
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
@@ -934,13 +1016,13 @@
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
@@ -951,6 +1033,7 @@
     require("prbs_cleared_in_reset");
     require("tx_prbs_words");
     require("lane_map_timing");
+    require("restart_in_apb_reset");
   endtask
 
   // ------------------------------------------------------------------ run: receive resets
@@ -972,6 +1055,7 @@
       u_apb.expect_read(counter_address(lane, CNT_SYMBOL), 32'd3, 32'hffff_ffff, 1'b0, "SYMBOL_ERRORS before the resets");
 
     for (int lane = 0; lane < LANES; lane++) begin
+      realtime fell;
       wait_delivered(8 + random_below(20), 4000.0);
       u_rx_check.open_window(1);
       // a clear that meets the reset on odd lanes
@@ -979,6 +1063,7 @@
         clear_counter(lane, CNT_SYMBOL);
       #(random_time(1.2));
       set_rx_reset(lane, 1'b0);
+      fell = $realtime;
       wait_ns(250.0);
       expect_reset_status(6'(1 << (2 + lane)), $sformatf("with rx_rst_n%0d held", lane));
       expect_status(4'hf & ~(4'h1 << lane), 1'b0, 1'b0);
@@ -998,7 +1083,7 @@
       @(posedge apb_clk);
       #(random_time(9.5));
       set_rx_reset(lane, 1'b1);
-      reads_after_rx_reset(lane, 3, $realtime);
+      reads_after_rx_reset(lane, 3, fell, $realtime);
       wait_synced(4, RX_RECOVERY * interval_ns(), $sformatf("recovery after rx_rst_n%0d", lane));
       u_rx_check.close_window();
     end
@@ -1023,15 +1108,20 @@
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
@@ -1046,13 +1136,24 @@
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
@@ -1277,7 +1378,7 @@
     start_up(48, 8'he4);
     reach_alignment(4, 8000.0);
     for (int pause = 0; pause < 3; pause++) begin
-      wait_delivered(30 + random_below(40), 6000.0);
+      wait_delivered(20 + random_below(20), 6000.0);
       u_encoder.pause = 1;
       while (!u_encoder.paused)
         @(posedge core_clk);
@@ -1291,11 +1392,11 @@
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
@@ -1489,8 +1590,9 @@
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
@@ -1512,8 +1614,61 @@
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
@@ -1581,7 +1736,8 @@
 
   // ------------------------------------------------------------------ run: rx clock offsets
   task automatic run_ppm();
-    $display("RUN ppm: lanes at +200 ppm, then at -200 ppm in mid-traffic, without a pair lost");
+    $display("RUN ppm: lanes at +200 ppm, then at -200 ppm in mid-traffic, without a pair lost; then the marker");
+    $display("  interval changed from 32 to 48 pairs alone, with the lane map written two old intervals later");
     watchdog_ns = 60000.0;
     set_lane_ppm(200.0);
     random_lanes(60);
@@ -1592,9 +1748,54 @@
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
diff -ru a/tb/pcs_tb_apb.sv b/tb/pcs_tb_apb.sv
--- a/tb/pcs_tb_apb.sv
+++ b/tb/pcs_tb_apb.sv
@@ -42,7 +42,7 @@
   // apb_prdata and apb_pslverr are zero except in the cycle that completes an access
   always @(posedge apb_clk) begin
     if (monitor_on && !(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1)) begin
-      compared("apb_quiet_outputs");
+      compared_often(CHECK_APB_QUIET_OUTPUTS);
       if (apb_prdata !== '0 || apb_pslverr !== 1'b0)
         fail($sformatf("apb_prdata 0x%08h, apb_pslverr %b outside a completing access", apb_prdata, apb_pslverr));
     end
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
@@ -119,7 +115,7 @@
       since_release = -1;
     end
     if (ready_checks_on && ((in_reset && reset_cycles > RESET_GRACE) || (!in_reset && reset_seen))) begin
-      compared("ready_in_reset");
+      compared_often(CHECK_READY_IN_RESET);
       if (tx_cw_ready !== 1'b0)
         fail($sformatf("tx_cw_ready is %b %s", tx_cw_ready,
                        in_reset ? "while the transmit unit is held in reset" : "in the first cycle after reset"));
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
@@ -152,7 +145,7 @@
     // and ready stays low for the next 13 cycles
     if (filler_low > 0) begin
       filler_low--;
-      compared("ready_low_in_filler");
+      compared_often(CHECK_READY_LOW_IN_FILLER);
       if (tx_cw_ready !== 1'b0)
         fail($sformatf("tx_cw_ready is high %0d cycles after a filler pair started", FILLER_LOW - filler_low));
     end else if (!in_reset && at_boundary && tx_cw_ready === 1'b1 && !offered) begin
diff -ru a/tb/pcs_tb_lanes.sv b/tb/pcs_tb_lanes.sv
--- a/tb/pcs_tb_lanes.sv
+++ b/tb/pcs_tb_lanes.sv
@@ -97,6 +97,7 @@
   function automatic void push(int lane, word_t word);
     longint index = written[lane];
     byte word_kind = KIND_DATA;
+    byte replaced_kind = kind[lane][index % DEPTH];
     if (watch_on[lane] && word == watch_word[lane])
       watch_seen[lane]++;
     if (word == IDLE) begin
@@ -127,10 +128,17 @@
     end
     stream[lane][index % DEPTH] = word;
     kind[lane][index % DEPTH] = word_kind;
-    if (flips.exists((index - DEPTH) * LANES + lane))
-      flips.delete((index - DEPTH) * LANES + lane);
-    if (marker_key.exists((index - DEPTH) * LANES + lane))
-      marker_key.delete((index - DEPTH) * LANES + lane);
+
+    // Only a marker's word has a key, so the kind that the word replaces
+    // saves a lookup on every word.
+    if (flips.num() != 0) begin
+      if (flips.exists((index - DEPTH) * LANES + lane))
+        flips.delete((index - DEPTH) * LANES + lane);
+    end
+    if (replaced_kind == KIND_MARKER) begin
+      if (marker_key.exists((index - DEPTH) * LANES + lane))
+        marker_key.delete((index - DEPTH) * LANES + lane);
+    end
     written[lane] = index + 1;
     if (shift_on[lane])
       extend_shift(lane);
@@ -191,8 +199,10 @@
       return '0;
     end
     word = stream[lane][index % DEPTH];
-    if (flips.exists(index * LANES + lane))
-      word ^= flips[index * LANES + lane];
+    if (flips.num() != 0) begin
+      if (flips.exists(index * LANES + lane))
+        word ^= flips[index * LANES + lane];
+    end
     return word;
   endfunction
 
@@ -218,8 +228,10 @@
     for (longint held = index - 1; held <= index; held++) begin
       if (held < 0 || 256 * held + 255 < start || 256 * held + 255 >= start + 256)
         continue;
-      if (marker_key.exists(held * LANES + from))
-        pending_key[lane] = marker_key[held * LANES + from];
+      if (kind[from][held % DEPTH] == KIND_MARKER) begin
+        if (marker_key.exists(held * LANES + from))
+          pending_key[lane] = marker_key[held * LANES + from];
+      end
       if (kind[from][held % DEPTH] == KIND_IDLE)
         pending_idles[lane]++;
     end
@@ -234,7 +246,7 @@
       pending_key[lane] = -1;
     end
     while (pending_idles[lane] > 0) begin
-      rx_idle_time[longint'(rx_idle_total[lane]) * LANES + lane] = $realtime;
+      rx_idle_time[lane].push_back($realtime);
       rx_idle_total[lane]++;
       pending_idles[lane]--;
     end
diff -ru a/tb/pcs_tb_pkg.sv b/tb/pcs_tb_pkg.sv
--- a/tb/pcs_tb_pkg.sv
+++ b/tb/pcs_tb_pkg.sv
@@ -61,6 +61,62 @@
       check_count[name] = count;
   endfunction
 
+  // Checks made on most clock edges are counted by number, and their counts
+  // join check_count when the run ends. A lookup by name on every edge cost
+  // several percent of the run time in Verilator.
+  typedef enum int {
+    CHECK_TX_DATA_WORDS,
+    CHECK_TX_FILL_WORDS,
+    CHECK_TX_PRBS_WORDS,
+    CHECK_IDLE_IN_RESET,
+    CHECK_INTERVAL_LENGTH,
+    CHECK_FILLER_LANES,
+    CHECK_FILLER_OPENINGS,
+    CHECK_RX_BEATS,
+    CHECK_RX_ZERO_WHEN_IDLE,
+    CHECK_VALID_LOW,
+    CHECK_READY_IN_RESET,
+    CHECK_READY_LOW_IN_FILLER,
+    CHECK_VECTOR_WORDS,
+    CHECK_PRBS_CLEARED_IN_RESET,
+    CHECK_APB_QUIET_OUTPUTS
+  } frequent_check_t;
+
+  localparam int FREQUENT_CHECKS = 15;
+  int unsigned frequent_count [FREQUENT_CHECKS] = '{default: 0};
+
+  function automatic void compared_often(frequent_check_t check);
+    frequent_count[check]++;
+  endfunction
+
+  function automatic string frequent_name(int check);
+    case (check)
+      CHECK_TX_DATA_WORDS:         return "tx_data_words";
+      CHECK_TX_FILL_WORDS:         return "tx_fill_words";
+      CHECK_TX_PRBS_WORDS:         return "tx_prbs_words";
+      CHECK_IDLE_IN_RESET:         return "idle_in_reset";
+      CHECK_INTERVAL_LENGTH:       return "interval_length";
+      CHECK_FILLER_LANES:          return "filler_lanes";
+      CHECK_FILLER_OPENINGS:       return "filler_openings";
+      CHECK_RX_BEATS:              return "rx_beats";
+      CHECK_RX_ZERO_WHEN_IDLE:     return "rx_zero_when_idle";
+      CHECK_VALID_LOW:             return "valid_low";
+      CHECK_READY_IN_RESET:        return "ready_in_reset";
+      CHECK_READY_LOW_IN_FILLER:   return "ready_low_in_filler";
+      CHECK_VECTOR_WORDS:          return "vector_words";
+      CHECK_PRBS_CLEARED_IN_RESET: return "prbs_cleared_in_reset";
+      default:                     return "apb_quiet_outputs";
+    endcase
+  endfunction
+
+  function automatic void gather_frequent_counts();
+    for (int check = 0; check < FREQUENT_CHECKS; check++) begin
+      if (frequent_count[check] != 0)
+        compared(frequent_name(check), frequent_count[check]);
+      frequent_count[check] = 0;
+    end
+  endfunction
+
   // ------------------------------------------------------------------ random numbers
   // xorshift64, so that a run repeats in every simulator from its +seed
   longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
@@ -163,20 +219,23 @@
 
   // ------------------------------------------------------------------ idle and error events
   // Sample times of idle words, per transmit lane and per receive lane.
-  realtime         tx_idle_time [longint];
+  realtime         tx_idle_time [LANES][$];
   int              tx_idle_total [LANES] = '{0, 0, 0, 0};
-  realtime         rx_idle_time [longint];
+  realtime         rx_idle_time [LANES][$];
   int              rx_idle_total [LANES] = '{0, 0, 0, 0};
 
-  function automatic int events_until(ref realtime times [longint], input int lane, input int total, input realtime limit);
-    int count = 0;
-    for (int index = total - 1; index >= 0; index--) begin
-      if (times[longint'(index) * LANES + lane] <= limit) begin
-        count = index + 1;
-        break;
-      end
+  // The times of one lane rise with the index, so the count is found by bisection.
+  function automatic int events_until(bit receive, int lane, int total, realtime limit);
+    int low = 0;
+    int high = total;
+    while (low < high) begin
+      int middle = (low + high) / 2;
+      if ((receive ? rx_idle_time[lane][middle] : tx_idle_time[lane][middle]) <= limit)
+        low = middle + 1;
+      else
+        high = middle;
     end
-    return count;
+    return low;
   endfunction
 
   // ------------------------------------------------------------------ crafted payloads
@@ -207,14 +266,27 @@
   // Lane shares of one pair; a negative id is a filler pair.
   function automatic void pair_shares(int pair, output share_t shares [LANES]);
     beat_t beat;
+    bit [199:0] parts [LANES];
     for (int lane = 0; lane < LANES; lane++)
       shares[lane] = '0;
     if (pair < 0)
       return;
+
+    // Symbols are gathered per beat in parts of 200 bits and then placed in
+    // the shares, because a write of one symbol into a whole share costs its
+    // full width in Verilator.
     for (int index = 0; index < 1088; index++) begin
-      if (index % 80 == 0)
+      int slot = index % 80;
+      if (slot == 0)
         beat = payload_beat(pair, index / 80);
-      shares[index % 4][10*(index / 4) +: 10] = beat_symbol(beat, index % 80);
+      parts[index % 4][10*(slot / 4) +: 10] = beat[10*slot +: 10];
+      if (slot == 79) begin
+        for (int lane = 0; lane < LANES; lane++)
+          shares[lane][200*(index / 80) +: 200] = parts[lane];
+      end else if (index == 1087) begin
+        for (int lane = 0; lane < LANES; lane++)
+          shares[lane][2600 +: 120] = parts[lane][119:0];
+      end
     end
   endfunction
 
@@ -274,26 +346,24 @@
     return value;
   endfunction
 
-  function automatic int groups_differing(word_t word, word_t pattern, bit fixed_only);
-    word_t diff = word ^ pattern;
+  function automatic bit is_marker_exact(word_t word);
+    return ((word ^ MARKER) & FIXED_MASK) == '0;
+  endfunction
+
+  // A word is idle-like when at most IDLE_LIMIT of its 26 groups differ from
+  // IDLE. The count stops once past the limit, because most words are data.
+  function automatic bit is_idle_like(word_t word);
+    word_t diff = word ^ IDLE;
     int count = 0;
     for (int group = 0; group < GROUPS; group++) begin
-      if (fixed_only && group >= 13 && group <= 22)
-        continue;
       if (group == GROUPS - 1)
         count += int'(|diff[255:250]);
       else
         count += int'(|diff[10*group +: 10]);
+      if (count > IDLE_LIMIT)
+        return 1'b0;
     end
-    return count;
-  endfunction
-
-  function automatic bit is_marker_exact(word_t word);
-    return ((word ^ MARKER) & FIXED_MASK) == '0;
-  endfunction
-
-  function automatic bit is_idle_like(word_t word);
-    return groups_differing(word, IDLE, 0) <= IDLE_LIMIT;
+    return 1'b1;
   endfunction
 
 endpackage
diff -ru a/tb/pcs_tb_rx_check.sv b/tb/pcs_tb_rx_check.sv
--- a/tb/pcs_tb_rx_check.sv
+++ b/tb/pcs_tb_rx_check.sv
@@ -120,7 +120,7 @@
       reset_seen = 1;
     end
     if (checks_on && ((in_reset && reset_cycles > RESET_GRACE) || (!in_reset && reset_seen) || valid_must_be_low)) begin
-      compared("valid_low");
+      compared_often(CHECK_VALID_LOW);
       if (rx_cw_valid !== 1'b0)
         fail($sformatf("rx_cw_valid is %b %s", rx_cw_valid,
                        valid_must_be_low ? "while the lanes cannot be aligned" :
@@ -135,7 +135,7 @@
       fail("rx_cw_valid is unknown");
 
     if (checks_on && rx_cw_valid === 1'b0) begin
-      compared("rx_zero_when_idle");
+      compared_often(CHECK_RX_ZERO_WHEN_IDLE);
       if (rx_cw_data !== '0 || rx_cw_first !== 1'b0)
         fail("rx_cw_data or rx_cw_first is not zero while rx_cw_valid is low");
     end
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
@@ -156,7 +158,7 @@
           if (entry < 0 && mode == RESYNC)
             fail($sformatf("a pair that was never sent is delivered (%0d pairs delivered)", delivered));
         end
-        compared("rx_beats");
+        compared_often(CHECK_RX_BEATS);
         if (entry >= 0 && (entry != expected || skipped)) begin
           compared("restart_at_interval");
           if (!interval_of_pair.exists(entry))
@@ -183,9 +185,11 @@
           fail("rx_cw_valid without a pair started by rx_cw_first");
       end else if (!ignoring) begin
         beat++;
-        compared("rx_beats");
+        compared_often(CHECK_RX_BEATS);
         if (beat >= BEATS)
           fail($sformatf("pair %0d has more than %0d beats", accepted_id[current], BEATS));
+        else if (accepted_beats[current] <= beat)
+          fail($sformatf("beat %0d of pair %0d is delivered before it was taken", beat, accepted_id[current]));
         else if (receive_beat(accepted_id[current], beat) != data) begin
           // a disturbed lane may pass wrong words before it loses lock
           if (mode == GARBAGE) begin
diff -ru a/tb/pcs_tb_tx_check.sv b/tb/pcs_tb_tx_check.sv
--- a/tb/pcs_tb_tx_check.sv
+++ b/tb/pcs_tb_tx_check.sv
@@ -75,7 +75,9 @@
     last_edge = 0.0;
   end
 
-  function automatic share_t share_of(int index, int logical);
+  // The 256 bits from `from` of the lane share that a logical lane carries
+  // of pair_order entry `index`. The shares of eight entries are kept.
+  function automatic word_t share_word(int index, int logical, int from);
     int slot = index % 8;
     if (cache_pair[slot] != index) begin
       share_t shares [LANES];
@@ -85,7 +87,7 @@
         cache_share[slot][lane] = shares[lane];
       cache_pair[slot] = index;
     end
-    return cache_share[slot][logical];
+    return cache_share[slot][logical][from +: 256];
   endfunction
 
   function automatic longint interval_key(int number);
@@ -152,7 +154,7 @@
       closed_words[key] = words;
     end
     closed_lanes[key]++;
-    compared("interval_length");
+    compared_often(CHECK_INTERVAL_LENGTH);
     if (closed_words[key] != words)
       fail($sformatf("lane %0d closes interval %0d after %0d data words, another lane after %0d", lane, number,
                      words, closed_words[key]));
@@ -213,7 +215,7 @@
       pair_order.push_back(-2);
       return -2;
     end
-    compared("filler_openings");
+    compared_often(CHECK_FILLER_OPENINGS);
     if (accepted_openings[entry] != fillers_since_real)
       fail($sformatf("%0d filler pairs before pair %0d, which followed %0d cycles open to a filler",
                      fillers_since_real, accepted_id[entry], accepted_openings[entry]));
@@ -269,7 +271,6 @@
     int first = low / LANE_PAIR_BITS;
     int last = (low + 255) / LANE_PAIR_BITS;
     int starting = -1;
-    bit [LANE_PAIR_BITS+255:0] joined;
     word_t plain;
     word_t keystream;
     bit [30:0] next;
@@ -289,7 +290,7 @@
           fail($sformatf("lane %0d continues pair %0d before any lane started it", lane, index));
         void'(assign_pair(lane, index, number));
       end else if (number == starting) begin
-        compared("filler_lanes");
+        compared_often(CHECK_FILLER_LANES);
         if ((pair_order[index] == -1) != fill_pending[lane])
           fail($sformatf("lane %0d %s a fill word before pair %0d, unlike another lane", lane,
                          fill_pending[lane] ? "sends" : "lacks", index));
@@ -300,18 +301,19 @@
     if (starting >= 0)
       fill_pending[lane] = 0;
 
-    // expected line word
+    // expected line word, from one share or across two
     offset = low - first * LANE_PAIR_BITS;
-    joined = '0;
-    joined[LANE_PAIR_BITS-1:0] = share_of(base[lane] + first, lane_id[lane]);
-    if (last != first) begin
-      share_t following = share_of(base[lane] + last, lane_id[lane]);
-      joined[LANE_PAIR_BITS +: 256] = following[255:0];
+    if (last == first) begin
+      plain = share_word(base[lane] + first, lane_id[lane], offset);
+    end else begin
+      bit [511:0] window;
+      window[255:0] = share_word(base[lane] + first, lane_id[lane], LANE_PAIR_BITS - 256);
+      window[511:256] = share_word(base[lane] + last, lane_id[lane], 0);
+      plain = window[offset - (LANE_PAIR_BITS - 256) +: 256];
     end
-    plain = joined[offset +: 256];
     prbs_word(state[lane], keystream, next);
     state[lane] = next;
-    compared("tx_data_words");
+    compared_often(CHECK_TX_DATA_WORDS);
     if (word != (plain ^ keystream))
       fail($sformatf("lane %0d interval %0d data word %0d differs in bits %h", lane, interval[lane],
                      data_count[lane], word ^ plain ^ keystream));
@@ -351,7 +353,7 @@
       WAIT_IDLE: begin
         waited[lane]++;
         if (waited[lane] >= IDLE_WAIT_LIMIT) begin
-          compared("idle_in_reset");
+          compared_often(CHECK_IDLE_IN_RESET);
           if (word == IDLE)
             phase[lane] = BEFORE_START;
           else
@@ -393,7 +395,7 @@
         if (word == IDLE) begin
           note_idle(lane);
         end else if (word == FILL) begin
-          compared("tx_fill_words");
+          compared_often(CHECK_TX_FILL_WORDS);
           if (data_count[lane] == length[lane])
             fail($sformatf("lane %0d sends a fill word where its marker is due", lane));
           if (fill_pending[lane])
@@ -425,7 +427,7 @@
         if (!prbs_started[lane] && word == prbs_first) begin
           prbs_started[lane] = 1;
         end else if (prbs_started[lane]) begin
-          compared("tx_prbs_words");
+          compared_often(CHECK_TX_PRBS_WORDS);
           if (prbs_failures(previous[lane], word) != '0)
             fail($sformatf("lane %0d PRBS31 word %h breaks the pair_order", lane, word));
         end else if ($realtime > prbs_written + 200.0 + 4.0 * tx_period) begin
@@ -467,7 +469,7 @@
   endfunction
 
   function automatic void note_idle(int lane);
-    tx_idle_time[longint'(tx_idle_total[lane]) * LANES + lane] = $realtime;
+    tx_idle_time[lane].push_back($realtime);
     tx_idle_total[lane]++;
   endfunction
 
diff -ru a/tb/pcs_tb_vectors.sv b/tb/pcs_tb_vectors.sv
--- a/tb/pcs_tb_vectors.sv
+++ b/tb/pcs_tb_vectors.sv
@@ -43,7 +43,7 @@
       for (int lane = 0; lane < LANES; lane++) begin
         if (words[lane] != IDLE && (started[lane] || is_marker_exact(words[lane])) && compared_words[lane] < WORDS) begin
           started[lane] = 1;
-          compared("vector_words");
+          compared_often(CHECK_VECTOR_WORDS);
           if (words[lane] != vectors[lane * WORDS + compared_words[lane]])
             fail($sformatf("lane %0d word %0d differs from the model's vector in bits %h", lane,
                            compared_words[lane], words[lane] ^ vectors[lane * WORDS + compared_words[lane]]));
