diff -ru a/rtl/gaillardia_pcs.sv b/rtl/gaillardia_pcs.sv
--- a/rtl/gaillardia_pcs.sv	2026-12-22 17:13:59.531498352 +0000
+++ b/rtl/gaillardia_pcs.sv	2026-12-22 18:00:01.008448174 +0000
@@ -96,7 +96,12 @@
   // ==========================================================================
   // Signals between units and partitions
   // ==========================================================================
-  logic              core_tx_rst;
+  // The striper's reset, kept as a wire of its own, so that the functional
+  // ECO moves the loads of release 1.0's reset net to it and keeps the
+  // striper's cones.
+  (* keep *) logic   core_tx_rst;
+  logic              tx_test_mode;
+  logic              ready_hold;
   logic [3:0]        tx_rst;
   logic [3:0]        tx_start;
   logic              primed;
@@ -129,6 +134,7 @@
   logic [3:0]        cfg_prbs_tx;
   logic [3:0]        cfg_prbs_rx;
   logic              cfg_toggle;
+  logic              cfg_in_reset;
   logic [3:0][4:0]   clr_toggle;
   logic              deskew_clear_toggle;
   logic              deskew_stat_toggle;
@@ -155,6 +161,8 @@
     .core_rst_n    (core_rst_n),
     .tx_rst_n      (tx_rst_n),
     .test_mode     (test_mode),
+    .tx_test_mode  (tx_test_mode),
+    .ready_hold    (ready_hold),
     .primed        (primed),
     .core_tx_rst   (core_tx_rst),
     .tx_fifo_ready (tx_fifo_ready),
@@ -172,6 +180,11 @@
     .cfg_interval (cfg_interval),
     .cfg_lane_map (cfg_lane_map),
     .cfg_toggle   (cfg_toggle),
+    .cfg_in_reset (cfg_in_reset),
+    // The hold joins the reset pins to tx_cw_ready without a register. While
+    // the chains shift, scan_en opens it: tx_cw_ready then carries no
+    // meaning, and no input port reaches an output port in either timed mode.
+    .ready_hold   (ready_hold & ~scan_en),
     .tx_level     (tx_level),
     .beat_data    (beat_data),
     .beat_valid   (beat_valid),
@@ -246,6 +259,7 @@
     .cfg_prbs_tx           (cfg_prbs_tx),
     .cfg_prbs_rx           (cfg_prbs_rx),
     .cfg_toggle            (cfg_toggle),
+    .cfg_in_reset          (cfg_in_reset),
     .clr_toggle            (clr_toggle),
     .deskew_clear_toggle   (deskew_clear_toggle),
     .tx_stat_toggle        (tx_stat_toggle),
@@ -267,6 +281,10 @@
   // ==========================================================================
   // Lane partitions, lane 0 to the north
   // ==========================================================================
+  // Each partition masks its gearbox reset with its test_mode pin, so the
+  // pins take the delayed copy, and a transmit reset in flight when
+  // test_mode rises still reaches the gearboxes. The partition's receive
+  // reset takes the same copy.
   pcs_lane u_lane0 (
     .core_clk              (core_clk),
     .tx_clk                (tx_clk),
@@ -308,7 +326,7 @@
     .rx_stat_lock_losses   (rx_stat_lock_losses[0]),
     .rx_in_reset           (rx_in_reset[0]),
     .scan_en               (scan_en),
-    .test_mode             (test_mode),
+    .test_mode             (tx_test_mode),
     .scan_in               (scan_in[3:0]),
     .scan_out              (scan_out[3:0])
   );
@@ -354,7 +372,7 @@
     .rx_stat_lock_losses   (rx_stat_lock_losses[1]),
     .rx_in_reset           (rx_in_reset[1]),
     .scan_en               (scan_en),
-    .test_mode             (test_mode),
+    .test_mode             (tx_test_mode),
     .scan_in               (scan_in[7:4]),
     .scan_out              (scan_out[7:4])
   );
@@ -400,7 +418,7 @@
     .rx_stat_lock_losses   (rx_stat_lock_losses[2]),
     .rx_in_reset           (rx_in_reset[2]),
     .scan_en               (scan_en),
-    .test_mode             (test_mode),
+    .test_mode             (tx_test_mode),
     .scan_in               (scan_in[11:8]),
     .scan_out              (scan_out[11:8])
   );
