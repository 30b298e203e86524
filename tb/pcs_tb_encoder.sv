// ============================================================================
// pcs_tb_encoder.sv : encoder driver and transmit port monitor
// ============================================================================

module pcs_tb_encoder (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_rst_n,
  input  logic         test_mode,
  output logic [799:0] tx_cw_data,
  output logic         tx_cw_valid,
  output logic         tx_cw_first,
  input  logic         tx_cw_ready
);

  import pcs_tb_pkg::*;

  localparam int RESET_GRACE = 8;
  localparam int READY_RISE_LIMIT = 32;
  localparam int FILLER_LOW = 13;

  // ------------------------------------------------------------------ controls
  bit  enabled;
  int  gap_most;
  int  gap_percent;
  int  mid_gap_percent;
  bit  pause;
  bit  paused;
  bit  stall;
  bit  stalled;

  // ------------------------------------------------------------------ driver state
  int  pair;
  int  beat;
  int  gap_left;

  // ------------------------------------------------------------------ monitor state
  // The block counts beats from the last pair boundary (after beat 13, after
  // a filler pair and at a restart); a beat taken at a boundary without
  // tx_cw_first is discarded.
  bit  at_boundary;
  int  openings;
  int  filler_low;
  int  reset_cycles;
  bit  reset_seen;
  int  since_release;
  int  discarded;
  bit  ready_checks_on;

  initial begin
    enabled = 0;
    gap_most = 0;
    gap_percent = 0;
    mid_gap_percent = 0;
    pause = 0;
    paused = 0;
    stall = 0;
    stalled = 0;
    pair = 0;
    beat = 0;
    gap_left = 0;
    at_boundary = 1;
    openings = 0;
    filler_low = 0;
    reset_cycles = 0;
    reset_seen = 0;
    since_release = -1;
    discarded = 0;
    ready_checks_on = 0;
    tx_cw_valid = 1'b0;
    tx_cw_first = 1'b1;
    tx_cw_data = payload_beat(0, 0);
  end

  function automatic void record_beat(bit first);
    int index;
    if (first) begin
      accepted_id.push_back(pair);
      accepted_epoch.push_back(tx_epoch);
      accepted_beats.push_back(0);
      accepted_openings.push_back(openings);
      accepted_cycle.push_back(core_cycle);
      accepted_key.push_back(64'(receive_beat(pair, 0)));
      for (int slot = 0; slot < BEATS; slot++)
        beat_time.push_back(-1.0);
      if (!epoch_first.exists(tx_epoch))
        epoch_first[tx_epoch] = accepted_id.size() - 1;
      openings = 0;
    end
    index = accepted_id.size() - 1;
    if (accepted_id[index] != pair || accepted_beats[index] != beat) begin
      fail($sformatf("encoder monitor lost track at pair %0d beat %0d", pair, beat));
      return;
    end
    accepted_beats[index] = beat + 1;
    beat_time[index * BEATS + beat] = $realtime;
  endfunction

  // ------------------------------------------------------------------ monitor and driver
  always @(posedge core_clk) begin
    bit in_reset;
    bit transfer;
    bit offered;
    core_cycle++;
    in_reset = ((core_rst_n !== 1'b1) || (tx_rst_n !== 1'b1)) && (test_mode !== 1'b1);

    // ready stays low while the transmit unit is held in reset and in the
    // first cycle after, and rises within 32 cycles of the release
    if (in_reset) begin
      reset_cycles++;
      reset_seen = 1;
      at_boundary = 1;
      openings = 0;
      filler_low = 0;
      since_release = -1;
    end
    if (ready_checks_on && ((in_reset && reset_cycles > RESET_GRACE) || (!in_reset && reset_seen))) begin
      compared_often(CHECK_READY_IN_RESET);
      if (tx_cw_ready !== 1'b0)
        fail($sformatf("tx_cw_ready is %b %s", tx_cw_ready,
                       in_reset ? "while the transmit unit is held in reset" : "in the first cycle after reset"));
    end
    if (!in_reset && reset_seen)
      since_release = 0;
    if (!in_reset) begin
      reset_cycles = 0;
      reset_seen = 0;
    end
    if (since_release >= 0) begin
      if (tx_cw_ready === 1'b1) begin
        compared("ready_rise");
        since_release = -1;
      end else if (++since_release > READY_RISE_LIMIT) begin
        fail($sformatf("tx_cw_ready stays low %0d cycles after the transmit unit left reset", READY_RISE_LIMIT));
        since_release = -1;
      end
    end
    if (ready_checks_on && !in_reset && tx_cw_ready !== 1'b1 && tx_cw_ready !== 1'b0)
      fail("tx_cw_ready is unknown");

    offered = tx_cw_valid === 1'b1;
    transfer = offered && (tx_cw_ready === 1'b1);

    // a filler pair starts at a boundary with ready high and nothing offered,
    // and ready stays low for the next 13 cycles
    if (filler_low > 0) begin
      filler_low--;
      compared_often(CHECK_READY_LOW_IN_FILLER);
      if (tx_cw_ready !== 1'b0)
        fail($sformatf("tx_cw_ready is high %0d cycles after a filler pair started", FILLER_LOW - filler_low));
    end else if (!in_reset && at_boundary && tx_cw_ready === 1'b1 && !offered) begin
      openings++;
      filler_low = FILLER_LOW;
    end

    if (transfer) begin
      if (in_reset) begin
        discarded++;
      end else if (at_boundary) begin
        if (beat == 0) begin
          record_beat(1);
          at_boundary = 0;
        end else begin
          discarded++;
        end
      end else begin
        record_beat(0);
        at_boundary = beat == BEATS - 1;
      end
    end

    // next beat
    if (transfer) begin
      beat++;
      if (beat == BEATS) begin
        beat = 0;
        pair++;
        gap_left = 0;
        if (gap_most > 0 && random_below(100) < gap_percent)
          gap_left = 1 + random_below(gap_most);
      end else if (mid_gap_percent > 0 && random_below(100) < mid_gap_percent) begin
        gap_left = 1 + random_below(3);
      end
    end else if (gap_left > 0 && !offered) begin
      gap_left--;
    end
    paused = pause && beat == 0 && !offered;
    stalled = stall && beat != 0 && !offered;
    if (offered && !transfer)
      tx_cw_valid <= 1'b1;
    else
      tx_cw_valid <= enabled && !(gap_left > 0 || (pause && beat == 0) || (stall && beat != 0));
    tx_cw_first <= (beat == 0);
    tx_cw_data <= payload_beat(pair, beat);
  end

endmodule
