// ============================================================================
// gaillardia_pcs.sv : four-lane PCS striper and deskew, top level
// ============================================================================

module gaillardia_pcs (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // transmit codewords
  input  logic [799:0] tx_cw_data,
  input  logic         tx_cw_valid,
  input  logic         tx_cw_first,
  output logic         tx_cw_ready,

  // receive codewords
  output logic [799:0] rx_cw_data,
  output logic         rx_cw_valid,
  output logic         rx_cw_first,

  // registers
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // lanes
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  output logic [255:0] lane0_tx_data,
  output logic [255:0] lane1_tx_data,
  output logic [255:0] lane2_tx_data,
  output logic [255:0] lane3_tx_data,
  input  logic [255:0] lane0_rx_data,
  input  logic [255:0] lane1_rx_data,
  input  logic [255:0] lane2_rx_data,
  input  logic [255:0] lane3_rx_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  parameter int DESKEW_DEPTH = 128;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       core_rst;
  logic       apb_rst;
  logic [3:0] rx_request_n;
  logic [3:0] core_rx_rst;

  assign rx_request_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} & {4{core_rst_n}};

  pcs_reset_sync u_core_rst_sync (
    .clk           (core_clk),
    .rst_request_n (core_rst_n),
    .test_mode     (test_mode),
    .rst           (core_rst)
  );

  pcs_reset_sync u_apb_rst_sync (
    .clk           (apb_clk),
    .rst_request_n (apb_rst_n),
    .test_mode     (test_mode),
    .rst           (apb_rst)
  );

  // Each receive unit is the partition's receive path and that lane's
  // deskew alignment.
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_rst
    pcs_reset_sync u_sync (
      .clk           (core_clk),
      .rst_request_n (rx_request_n[lane]),
      .test_mode     (test_mode),
      .rst           (core_rx_rst[lane])
    );
  end

  // ==========================================================================
  // Signals between units and partitions
  // ==========================================================================
  logic              core_tx_rst;
  logic              tx_test_mode;
  logic              ready_hold;
  logic [3:0]        tx_rst;
  logic [3:0]        tx_start;
  logic              primed;

  logic [3:0][199:0] beat_data;
  logic [3:0]        beat_valid;
  logic [3:0]        beat_last;
  logic [3:0]        beat_marker;
  logic [3:0]        beat_fill;
  logic [3:0][1:0]   beat_lane_id;
  logic [3:0][3:0]   tx_level;

  logic [3:0][255:0] word_data;
  logic [3:0]        word_valid;
  logic [3:0]        word_marker;
  logic [3:0]        word_fill;
  logic [3:0]        rx_locked;

  logic [3:0][255:0] deskew_data;
  logic              deskew_valid;
  logic [3:0]        deskew_marker;
  logic              deskew_fill;
  logic              dropped;
  logic              realign;
  logic              aligned;

  logic [12:0]       cfg_interval;
  logic [7:0]        cfg_lane_map;
  logic [3:0]        cfg_prbs_tx;
  logic [3:0]        cfg_prbs_rx;
  logic              cfg_toggle;
  logic              cfg_in_reset;
  logic [3:0][4:0]   clr_toggle;
  logic              deskew_clear_toggle;
  logic              deskew_stat_toggle;
  logic [31:0]       deskew_stat_errors;

  logic [3:0]        tx_stat_toggle;
  logic [3:0][31:0]  tx_stat_idle_count;
  logic [3:0]        tx_in_reset;
  logic [3:0]        rx_stat_toggle;
  logic [3:0]        rx_stat_locked;
  logic [3:0][1:0]   rx_stat_lane_id;
  logic [3:0][31:0]  rx_stat_symbol_errors;
  logic [3:0][31:0]  rx_stat_prbs_errors;
  logic [3:0][31:0]  rx_stat_idle_count;
  logic [3:0][31:0]  rx_stat_lock_losses;
  logic [3:0]        rx_in_reset;

  // ==========================================================================
  // Transmit
  // ==========================================================================
  pcs_tx_start u_tx_start (
    .core_clk      (core_clk),
    .tx_clk        (tx_clk),
    .core_rst_n    (core_rst_n),
    .tx_rst_n      (tx_rst_n),
    .test_mode     (test_mode),
    .tx_test_mode  (tx_test_mode),
    .ready_hold    (ready_hold),
    .primed        (primed),
    .core_tx_rst   (core_tx_rst),
    .tx_rst        (tx_rst),
    .tx_start      (tx_start)
  );

  pcs_striper u_striper (
    .core_clk     (core_clk),
    .rst          (core_tx_rst),
    .tx_cw_data   (tx_cw_data),
    .tx_cw_valid  (tx_cw_valid),
    .tx_cw_first  (tx_cw_first),
    .tx_cw_ready  (tx_cw_ready),
    .cfg_interval (cfg_interval),
    .cfg_lane_map (cfg_lane_map),
    .cfg_toggle   (cfg_toggle),
    .cfg_in_reset (cfg_in_reset),
    // The hold joins the reset pins to tx_cw_ready without a register. While
    // the chains shift, scan_en opens it: tx_cw_ready then carries no
    // meaning, and no input port reaches an output port in either timed mode.
    .ready_hold   (ready_hold & ~scan_en),
    .tx_level     (tx_level),
    .beat_data    (beat_data),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_marker  (beat_marker),
    .beat_fill    (beat_fill),
    .beat_lane_id (beat_lane_id),
    .primed       (primed)
  );

  // ==========================================================================
  // Receive
  // ==========================================================================
  pcs_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .lane_rst     (core_rx_rst),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .word_marker  (word_marker),
    .word_fill    (word_fill),
    .lane_locked  (rx_locked),
    .realign      (realign),
    .dropped      (dropped),
    .out_data     (deskew_data),
    .out_valid    (deskew_valid),
    .out_marker   (deskew_marker),
    .out_fill     (deskew_fill),
    .clear_toggle (deskew_clear_toggle),
    .stat_toggle  (deskew_stat_toggle),
    .stat_errors  (deskew_stat_errors)
  );

  pcs_reorder u_reorder (
    .core_clk    (core_clk),
    .rst         (|core_rx_rst),
    .lane_data   (deskew_data),
    .lane_valid  (deskew_valid),
    .lane_marker (deskew_marker),
    .lane_fill   (deskew_fill),
    .dropped     (dropped),
    .realign     (realign),
    .aligned     (aligned),
    .rx_cw_data  (rx_cw_data),
    .rx_cw_valid (rx_cw_valid),
    .rx_cw_first (rx_cw_first)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  pcs_regs #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_regs (
    .apb_clk               (apb_clk),
    .apb_rst               (apb_rst),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .core_rst_n            (core_rst_n),
    .tx_rst_n              (tx_rst_n),
    .rx_rst_n              ({rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0}),
    .cfg_interval          (cfg_interval),
    .cfg_lane_map          (cfg_lane_map),
    .cfg_prbs_tx           (cfg_prbs_tx),
    .cfg_prbs_rx           (cfg_prbs_rx),
    .cfg_toggle            (cfg_toggle),
    .cfg_in_reset          (cfg_in_reset),
    .clr_toggle            (clr_toggle),
    .deskew_clear_toggle   (deskew_clear_toggle),
    .tx_stat_toggle        (tx_stat_toggle),
    .tx_stat_idle_count    (tx_stat_idle_count),
    .tx_in_reset           (tx_in_reset),
    .rx_stat_toggle        (rx_stat_toggle),
    .rx_stat_locked        (rx_stat_locked),
    .rx_stat_lane_id       (rx_stat_lane_id),
    .rx_stat_symbol_errors (rx_stat_symbol_errors),
    .rx_stat_prbs_errors   (rx_stat_prbs_errors),
    .rx_stat_idle_count    (rx_stat_idle_count),
    .rx_stat_lock_losses   (rx_stat_lock_losses),
    .rx_in_reset           (rx_in_reset),
    .deskew_stat_toggle    (deskew_stat_toggle),
    .deskew_stat_errors    (deskew_stat_errors),
    .aligned               (aligned)
  );

  // ==========================================================================
  // Lane partitions, lane 0 to the north
  // ==========================================================================
  // Each partition masks its gearbox reset with its test_mode pin, so the
  // pins take the delayed copy, and a transmit reset in flight when
  // test_mode rises still reaches the gearboxes. The partition's receive
  // reset takes the same copy.
  pcs_lane u_lane0 (
    .core_clk              (core_clk),
    .tx_clk                (tx_clk),
    .rx_clk                (rx_clk0),
    .core_tx_rst           (core_tx_rst),
    .tx_rst                (tx_rst[0]),
    .tx_start              (tx_start[0]),
    .rx_rst_n              (rx_request_n[0]),
    .core_rx_rst           (core_rx_rst[0]),
    .core_tx_beat_data     (beat_data[0]),
    .core_tx_beat_valid    (beat_valid[0]),
    .core_tx_beat_last     (beat_last[0]),
    .core_tx_beat_marker   (beat_marker[0]),
    .core_tx_beat_fill     (beat_fill[0]),
    .core_tx_beat_lane_id  (beat_lane_id[0]),
    .core_tx_level         (tx_level[0]),
    .lane_tx_data          (lane0_tx_data),
    .lane_rx_data          (lane0_rx_data),
    .core_rx_word_data     (word_data[0]),
    .core_rx_word_valid    (word_valid[0]),
    .core_rx_word_marker   (word_marker[0]),
    .core_rx_word_fill     (word_fill[0]),
    .core_rx_locked        (rx_locked[0]),
    .cfg_interval          (cfg_interval),
    .cfg_prbs_tx           (cfg_prbs_tx[0]),
    .cfg_prbs_rx           (cfg_prbs_rx[0]),
    .cfg_toggle            (cfg_toggle),
    .clr_toggle            (clr_toggle[0]),
    .tx_stat_toggle        (tx_stat_toggle[0]),
    .tx_stat_idle_count    (tx_stat_idle_count[0]),
    .tx_in_reset           (tx_in_reset[0]),
    .rx_stat_toggle        (rx_stat_toggle[0]),
    .rx_stat_locked        (rx_stat_locked[0]),
    .rx_stat_lane_id       (rx_stat_lane_id[0]),
    .rx_stat_symbol_errors (rx_stat_symbol_errors[0]),
    .rx_stat_prbs_errors   (rx_stat_prbs_errors[0]),
    .rx_stat_idle_count    (rx_stat_idle_count[0]),
    .rx_stat_lock_losses   (rx_stat_lock_losses[0]),
    .rx_in_reset           (rx_in_reset[0]),
    .scan_en               (scan_en),
    .test_mode             (tx_test_mode),
    .scan_in               (scan_in[3:0]),
    .scan_out              (scan_out[3:0])
  );

  pcs_lane u_lane1 (
    .core_clk              (core_clk),
    .tx_clk                (tx_clk),
    .rx_clk                (rx_clk1),
    .core_tx_rst           (core_tx_rst),
    .tx_rst                (tx_rst[1]),
    .tx_start              (tx_start[1]),
    .rx_rst_n              (rx_request_n[1]),
    .core_rx_rst           (core_rx_rst[1]),
    .core_tx_beat_data     (beat_data[1]),
    .core_tx_beat_valid    (beat_valid[1]),
    .core_tx_beat_last     (beat_last[1]),
    .core_tx_beat_marker   (beat_marker[1]),
    .core_tx_beat_fill     (beat_fill[1]),
    .core_tx_beat_lane_id  (beat_lane_id[1]),
    .core_tx_level         (tx_level[1]),
    .lane_tx_data          (lane1_tx_data),
    .lane_rx_data          (lane1_rx_data),
    .core_rx_word_data     (word_data[1]),
    .core_rx_word_valid    (word_valid[1]),
    .core_rx_word_marker   (word_marker[1]),
    .core_rx_word_fill     (word_fill[1]),
    .core_rx_locked        (rx_locked[1]),
    .cfg_interval          (cfg_interval),
    .cfg_prbs_tx           (cfg_prbs_tx[1]),
    .cfg_prbs_rx           (cfg_prbs_rx[1]),
    .cfg_toggle            (cfg_toggle),
    .clr_toggle            (clr_toggle[1]),
    .tx_stat_toggle        (tx_stat_toggle[1]),
    .tx_stat_idle_count    (tx_stat_idle_count[1]),
    .tx_in_reset           (tx_in_reset[1]),
    .rx_stat_toggle        (rx_stat_toggle[1]),
    .rx_stat_locked        (rx_stat_locked[1]),
    .rx_stat_lane_id       (rx_stat_lane_id[1]),
    .rx_stat_symbol_errors (rx_stat_symbol_errors[1]),
    .rx_stat_prbs_errors   (rx_stat_prbs_errors[1]),
    .rx_stat_idle_count    (rx_stat_idle_count[1]),
    .rx_stat_lock_losses   (rx_stat_lock_losses[1]),
    .rx_in_reset           (rx_in_reset[1]),
    .scan_en               (scan_en),
    .test_mode             (tx_test_mode),
    .scan_in               (scan_in[7:4]),
    .scan_out              (scan_out[7:4])
  );

  pcs_lane u_lane2 (
    .core_clk              (core_clk),
    .tx_clk                (tx_clk),
    .rx_clk                (rx_clk2),
    .core_tx_rst           (core_tx_rst),
    .tx_rst                (tx_rst[2]),
    .tx_start              (tx_start[2]),
    .rx_rst_n              (rx_request_n[2]),
    .core_rx_rst           (core_rx_rst[2]),
    .core_tx_beat_data     (beat_data[2]),
    .core_tx_beat_valid    (beat_valid[2]),
    .core_tx_beat_last     (beat_last[2]),
    .core_tx_beat_marker   (beat_marker[2]),
    .core_tx_beat_fill     (beat_fill[2]),
    .core_tx_beat_lane_id  (beat_lane_id[2]),
    .core_tx_level         (tx_level[2]),
    .lane_tx_data          (lane2_tx_data),
    .lane_rx_data          (lane2_rx_data),
    .core_rx_word_data     (word_data[2]),
    .core_rx_word_valid    (word_valid[2]),
    .core_rx_word_marker   (word_marker[2]),
    .core_rx_word_fill     (word_fill[2]),
    .core_rx_locked        (rx_locked[2]),
    .cfg_interval          (cfg_interval),
    .cfg_prbs_tx           (cfg_prbs_tx[2]),
    .cfg_prbs_rx           (cfg_prbs_rx[2]),
    .cfg_toggle            (cfg_toggle),
    .clr_toggle            (clr_toggle[2]),
    .tx_stat_toggle        (tx_stat_toggle[2]),
    .tx_stat_idle_count    (tx_stat_idle_count[2]),
    .tx_in_reset           (tx_in_reset[2]),
    .rx_stat_toggle        (rx_stat_toggle[2]),
    .rx_stat_locked        (rx_stat_locked[2]),
    .rx_stat_lane_id       (rx_stat_lane_id[2]),
    .rx_stat_symbol_errors (rx_stat_symbol_errors[2]),
    .rx_stat_prbs_errors   (rx_stat_prbs_errors[2]),
    .rx_stat_idle_count    (rx_stat_idle_count[2]),
    .rx_stat_lock_losses   (rx_stat_lock_losses[2]),
    .rx_in_reset           (rx_in_reset[2]),
    .scan_en               (scan_en),
    .test_mode             (tx_test_mode),
    .scan_in               (scan_in[11:8]),
    .scan_out              (scan_out[11:8])
  );

  pcs_lane u_lane3 (
    .core_clk              (core_clk),
    .tx_clk                (tx_clk),
    .rx_clk                (rx_clk3),
    .core_tx_rst           (core_tx_rst),
    .tx_rst                (tx_rst[3]),
    .tx_start              (tx_start[3]),
    .rx_rst_n              (rx_request_n[3]),
    .core_rx_rst           (core_rx_rst[3]),
    .core_tx_beat_data     (beat_data[3]),
    .core_tx_beat_valid    (beat_valid[3]),
    .core_tx_beat_last     (beat_last[3]),
    .core_tx_beat_marker   (beat_marker[3]),
    .core_tx_beat_fill     (beat_fill[3]),
    .core_tx_beat_lane_id  (beat_lane_id[3]),
    .core_tx_level         (tx_level[3]),
    .lane_tx_data          (lane3_tx_data),
    .lane_rx_data          (lane3_rx_data),
    .core_rx_word_data     (word_data[3]),
    .core_rx_word_valid    (word_valid[3]),
    .core_rx_word_marker   (word_marker[3]),
    .core_rx_word_fill     (word_fill[3]),
    .core_rx_locked        (rx_locked[3]),
    .cfg_interval          (cfg_interval),
    .cfg_prbs_tx           (cfg_prbs_tx[3]),
    .cfg_prbs_rx           (cfg_prbs_rx[3]),
    .cfg_toggle            (cfg_toggle),
    .clr_toggle            (clr_toggle[3]),
    .tx_stat_toggle        (tx_stat_toggle[3]),
    .tx_stat_idle_count    (tx_stat_idle_count[3]),
    .tx_in_reset           (tx_in_reset[3]),
    .rx_stat_toggle        (rx_stat_toggle[3]),
    .rx_stat_locked        (rx_stat_locked[3]),
    .rx_stat_lane_id       (rx_stat_lane_id[3]),
    .rx_stat_symbol_errors (rx_stat_symbol_errors[3]),
    .rx_stat_prbs_errors   (rx_stat_prbs_errors[3]),
    .rx_stat_idle_count    (rx_stat_idle_count[3]),
    .rx_stat_lock_losses   (rx_stat_lock_losses[3]),
    .rx_in_reset           (rx_in_reset[3]),
    .scan_en               (scan_en),
    .test_mode             (tx_test_mode),
    .scan_in               (scan_in[15:12]),
    .scan_out              (scan_out[15:12])
  );

endmodule
