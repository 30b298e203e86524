// ============================================================================
// lane_rx_monitor.sv : PRBS31 checker, receive counters and status
// ============================================================================

module lane_rx_monitor (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         prbs_enable,
  input  logic [3:0]   clear,

  input  logic [255:0] raw_word,
  input  logic [30:0]  raw_tail,
  input  logic [2:0]   symbol_errors,
  input  logic         idle_seen,
  input  logic         lock_lost,
  input  logic         locked,
  input  logic [1:0]   lane_id,

  output logic         stat_toggle,
  output logic         stat_locked,
  output logic [1:0]   stat_lane_id,
  output logic [31:0]  stat_symbol_errors,
  output logic [31:0]  stat_prbs_errors,
  output logic [31:0]  stat_idle_count,
  output logic [31:0]  stat_lock_losses
);

  logic [286:0] stream;
  logic [255:0] bit_fails;
  logic [15:0]  part_fails_q;
  logic         word_fails_q;
  logic [31:0]  count [4];
  logic [4:0]   publish_count_q;
  logic         toggle_q;
  logic         locked_q;
  logic [1:0]   lane_id_q;
  logic [31:0]  snapshot_q [4];

  // ------------------------------------------------------------------ PRBS31 check
  // Bit n of the raw stream is checked against bits n-31 and n-28, which for
  // the first 31 bits of a word lie in the previous word.
  assign stream = {raw_word, raw_tail};

  for (genvar j = 0; j < 256; j++) begin : g_check
    assign bit_fails[j] = stream[j + 31] ^ stream[j] ^ stream[j + 3];
  end

  always_ff @(posedge rx_clk) begin
    for (int k = 0; k < 16; k++) begin
      part_fails_q[k] <= |bit_fails[16*k +: 16];
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      word_fails_q <= 1'b0;
    end else begin
      word_fails_q <= prbs_enable & (|part_fails_q);
    end
  end

  // ------------------------------------------------------------------ counters
  lane_stat_counter #(
    .ADD_BITS (3)
  ) u_symbol_errors (
    .clk   (rx_clk),
    .rst   (rx_rst),
    .clear (clear[0]),
    .add   (symbol_errors),
    .count (count[0])
  );

  lane_stat_counter #(
    .ADD_BITS (1)
  ) u_prbs_errors (
    .clk   (rx_clk),
    .rst   (rx_rst),
    .clear (clear[1]),
    .add   (word_fails_q),
    .count (count[1])
  );

  lane_stat_counter #(
    .ADD_BITS (1)
  ) u_idle_count (
    .clk   (rx_clk),
    .rst   (rx_rst),
    .clear (clear[2]),
    .add   (idle_seen),
    .count (count[2])
  );

  lane_stat_counter #(
    .ADD_BITS (1)
  ) u_lock_losses (
    .clk   (rx_clk),
    .rst   (rx_rst),
    .clear (clear[3]),
    .add   (lock_lost),
    .count (count[3])
  );

  // ------------------------------------------------------------------ status publishing
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      publish_count_q <= '0;
      toggle_q        <= 1'b0;
      locked_q        <= 1'b0;
      lane_id_q       <= '0;
      snapshot_q      <= '{default: '0};
    end else begin
      publish_count_q <= publish_count_q + 5'd1;
      if (publish_count_q == 5'd31) begin
        toggle_q   <= ~toggle_q;
        locked_q   <= locked;
        lane_id_q  <= lane_id;
        snapshot_q <= count;
      end
    end
  end

  assign stat_toggle        = toggle_q;
  assign stat_locked        = locked_q;
  assign stat_lane_id       = lane_id_q;
  assign stat_symbol_errors = snapshot_q[0];
  assign stat_prbs_errors   = snapshot_q[1];
  assign stat_idle_count    = snapshot_q[2];
  assign stat_lock_losses   = snapshot_q[3];

endmodule