@@ -446,7 +464,7 @@
     .rx_stat_lock_losses   (rx_stat_lock_losses[3]),
     .rx_in_reset           (rx_in_reset[3]),
     .scan_en               (scan_en),
-    .test_mode             (test_mode),
+    .test_mode             (tx_test_mode),
     .scan_in               (scan_in[15:12]),
     .scan_out              (scan_out[15:12])
   );
diff -ru a/rtl/pcs_regs.sv b/rtl/pcs_regs.sv
--- a/rtl/pcs_regs.sv	2026-12-22 17:13:59.532349648 +0000
+++ b/rtl/pcs_regs.sv	2026-12-22 17:16:32.496496019 +0000
@@ -29,6 +29,7 @@
   output logic [3:0]        cfg_prbs_tx,
   output logic [3:0]        cfg_prbs_rx,
   output logic              cfg_toggle,
+  output logic              cfg_in_reset,
   output logic [3:0][4:0]   clr_toggle,
   output logic              deskew_clear_toggle,
 
@@ -196,6 +197,40 @@
     end
   end
 
+  // A snapshot taken before a reset of its domain reads as zero until the
+  // first renewal after that reset. Each flag is cleared while the register
+  // block sees the domain in reset, so no count or status from before the
+  // reset is returned once the domain runs again.
+  logic [3:0] tx_renewed_q;
+  logic [3:0] rx_renewed_q;
+  logic       deskew_renewed_q;
+
+  always_ff @(posedge apb_clk) begin
+    if (apb_rst) begin
+      tx_renewed_q     <= 4'd0;
+      rx_renewed_q     <= 4'd0;
+      deskew_renewed_q <= 1'b0;
+    end else begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (tx_unit_in_reset) begin
+          tx_renewed_q[lane] <= 1'b0;
+        end else if (tx_toggle_sync[lane] != tx_toggle_seen_q[lane]) begin
+          tx_renewed_q[lane] <= 1'b1;
+        end
+        if (rx_unit_in_reset[lane]) begin
+          rx_renewed_q[lane] <= 1'b0;
+        end else if (rx_toggle_sync[lane] != rx_toggle_seen_q[lane]) begin
+          rx_renewed_q[lane] <= 1'b1;
+        end
+      end
+      if (core_in_reset) begin
+        deskew_renewed_q <= 1'b0;
+      end else if (deskew_toggle_sync != deskew_toggle_seen_q) begin
+        deskew_renewed_q <= 1'b1;
+      end
+    end
+  end
+
   // ==========================================================================
   // Address decode
   // ==========================================================================
@@ -213,7 +248,9 @@
   logic [2:0]  counter_index;
   logic        lane_map_valid;
   logic        refused;
+  logic        counter_renewed;
   logic [31:0] read_value;
+  logic [31:0] read_fresh;
 
   assign access_start = apb_psel & apb_penable & ~apb_pready;
   assign word_address = apb_paddr[1:0] == 2'b00;
@@ -230,6 +267,8 @@
   assign counter_lane  = apb_paddr[6:5];
   assign counter_index = apb_paddr[4:2];
 
