// ============================================================================
// pcs_striper.sv : transmit beat dealing, lane map and marker schedule
// ============================================================================

module pcs_striper (
  input  logic                  core_clk,
  input  logic                  rst,

  // codeword pairs from the encoder
  input  logic [799:0]          tx_cw_data,
  input  logic                  tx_cw_valid,
  input  logic                  tx_cw_first,
  output logic                  tx_cw_ready,

  // configuration, held in apb_clk
  input  logic [12:0]           cfg_interval,
  input  logic [7:0]            cfg_lane_map,
  input  logic                  cfg_toggle,
  input  logic                  cfg_in_reset,
  input  logic                  ready_hold,

  // transmit FIFO levels of the four partitions
  input  logic [3:0][3:0]       tx_level,

  // dealt beats, one band register set per physical lane
  output logic [3:0][199:0]     beat_data,
  output logic [3:0]            beat_valid,
  output logic [3:0]            beat_last,
  output logic [3:0]            beat_marker,
  output logic [3:0]            beat_fill,
  output logic [3:0][1:0]       beat_lane_id,

  // first beat after a reset taken
  output logic                  primed
);

  // --------------------------------------------------------------------------
  // Ready threshold
  // --------------------------------------------------------------------------
  // tx_cw_ready stays high while the fullest FIFO, with the beats still on
  // their way to it, holds fewer than READY_LEVEL entries. The level seen in
  // core_clk trails the gearbox by the read pointer's synchronizer and one
  // pointer step (3 tx_clk), in which the gearbox takes up to 3.84 beats, so
  // 4 entries are already gone. Beats written in the last 3 tx_clk (4
  // core_clk) have not reached the gearbox, so 4 more are not yet visible.
  // The gearbox can take two beats in one cycle, and one cycle without a beat
  // between pairs must not run it dry, which needs 3 entries in view.
  // READY_LEVEL = 4 + 4 + 3 = 11. Each entry more adds about one beat time
  // (0.9 ns) to the transmit latency, and each entry less lets idle words in.
  localparam logic [3:0] READY_LEVEL = 4'd11;

  localparam logic [3:0] LAST_BEAT   = 4'd13;

  // ==========================================================================
  // Configuration crossing
  // ==========================================================================
  logic        cfg_toggle_sync;
  logic        cfg_reset_sync;
  logic        cfg_toggle_seen_q;
  logic        configured_q;
  logic [12:0] interval_cfg_q;
  logic [7:0]  lane_map_cfg_q;

  pcs_sync_bit u_cfg_sync (
    .clk      (core_clk),
    .rst      (rst),
    .data_in  (cfg_toggle),
    .data_out (cfg_toggle_sync)
  );

  pcs_sync_bit u_cfg_reset_sync (
    .clk      (core_clk),
    .rst      (rst),
    .data_in  (cfg_in_reset),
    .data_out (cfg_reset_sync)
  );

  // The held values are taken only after the toggle has been synchronised.
  // The striper waits for the first take after a reset, so that pair 0
  // uses the configuration that the registers hold. While the register
  // block is in reset no toggle runs, so the reset values are loaded as
  // constants and the striper can start with them.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_toggle_seen_q <= 1'b0;
      configured_q      <= 1'b0;
      interval_cfg_q    <= 13'd512;
      lane_map_cfg_q    <= 8'he4;
    end else begin
      cfg_toggle_seen_q <= cfg_toggle_sync;
      if (cfg_reset_sync) begin
        configured_q   <= 1'b1;
        interval_cfg_q <= 13'd512;
        lane_map_cfg_q <= 8'he4;
      end else if (cfg_toggle_sync != cfg_toggle_seen_q) begin
        configured_q   <= 1'b1;
        interval_cfg_q <= cfg_interval;
        lane_map_cfg_q <= cfg_lane_map;
      end
    end
  end

  // ==========================================================================
  // Pair framing and ready
  // ==========================================================================
  logic         ready_q;
  logic         ready;
  logic         filler_q;
  logic [3:0]   beat_count_q;

  logic         accept;
  logic         boundary;
  logic         take_encoder;
  logic         take_filler;
  logic         beat_go;
  logic         filler_next;
  logic [3:0]   beat_count_next;

  logic [799:0] in_data_q;
  logic         in_go_q;
  logic         in_filler_q;
  logic         in_pair_start_q;
  logic         in_last_q;

  // A beat at a pair boundary starts a pair only with tx_cw_first, and is
  // dropped without it. A boundary with ready high and no beat starts a
  // filler pair, also before the first pair after a reset. Only the beat
  // count and ready are decided from the pins, so that the input paths stay
  // short. ready_hold keeps ready low while a reset that test_mode has cut
  // short at the pins has still to reach the striper.
  assign ready        = ready_q & ~ready_hold;
  assign accept       = tx_cw_valid & ready;
  assign boundary     = (beat_count_q == 4'd0) & ~filler_q;
  assign take_encoder = accept & (~boundary | tx_cw_first);
  assign take_filler  = filler_q | (boundary & ready & ~tx_cw_valid);

  assign beat_go         = take_encoder | take_filler;
  assign beat_count_next = beat_go ? ((beat_count_q == LAST_BEAT) ? 4'd0 : beat_count_q + 4'd1) : beat_count_q;
  assign filler_next     = take_filler & (beat_count_q != LAST_BEAT);

  // Beats on their way to the FIFOs count as written: those in the input and
  // band registers, and the FIFO write that the level does not show yet.
  // Every lane gets every beat, so one count serves all four.
  logic       written_q;
  logic [2:0] in_flight;
  logic [3:0] level_max;
  logic       level_ok;

  assign in_flight = 3'(in_go_q) + 3'(beat_valid[0]) + 3'(written_q);

  always_comb begin
    level_max = tx_level[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (tx_level[lane] > level_max) begin
        level_max = tx_level[lane];
      end
    end
  end

  assign level_ok = ({1'b0, level_max} + {2'b00, in_flight}) < {1'b0, READY_LEVEL};

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      filler_q     <= 1'b0;
      beat_count_q <= 4'd0;
      written_q    <= 1'b0;
    end else begin
      filler_q     <= filler_next;
      beat_count_q <= beat_count_next;
      ready_q      <= ~filler_next & level_ok & configured_q;
      written_q    <= beat_valid[0];
    end
  end

  assign tx_cw_ready = ready;

  // input register
  always_ff @(posedge core_clk) begin
    in_data_q <= tx_cw_data;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      in_go_q         <= 1'b0;
      in_filler_q     <= 1'b0;
      in_pair_start_q <= 1'b0;
      in_last_q       <= 1'b0;
    end else begin
      in_go_q         <= beat_go;
      in_filler_q     <= take_filler;
      in_pair_start_q <= beat_go & (beat_count_q == 4'd0);
      in_last_q       <= beat_count_q == LAST_BEAT;
    end
  end

  // ==========================================================================
  // Marker schedule
  // ==========================================================================
  // Pair 0 of an interval takes the interval and lane map held at that
  // moment, so every interval is dealt with one map and its marker carries
  // the IDs of that map.
  logic [15:0] pair_count_q;
  logic        pair_zero_q;
  logic [15:0] last_pair_q;
  logic [7:0]  lane_map_q;
  logic        interval_start;
  logic [7:0]  lane_map;

  assign interval_start = in_pair_start_q & pair_zero_q;
  assign lane_map       = interval_start ? lane_map_cfg_q : lane_map_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      pair_count_q <= 16'd0;
      pair_zero_q  <= 1'b1;
      last_pair_q  <= {13'd511, 3'b111};
      lane_map_q   <= 8'he4;
    end else begin
      if (interval_start) begin
        last_pair_q <= {interval_cfg_q - 13'd1, 3'b111};
        lane_map_q  <= lane_map_cfg_q;
      end
      if (in_pair_start_q) begin
        pair_count_q <= (pair_count_q == last_pair_q) ? 16'd0 : pair_count_q + 16'd1;
        pair_zero_q  <= pair_count_q == last_pair_q;
      end
    end
  end

  // ==========================================================================
  // Dealing, lane map and band registers
  // ==========================================================================
  // Symbol 4j+L of a beat is symbol j of logical lane L. Filler beats carry
  // zero symbols, and bits 199:120 of beat 13 are cleared.
  logic [3:0][199:0] dealt;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 20; j++) begin
        if (in_filler_q | (in_last_q & (j >= 12))) begin
          dealt[lane][10*j +: 10] = 10'd0;
        end else begin
          dealt[lane][10*j +: 10] = in_data_q[10*(4*j+lane) +: 10];
        end
      end
    end
  end

  // Physical lane p takes logical lane lane_map[2p+1:2p]. This mux is the
  // only transmit path that crosses bands. The input register and this band
  // register are the top's two core_clk stages ahead of the FIFO write.
  always_ff @(posedge core_clk) begin
    for (int phys = 0; phys < 4; phys++) begin
      beat_data[phys] <= dealt[lane_map[2*phys +: 2]];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int phys = 0; phys < 4; phys++) begin
      if (rst) begin
        beat_valid[phys]   <= 1'b0;
        beat_last[phys]    <= 1'b0;
        beat_marker[phys]  <= 1'b0;
        beat_fill[phys]    <= 1'b0;
        beat_lane_id[phys] <= 2'd0;
      end else begin
        beat_valid[phys]   <= in_go_q;
        beat_last[phys]    <= in_last_q;
        beat_marker[phys]  <= interval_start;
        beat_fill[phys]    <= in_pair_start_q & in_filler_q;
        beat_lane_id[phys] <= lane_map[2*phys +: 2];
      end
    end
  end

  // ==========================================================================
  // Gearbox start condition
  // ==========================================================================
  // Set on the edge that takes the first beat, of pair 0 or of a filler
  // pair, two cycles before the beat is written into the FIFOs.
  logic primed_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      primed_q <= 1'b0;
    end else if (beat_go) begin
      primed_q <= 1'b1;
    end
  end

  assign primed = primed_q;

endmodule
