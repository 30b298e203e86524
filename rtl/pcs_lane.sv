// ============================================================================
// pcs_lane.sv : lane partition, transmit and receive paths
// ============================================================================

module pcs_lane (
  input  logic         core_clk,
  input  logic         tx_clk,
  input  logic         rx_clk,
  input  logic         core_tx_rst,
  input  logic         tx_rst,
  input  logic         tx_start,
  input  logic         rx_rst_n,
  input  logic         core_rx_rst,

  input  logic [199:0] core_tx_beat_data,
  input  logic         core_tx_beat_valid,
  input  logic         core_tx_beat_last,
  input  logic         core_tx_beat_marker,
  input  logic         core_tx_beat_fill,
  input  logic [1:0]   core_tx_beat_lane_id,
  output logic [3:0]   core_tx_level,
  output logic [255:0] lane_tx_data,

  input  logic [255:0] lane_rx_data,
  output logic [255:0] core_rx_word_data,
  output logic         core_rx_word_valid,
  output logic         core_rx_word_marker,
  output logic         core_rx_word_fill,
  output logic         core_rx_locked,

  input  logic [12:0]  cfg_interval,
  input  logic         cfg_prbs_tx,
  input  logic         cfg_prbs_rx,
  input  logic         cfg_toggle,
  input  logic [4:0]   clr_toggle,

  output logic         tx_stat_toggle,
  output logic [31:0]  tx_stat_idle_count,
  output logic         tx_in_reset,
  output logic         rx_stat_toggle,
  output logic         rx_stat_locked,
  output logic [1:0]   rx_stat_lane_id,
  output logic [31:0]  rx_stat_symbol_errors,
  output logic [31:0]  rx_stat_prbs_errors,
  output logic [31:0]  rx_stat_idle_count,
  output logic [31:0]  rx_stat_lock_losses,
  output logic         rx_in_reset,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         rx_rst;
  logic         tx_rst_q;
  logic         tx_reset;
  logic         tx_in_reset_q;
  logic         rx_in_reset_q;

  logic         tx_config_load;
  logic         rx_config_load;
  logic [4:0]   clear;
  logic         prbs_tx_q;
  logic         prbs_rx_q;
  logic [12:0]  interval_q;
  logic [15:0]  interval_five_q;
  logic [19:0]  interval_words_q;

  logic         first_valid;
  logic [199:0] first_data;
  logic         first_last;
  logic         first_marker;
  logic         first_fill;
  logic [1:0]   first_lane_id;
  logic         second_valid;
  logic [199:0] second_data;
  logic         second_last;
  logic         second_marker;
  logic         second_fill;
  logic         take_first;
  logic         take_second;

  logic [255:0] raw_word;
  logic [30:0]  raw_tail;
  logic         write_valid;
  logic [255:0] write_data;
  logic         write_marker;
  logic         write_fill;
  logic         locked;
  logic [1:0]   lane_id;
  logic [2:0]   symbol_errors;
  logic         idle_seen;
  logic         lock_lost;

  // ------------------------------------------------------------------ resets
  pcs_reset_sync u_rx_reset (
    .clk           (rx_clk),
    .rst_request_n (rx_rst_n),
    .test_mode     (test_mode),
    .rst           (rx_rst)
  );

  // The transmit reset is registered once more before it fans out. Its
  // release still reaches the four lanes over paths of equal length.
  always_ff @(posedge tx_clk) begin
    tx_rst_q      <= tx_rst;
    tx_in_reset_q <= tx_rst_q;
  end

  assign tx_reset = tx_rst_q & ~test_mode;

  always_ff @(posedge rx_clk) begin
    rx_in_reset_q <= rx_rst;
  end

  assign tx_in_reset = tx_in_reset_q;
  assign rx_in_reset = rx_in_reset_q;

  // ------------------------------------------------------------------ configuration
  lane_toggle_sync #(
    .PULSE_IN_RESET (1'b1)
  ) u_tx_config (
    .clk       (tx_clk),
    .rst       (tx_reset),
    .toggle_in (cfg_toggle),
    .pulse     (tx_config_load)
  );

  lane_toggle_sync #(
    .PULSE_IN_RESET (1'b1)
  ) u_rx_config (
    .clk       (rx_clk),
    .rst       (rx_rst),
    .toggle_in (cfg_toggle),
    .pulse     (rx_config_load)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_config_load) begin
      prbs_tx_q <= cfg_prbs_tx;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_config_load) begin
      prbs_rx_q  <= cfg_prbs_rx;
      interval_q <= cfg_interval;
    end
  end

  // data words between markers, MI x 85 / 8, as (interval x 5) x 17
  always_ff @(posedge rx_clk) begin
    interval_five_q  <= 16'(interval_q) * 16'd5;
    interval_words_q <= 20'(interval_five_q) * 20'd17;
  end

  // ------------------------------------------------------------------ counter clears
  for (genvar i = 0; i < 4; i++) begin : g_rx_clear
    lane_toggle_sync u_clear (
      .clk       (rx_clk),
      .rst       (rx_rst),
      .toggle_in (clr_toggle[i]),
      .pulse     (clear[i])
    );
  end

  lane_toggle_sync u_tx_clear (
    .clk       (tx_clk),
    .rst       (tx_reset),
    .toggle_in (clr_toggle[4]),
    .pulse     (clear[4])
  );

  // ------------------------------------------------------------------ transmit
  lane_tx_fifo u_tx_fifo (
    .core_clk          (core_clk),
    .core_rst          (core_tx_rst),
    .core_beat_data    (core_tx_beat_data),
    .core_beat_valid   (core_tx_beat_valid),
    .core_beat_last    (core_tx_beat_last),
    .core_beat_marker  (core_tx_beat_marker),
    .core_beat_fill    (core_tx_beat_fill),
    .core_beat_lane_id (core_tx_beat_lane_id),
    .core_level        (core_tx_level),
    .tx_clk            (tx_clk),
    .tx_rst            (tx_reset),
    .first_valid       (first_valid),
    .first_data        (first_data),
    .first_last        (first_last),
    .first_marker      (first_marker),
    .first_fill        (first_fill),
    .first_lane_id     (first_lane_id),
    .second_valid      (second_valid),
    .second_data       (second_data),
    .second_last       (second_last),
    .second_marker     (second_marker),
    .second_fill       (second_fill),
    .take_first        (take_first),
    .take_second       (take_second)
  );

  lane_gearbox u_gearbox (
    .tx_clk           (tx_clk),
    .tx_rst           (tx_reset),
    .start            (tx_start),
    .prbs_enable      (prbs_tx_q),
    .clear_idle_count (clear[4]),
    .first_valid      (first_valid),
    .first_data       (first_data),
    .first_last       (first_last),
    .first_marker     (first_marker),
    .first_fill       (first_fill),
    .first_lane_id    (first_lane_id),
    .second_valid     (second_valid),
    .second_data      (second_data),
    .second_last      (second_last),
    .second_marker    (second_marker),
    .second_fill      (second_fill),
    .take_first       (take_first),
    .take_second      (take_second),
    .lane_tx_data     (lane_tx_data),
    .stat_toggle      (tx_stat_toggle),
    .stat_idle_count  (tx_stat_idle_count)
  );

  // ------------------------------------------------------------------ receive
  lane_rx_align u_rx_align (
    .rx_clk         (rx_clk),
    .rx_rst         (rx_rst),
    .lane_rx_data   (lane_rx_data),
    .interval_words (interval_words_q),
    .raw_word       (raw_word),
    .raw_tail       (raw_tail),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_marker   (write_marker),
    .write_fill     (write_fill),
    .locked         (locked),
    .lane_id        (lane_id),
    .symbol_errors  (symbol_errors),
    .idle_seen      (idle_seen),
    .lock_lost      (lock_lost)
  );

  lane_rx_monitor u_rx_monitor (
    .rx_clk             (rx_clk),
    .rx_rst             (rx_rst),
    .prbs_enable        (prbs_rx_q),
    .clear              (clear[3:0]),
    .raw_word           (raw_word),
    .raw_tail           (raw_tail),
    .symbol_errors      (symbol_errors),
    .idle_seen          (idle_seen),
    .lock_lost          (lock_lost),
    .locked             (locked),
    .lane_id            (lane_id),
    .stat_toggle        (rx_stat_toggle),
    .stat_locked        (rx_stat_locked),
    .stat_lane_id       (rx_stat_lane_id),
    .stat_symbol_errors (rx_stat_symbol_errors),
    .stat_prbs_errors   (rx_stat_prbs_errors),
    .stat_idle_count    (rx_stat_idle_count),
    .stat_lock_losses   (rx_stat_lock_losses)
  );

  lane_rx_fifo u_rx_fifo (
    .rx_clk           (rx_clk),
    .rx_rst           (rx_rst),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_marker     (write_marker),
    .write_fill       (write_fill),
    .core_clk         (core_clk),
    .core_rst         (core_rx_rst),
    .core_word_valid  (core_rx_word_valid),
    .core_word_data   (core_rx_word_data),
    .core_word_marker (core_rx_word_marker),
    .core_word_fill   (core_rx_word_fill)
  );

  pcs_sync_bit u_locked_sync (
    .clk      (core_clk),
    .rst      (core_rx_rst),
    .data_in  (locked),
    .data_out (core_rx_locked)
  );

  // ------------------------------------------------------------------ scan
  // The chains are stitched in the layout.
  assign scan_out = scan_in;

endmodule