+  assign counter_renewed = (counter_index == 3'd4) ? tx_renewed_q[counter_lane] : rx_renewed_q[counter_lane];
+
   // A lane map is a permutation when every logical lane appears once.
   always_comb begin
     logic [3:0] seen;
@@ -290,12 +329,34 @@
     end
   end
 
+  // Bits of a snapshot that its domain's reset has made stale, found from
+  // the renewal flags above. The read data register takes them as zero.
+  always_comb begin
+    read_fresh = '1;
+    if (select_status) begin
+      read_fresh[3:0] = rx_renewed_q;
+      for (int lane = 0; lane < 4; lane++) begin
+        read_fresh[8 + 2*lane +: 2] = {2{rx_renewed_q[lane]}};
+      end
+    end else if (select_deskew) begin
+      read_fresh = {32{deskew_renewed_q}};
+    end else if (select_counter) begin
+      read_fresh = {32{counter_renewed}};
+    end
+  end
+
   // ==========================================================================
   // Access, one wait state
   // ==========================================================================
   logic write_now;
 
+  // The read data register's next value as release 1.0 computes it, kept as
+  // a wire of its own so that its gates stay whole in the netlist, and the
+  // stale bits masked behind it.
+  (* keep *) logic [31:0] read_next;
+
   assign write_now = access_start & apb_pwrite & ~refused;
+  assign read_next = apb_rst ? 32'd0 : (access_start & ~apb_pwrite & ~refused) ? read_value : 32'd0;
 
   always_ff @(posedge apb_clk) begin
     if (apb_rst) begin
@@ -305,7 +366,7 @@
     end else begin
       apb_pready  <= access_start;
       apb_pslverr <= access_start & refused;
-      apb_prdata  <= (access_start & ~apb_pwrite & ~refused) ? read_value : 32'd0;
+      apb_prdata  <= read_next & read_fresh;
     end
   end
 
@@ -328,6 +389,10 @@
 
   assign reset_entry = apb_rst & ~apb_rst_q;
 
+  // The striper, which needs a configuration to start, takes the reset
+  // values as constants while this level is high. No toggle runs in reset.
+  assign cfg_in_reset = apb_rst_q;
+
   always_ff @(posedge apb_clk) begin
     if (apb_rst) begin
       cfg_toggle          <= reset_entry & ~cfg_toggle;
diff -ru a/rtl/pcs_reorder.sv b/rtl/pcs_reorder.sv
--- a/rtl/pcs_reorder.sv	2026-12-22 17:13:59.532394452 +0000
+++ b/rtl/pcs_reorder.sv	2026-12-22 18:14:50.161116089 +0000
@@ -31,6 +31,8 @@
   logic             any_marker;
   logic [3:0][3:0]  select_next;
   logic             permutation;
+  (* keep *) logic [3:0] marker_word;
+  (* keep *) logic  synced_next;
   logic             mismatch;
   logic             select_load;
 
@@ -49,10 +51,37 @@
   assign permutation = (|select_next[0]) & (|select_next[1]) & (|select_next[2]) & (|select_next[3]);
   assign select_load = all_markers & permutation;
 
+  // A lane that misses an expected marker keeps the slot, flagged as a
+  // marker. Where every lane keeps a slot that holds scrambled data, the
+  // true markers passed earlier as data, for example after a marker interval
+  // change that the transmitter applied one interval after the lanes, and
+  // the words since then were descrambled out of step. A slot counts as a
+  // marker word when at least two of fixed groups 0 to 3 equal MARKER's.
+  // Scrambled data matches one group in 1,024, and a marker passes with
+  // two of those groups in error.
+  // Each lane's test is written as two of four equal groups, not as a
+  // count, and kept apart, so that it stays beside its lane's data.
+  always_comb begin
+    for (int phys = 0; phys < 4; phys++) begin
+      logic [25:0] differs;
+      logic [3:0]  same;
+      differs = pcs_pkg::group_differs(lane_data[phys], pcs_pkg::MARKER);
+      same    = ~differs[3:0];
+      marker_word[phys] = (same[0] & same[1]) | (same[0] & same[2]) | (same[0] & same[3])
+                        | (same[1] & same[2]) | (same[1] & same[3]) | (same[2] & same[3]);
+    end
+  end
+
+  // The alignment's next value as release 1.0 computes it, kept as a wire
+  // of its own; a set of kept slots without a marker word clears it behind.
+  assign synced_next = (rst | dropped) ? 1'b0 : ~mismatch & (synced_q | select_load);
+
   // Once aligned, markers that are not read in one cycle end the alignment.
   // Before that, the first read after the deskew aligns is the four markers,
   // and a set of lane IDs that is not a permutation ends it. Either case
-  // counts as a deskew error. Stray words after a loss are ignored.
+  // counts as a deskew error. Stray words after a loss are ignored. A set of
+  // kept slots without a marker word ends the alignment without an error,
+  // as a lock loss does, and only a set with a marker word starts one.
   assign mismatch    = synced_q ? (any_marker & ~select_load) : (all_markers & ~permutation);
 
   always_ff @(posedge core_clk) begin
@@ -60,7 +89,7 @@
       synced_q <= 1'b0;
       realign  <= 1'b0;
     end else begin
-      synced_q <= ~mismatch & (synced_q | select_load);
+      synced_q <= synced_next & (~select_load | (|marker_word));
       realign  <= mismatch;
     end
   end
diff -ru a/rtl/pcs_striper.sv b/rtl/pcs_striper.sv
--- a/rtl/pcs_striper.sv	2026-12-22 17:13:59.532555574 +0000
+++ b/rtl/pcs_striper.sv	2026-12-22 17:58:24.519216686 +0000
@@ -16,6 +16,8 @@
   input  logic [12:0]           cfg_interval,
   input  logic [7:0]            cfg_lane_map,
   input  logic                  cfg_toggle,
+  input  logic                  cfg_in_reset,
+  input  logic                  ready_hold,
 
   // transmit FIFO levels of the four partitions
   input  logic [3:0][3:0]       tx_level,
@@ -53,6 +55,7 @@
   // Configuration crossing
   // ==========================================================================
   logic        cfg_toggle_sync;
+  logic        cfg_reset_sync;
   logic        cfg_toggle_seen_q;
   logic        configured_q;
   logic [12:0] interval_cfg_q;
@@ -65,9 +68,18 @@
     .data_out (cfg_toggle_sync)
   );
 
