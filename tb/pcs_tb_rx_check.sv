// ============================================================================
// pcs_tb_rx_check.sv : receive bus scoreboard
// ============================================================================

module pcs_tb_rx_check (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [799:0] rx_cw_data,
  input  logic         rx_cw_valid,
  input  logic         rx_cw_first
);

  import pcs_tb_pkg::*;

  localparam int STRICT  = 0;
  localparam int RESYNC  = 1;
  localparam int GARBAGE = 2;
  localparam int RESET_GRACE = 12;
  localparam int SEARCH_SPAN = 5 * 4096;

  // ------------------------------------------------------------------ state
  int      mode;
  int      expected;
  bit      in_pair;
  bit      ignoring;
  int      current;
  int      beat;
  int      delivered;
  int      lost;
  int      synced;
  int      floor;
  int      garbage_pairs;
  bit      checks_on;
  bit      valid_must_be_low;
  int      reset_cycles;
  bit      reset_seen;
  bit      skipped;
  realtime last_edge;
  longint unsigned delivered_cycle [int];

  initial begin
    mode = RESYNC;
    expected = 0;
    in_pair = 0;
    ignoring = 0;
    current = 0;
    beat = 0;
    delivered = 0;
    lost = 0;
    synced = 0;
    floor = 0;
    garbage_pairs = 0;
    checks_on = 0;
    valid_must_be_low = 0;
    reset_cycles = 0;
    reset_seen = 0;
    skipped = 0;
    last_edge = 0.0;
  end

  // Recovery counts only pairs accepted after the window opened, because
  // pairs already in flight can still arrive intact.
  function automatic void open_window(int kind);
    mode = kind;
    synced = 0;
    floor = accepted_id.size();
  endfunction

  function automatic void close_window();
    mode = STRICT;
  endfunction

  // ------------------------------------------------------------------ receive latency
  function automatic void note_latency(int entry);
    longint key;
    realtime latest = -1.0;
    if (!interval_of_pair.exists(entry))
      return;
    key = interval_of_pair[entry];
    for (int lane = 0; lane < LANES; lane++) begin
      if (!marker_sampled.exists(key * LANES + lane))
        return;
      if (marker_sampled[key * LANES + lane] > latest)
        latest = marker_sampled[key * LANES + lane];
    end
    rx_latency_samples++;
    if (last_edge - latest > rx_latency_worst)
      rx_latency_worst = last_edge - latest;
    if (check_latency && last_edge - latest > rx_budget())
      fail($sformatf("receive latency %0.3f ns of pair %0d exceeds %0.3f ns", last_edge - latest,
                     accepted_id[entry], rx_budget()));
  endfunction

  function automatic int find_pair(beat_t data);
    int limit = accepted_id.size();
    if (limit > expected + SEARCH_SPAN)
      limit = expected + SEARCH_SPAN;
    for (int entry = expected; entry < limit; entry++)
      if (accepted_key[entry] == data[63:0] && accepted_beats[entry] == BEATS &&
          receive_beat(accepted_id[entry], 0) == data)
        return entry;
    return -1;
  endfunction

  // ------------------------------------------------------------------ every core_clk edge
  always @(posedge core_clk) begin
    bit in_reset;
    beat_t data;
    in_reset = (core_rst_n !== 1'b1) || (rx_rst_n0 !== 1'b1) || (rx_rst_n1 !== 1'b1) ||
               (rx_rst_n2 !== 1'b1) || (rx_rst_n3 !== 1'b1);
    data = rx_cw_data;

    // rx_cw_valid is low while any receive path is held in reset
    if (in_reset) begin
      reset_cycles++;
      reset_seen = 1;
    end
    if (checks_on && ((in_reset && reset_cycles > RESET_GRACE) || (!in_reset && reset_seen) || valid_must_be_low)) begin
      compared_often(CHECK_VALID_LOW);
      if (rx_cw_valid !== 1'b0)
        fail($sformatf("rx_cw_valid is %b %s", rx_cw_valid,
                       valid_must_be_low ? "while the lanes cannot be aligned" :
                       in_reset ? "while a receive path is held in reset" : "in the first cycle after reset"));
    end
    if (!in_reset) begin
      reset_cycles = 0;
      reset_seen = 0;
    end

    if (checks_on && rx_cw_valid !== 1'b1 && rx_cw_valid !== 1'b0)
      fail("rx_cw_valid is unknown");

    if (checks_on && rx_cw_valid === 1'b0) begin
      compared_often(CHECK_RX_ZERO_WHEN_IDLE);
      if (rx_cw_data !== '0 || rx_cw_first !== 1'b0)
        fail("rx_cw_data or rx_cw_first is not zero while rx_cw_valid is low");
    end

    if (checks_on && rx_cw_valid === 1'b1) begin
      if (rx_cw_first === 1'b1) begin
        int entry;
        if (in_pair && !ignoring && mode == STRICT)
          fail($sformatf("pair %0d ends after beat %0d", accepted_id[current], beat));
        // A pair held open by an encoder stall can start on the bus before
        // its last beats are taken.
        if (mode == STRICT) begin
          entry = (expected < accepted_id.size() && accepted_beats[expected] >= 1 &&
                   receive_beat(accepted_id[expected], 0) == data) ? expected : -1;
          if (entry < 0)
            fail($sformatf("beat 0 differs from pair %0d, the next expected (%0d pairs delivered)",
                           expected < accepted_id.size() ? accepted_id[expected] : -1, delivered));
        end else begin
          entry = find_pair(data);
          if (entry < 0 && mode == RESYNC)
            fail($sformatf("a pair that was never sent is delivered (%0d pairs delivered)", delivered));
        end
        compared_often(CHECK_RX_BEATS);
        if (entry >= 0 && (entry != expected || skipped)) begin
          compared("restart_at_interval");
          if (!interval_of_pair.exists(entry))
            fail($sformatf("delivery restarts with pair %0d, which does not open an interval", accepted_id[entry]));
        end
        if (entry >= 0) begin
          skipped = 0;
          lost += entry - expected;
          current = entry;
          expected = entry;
          beat = 0;
          in_pair = 1;
          ignoring = 0;
          delivered_cycle[entry] = core_cycle;
          note_latency(entry);
        end else begin
          in_pair = 1;
          ignoring = 1;
          skipped = 1;
          garbage_pairs++;
        end
      end else if (!in_pair) begin
        if (mode != GARBAGE)
          fail("rx_cw_valid without a pair started by rx_cw_first");
      end else if (!ignoring) begin
        beat++;
        compared_often(CHECK_RX_BEATS);
        if (beat >= BEATS)
          fail($sformatf("pair %0d has more than %0d beats", accepted_id[current], BEATS));
        else if (accepted_beats[current] <= beat)
          fail($sformatf("beat %0d of pair %0d is delivered before it was taken", beat, accepted_id[current]));
        else if (receive_beat(accepted_id[current], beat) != data) begin
          // a disturbed lane may pass wrong words before it loses lock
          if (mode == GARBAGE) begin
            ignoring = 1;
            skipped = 1;
            garbage_pairs++;
          end else begin
            fail($sformatf("pair %0d beat %0d differs in bits %h", accepted_id[current], beat,
                           receive_beat(accepted_id[current], beat) ^ data));
          end
        end
      end
      if (in_pair && !ignoring && beat == BEATS - 1) begin
        in_pair = 0;
        expected = current + 1;
        delivered++;
        if (current >= floor)
          synced++;
      end
    end
    last_edge = $realtime;
  end

endmodule
