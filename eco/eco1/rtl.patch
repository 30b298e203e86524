diff -ru a/rtl/gaillardia_pcs.sv b/rtl/gaillardia_pcs.sv
--- a/rtl/gaillardia_pcs.sv	2026-12-22 05:09:39.689793647 +0000
+++ b/rtl/gaillardia_pcs.sv	2026-12-22 05:09:59.489766304 +0000
@@ -129,6 +129,7 @@
   logic [3:0]        cfg_prbs_tx;
   logic [3:0]        cfg_prbs_rx;
   logic              cfg_toggle;
+  logic              cfg_in_reset;
   logic [3:0][4:0]   clr_toggle;
   logic              deskew_clear_toggle;
   logic              deskew_stat_toggle;
@@ -172,6 +173,7 @@
     .cfg_interval (cfg_interval),
     .cfg_lane_map (cfg_lane_map),
     .cfg_toggle   (cfg_toggle),
+    .cfg_in_reset (cfg_in_reset),
     .tx_level     (tx_level),
     .beat_data    (beat_data),
     .beat_valid   (beat_valid),
@@ -246,6 +248,7 @@
     .cfg_prbs_tx           (cfg_prbs_tx),
     .cfg_prbs_rx           (cfg_prbs_rx),
     .cfg_toggle            (cfg_toggle),
+    .cfg_in_reset          (cfg_in_reset),
     .clr_toggle            (clr_toggle),
     .deskew_clear_toggle   (deskew_clear_toggle),
     .tx_stat_toggle        (tx_stat_toggle),
diff -ru a/rtl/pcs_regs.sv b/rtl/pcs_regs.sv
--- a/rtl/pcs_regs.sv	2026-12-22 05:09:39.690557881 +0000
+++ b/rtl/pcs_regs.sv	2026-12-22 05:09:53.293793326 +0000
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
@@ -213,6 +248,7 @@
   logic [2:0]  counter_index;
   logic        lane_map_valid;
   logic        refused;
+  logic        counter_renewed;
   logic [31:0] read_value;
 
   assign access_start = apb_psel & apb_penable & ~apb_pready;
@@ -230,6 +266,8 @@
   assign counter_lane  = apb_paddr[6:5];
   assign counter_index = apb_paddr[4:2];
 
+  assign counter_renewed = (counter_index == 3'd4) ? tx_renewed_q[counter_lane] : rx_renewed_q[counter_lane];
+
   // A lane map is a permutation when every logical lane appears once.
   always_comb begin
     logic [3:0] seen;
@@ -268,25 +306,29 @@
     end else if (select_prbs) begin
       read_value = {24'd0, cfg_prbs_rx, cfg_prbs_tx};
     end else if (select_status) begin
-      read_value[3:0] = rx_locked_q & ~rx_unit_in_reset;
+      read_value[3:0] = rx_locked_q & ~rx_unit_in_reset & rx_renewed_q;
       read_value[4]   = aligned_sync;
       for (int lane = 0; lane < 4; lane++) begin
-        read_value[8 + 2*lane +: 2] = rx_lane_id_q[lane] & {2{~rx_unit_in_reset[lane]}};
+        read_value[8 + 2*lane +: 2] = rx_lane_id_q[lane] & {2{~rx_unit_in_reset[lane] & rx_renewed_q[lane]}};
       end
     end else if (select_reset_status) begin
       read_value[0]   = core_in_reset;
       read_value[1]   = tx_unit_in_reset;
       read_value[5:2] = rx_unit_in_reset;
     end else if (select_deskew) begin
-      read_value = deskew_errors_q;
+      if (deskew_renewed_q) begin
+        read_value = deskew_errors_q;
+      end
     end else if (select_counter) begin
-      case (counter_index)
-        3'd0:    read_value = rx_symbol_errors_q[counter_lane];
-        3'd1:    read_value = rx_prbs_errors_q[counter_lane];
-        3'd2:    read_value = rx_idle_q[counter_lane];
-        3'd3:    read_value = rx_lock_losses_q[counter_lane];
-        default: read_value = tx_idle_q[counter_lane];
-      endcase
+      if (counter_renewed) begin
+        case (counter_index)
+          3'd0:    read_value = rx_symbol_errors_q[counter_lane];
+          3'd1:    read_value = rx_prbs_errors_q[counter_lane];
+          3'd2:    read_value = rx_idle_q[counter_lane];
+          3'd3:    read_value = rx_lock_losses_q[counter_lane];
+          default: read_value = tx_idle_q[counter_lane];
+        endcase
+      end
     end
   end
 
@@ -328,6 +370,10 @@
 
   assign reset_entry = apb_rst & ~apb_rst_q;
 
+  // The striper, which needs a configuration to start, takes the reset
+  // values as constants while this level is high. No toggle runs in reset.
+  assign cfg_in_reset = apb_rst_q;
+
   always_ff @(posedge apb_clk) begin
     if (apb_rst) begin
       cfg_toggle          <= reset_entry & ~cfg_toggle;
diff -ru a/rtl/pcs_reorder.sv b/rtl/pcs_reorder.sv
--- a/rtl/pcs_reorder.sv	2026-12-22 05:09:39.690593408 +0000
+++ b/rtl/pcs_reorder.sv	2026-12-22 05:20:56.181321872 +0000
@@ -31,6 +31,9 @@
   logic             any_marker;
   logic [3:0][3:0]  select_next;
   logic             permutation;
+  logic [3:0]       marker_word;
+  logic             marker_set;
+  logic             kept_set;
   logic             mismatch;
   logic             select_load;
 
@@ -49,10 +52,36 @@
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
+  always_comb begin
+    for (int phys = 0; phys < 4; phys++) begin
+      logic [25:0] differs;
+      logic [2:0]  count;
+      differs = pcs_pkg::group_differs(lane_data[phys], pcs_pkg::MARKER);
+      count   = 3'd0;
+      for (int g = 0; g < 4; g++) begin
+        count = count + 3'(differs[g]);
+      end
+      marker_word[phys] = count <= 3'd2;
+    end
+  end
+
+  assign marker_set = select_load & (|marker_word);
+  assign kept_set   = select_load & ~(|marker_word);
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
+      synced_q <= ~mismatch & ((synced_q & ~kept_set) | marker_set);
       realign  <= mismatch;
     end
   end
diff -ru a/rtl/pcs_striper.sv b/rtl/pcs_striper.sv
--- a/rtl/pcs_striper.sv	2026-12-22 05:09:39.690677857 +0000
+++ b/rtl/pcs_striper.sv	2026-12-22 05:09:59.489043938 +0000
@@ -16,6 +16,7 @@
   input  logic [12:0]           cfg_interval,
   input  logic [7:0]            cfg_lane_map,
   input  logic                  cfg_toggle,
+  input  logic                  cfg_in_reset,
 
   // transmit FIFO levels of the four partitions
   input  logic [3:0][3:0]       tx_level,
@@ -53,6 +54,7 @@
   // Configuration crossing
   // ==========================================================================
   logic        cfg_toggle_sync;
+  logic        cfg_reset_sync;
   logic        cfg_toggle_seen_q;
   logic        configured_q;
   logic [12:0] interval_cfg_q;
@@ -65,9 +67,18 @@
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
@@ -76,7 +87,11 @@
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