+  pcs_sync_bit u_cfg_reset_sync (
+    .clk      (core_clk),
+    .rst      (rst),
+    .data_in  (cfg_in_reset),
+    .data_out (cfg_reset_sync)
+  );
+
   // The held values are taken only after the toggle has been synchronised.
   // The striper waits for the first take after a reset, so that pair 0
-  // uses the configuration that the registers hold.
+  // uses the configuration that the registers hold. While the register
+  // block is in reset no toggle runs, so the reset values are loaded as
+  // constants and the striper can start with them.
   always_ff @(posedge core_clk) begin
     if (rst) begin
       cfg_toggle_seen_q <= 1'b0;
@@ -76,7 +88,11 @@
       lane_map_cfg_q    <= 8'he4;
     end else begin
       cfg_toggle_seen_q <= cfg_toggle_sync;
-      if (cfg_toggle_sync != cfg_toggle_seen_q) begin
+      if (cfg_reset_sync) begin
+        configured_q   <= 1'b1;
+        interval_cfg_q <= 13'd512;
+        lane_map_cfg_q <= 8'he4;
+      end else if (cfg_toggle_sync != cfg_toggle_seen_q) begin
         configured_q   <= 1'b1;
         interval_cfg_q <= cfg_interval;
         lane_map_cfg_q <= cfg_lane_map;
@@ -88,6 +104,9 @@
   // Pair framing and ready
   // ==========================================================================
   logic         ready_q;
+  // ready_q is read only through ready, kept as a wire of its own, so that
+  // the functional ECO moves ready_q's loads to it and keeps their cones.
+  (* keep *) logic ready;
   logic         filler_q;
   logic [3:0]   beat_count_q;
 
@@ -109,11 +128,13 @@
   // dropped without it. A boundary with ready high and no beat starts a
   // filler pair, also before the first pair after a reset. Only the beat
   // count and ready are decided from the pins, so that the input paths stay
-  // short.
-  assign accept       = tx_cw_valid & ready_q;
+  // short. ready_hold keeps ready low while a reset that test_mode has cut
+  // short at the pins has still to reach the striper.
+  assign ready        = ready_q & ~ready_hold;
+  assign accept       = tx_cw_valid & ready;
   assign boundary     = (beat_count_q == 4'd0) & ~filler_q;
   assign take_encoder = accept & (~boundary | tx_cw_first);
-  assign take_filler  = filler_q | (boundary & ready_q & ~tx_cw_valid);
+  assign take_filler  = filler_q | (boundary & ready & ~tx_cw_valid);
 
   assign beat_go         = take_encoder | take_filler;
   assign beat_count_next = beat_go ? ((beat_count_q == LAST_BEAT) ? 4'd0 : beat_count_q + 4'd1) : beat_count_q;
@@ -154,7 +175,7 @@
     end
   end
 
-  assign tx_cw_ready = ready_q;
+  assign tx_cw_ready = ready;
 
   // input register
   always_ff @(posedge core_clk) begin
diff -ru a/rtl/pcs_tx_start.sv b/rtl/pcs_tx_start.sv
--- a/rtl/pcs_tx_start.sv	2026-12-22 17:13:59.532626597 +0000
+++ b/rtl/pcs_tx_start.sv	2026-12-22 17:13:59.537992539 +0000
@@ -8,6 +8,8 @@
   input  logic       core_rst_n,
   input  logic       tx_rst_n,
   input  logic       test_mode,
+  output logic       tx_test_mode,
+  output logic       ready_hold,
 
   // core_clk side
   input  logic       primed,
@@ -19,6 +21,11 @@
   output logic [3:0] tx_start
 );
 
+  logic       test_mode_sync;
+  logic [5:0] test_mode_delay_q;
+  logic       core_test_mode_sync;
+  logic       core_test_mode;
+
   logic       request_n;
   logic       core_request_rst;
   logic       tx_request_rst;
@@ -34,21 +41,57 @@
   logic [3:0] start_lane_q;
 
   // ==========================================================================
+  // test_mode, delayed in rise
+  // ==========================================================================
+  // test_mode masks the request where it enters the synchronizers, so a
+  // reset already in flight when it rises runs out as a whole pulse. The
+  // masks on the outputs rise eight tx_clk edges late, and fall at once. The
+  // gearbox takes a request six edges after the synchronizer's first flop,
+  // and that flop and this copy's first flop can take test_mode on the same
+  // edge, which needs seven. The eighth lets the core_clk side take the last
+  // pulse of tx_rst_lane_q before its own mask rises.
+  pcs_sync_bit u_test_mode_sync (
+    .clk      (tx_clk),
+    .rst      (1'b0),
+    .data_in  (test_mode),
+    .data_out (test_mode_sync)
+  );
+
+  // The delay registers are not on a scan chain. In scan test_mode is
+  // static high and they hold 1.
+  always_ff @(posedge tx_clk) begin
+    test_mode_delay_q <= {test_mode_delay_q[4:0], test_mode_sync};
+  end
+
+  assign tx_test_mode = test_mode & test_mode_delay_q[5];
+
+  // The core_clk copy is taken from the tx_clk copy, so the core_clk side
+  // never leaves its reset before the tx_clk side.
+  pcs_sync_bit u_core_test_mode_sync (
+    .clk      (core_clk),
+    .rst      (1'b0),
+    .data_in  (test_mode_delay_q[5]),
+    .data_out (core_test_mode_sync)
+  );
+
+  assign core_test_mode = test_mode & core_test_mode_sync;
+
+  // ==========================================================================
   // Reset request, synchronised once into each clock
   // ==========================================================================
-  assign request_n = core_rst_n & tx_rst_n;
+  assign request_n = (core_rst_n & tx_rst_n) | test_mode;
 
   pcs_reset_sync u_core_rst_sync (
     .clk           (core_clk),
     .rst_request_n (request_n),
-    .test_mode     (test_mode),
+    .test_mode     (core_test_mode),
     .rst           (core_request_rst)
   );
 
   pcs_reset_sync u_tx_rst_sync (
     .clk           (tx_clk),
     .rst_request_n (request_n),
-    .test_mode     (test_mode),
+    .test_mode     (tx_test_mode),
     .rst           (tx_request_rst)
   );
 
@@ -57,15 +100,15 @@
   // ==========================================================================
   // Every partition gets its reset and start from its own last register, all
   // fed by one common register, so the four gearboxes leave reset and start
-  // on the same tx_clk edge. test_mode is applied after the last register to
-  // keep the reset inactive while the chains shift.
+  // on the same tx_clk edge. The delayed test_mode is applied after the last
+  // register to keep the reset inactive while the chains shift.
   always_ff @(posedge tx_clk) begin
     tx_rst_q      <= tx_request_rst;
     tx_rst_lane_q <= {4{tx_rst_q}};
   end
 
-  assign tx_rst       = tx_rst_lane_q & {4{~test_mode}};
-  assign tx_start_rst = tx_rst_q & ~test_mode;
+  assign tx_rst       = tx_rst_lane_q & {4{~tx_test_mode}};
+  assign tx_start_rst = tx_rst_q & ~tx_test_mode;
 
   pcs_sync_bit u_primed_sync (
     .clk      (tx_clk),
@@ -102,6 +145,18 @@
     core_tx_rst_q <= core_request_rst | tx_side_rst;
   end
 
-  assign core_tx_rst = core_tx_rst_q & ~test_mode;
+  assign core_tx_rst = core_tx_rst_q & ~core_test_mode;
+
+  // ==========================================================================
+  // core_clk: no beat taken that a reset in flight would lose
+  // ==========================================================================
+  // A reset that test_mode cuts short at the pins reaches the striper only
+  // after test_mode has risen. Until the core_clk copy rises, tx_cw_ready is
+  // held low while a pin is low or the core_clk side holds the request.
+  // test_mode and the pins enter this hold unsynchronized, so that it acts
+  // from the first edge. A transfer split by them is cleared by the reset
+  // that follows, except where a pin falls after test_mode has risen.
+  assign ready_hold = test_mode & ~core_test_mode_sync
+                    & (~(core_rst_n & tx_rst_n) | core_request_rst | core_tx_rst_q);
 
 endmodule
