// ============================================================================
// lane_rx_align.sv : marker search, lock, bit rotate and word kinds
// ============================================================================

module lane_rx_align
  import pcs_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [255:0] lane_rx_data,
  input  logic [19:0]  interval_words,

  output logic [255:0] raw_word,
  output logic [30:0]  raw_tail,

  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         word_marker,
  output logic         word_fill,

  output logic         locked,
  output logic [1:0]   lane_id,
  output logic [2:0]   symbol_errors,
  output logic         idle_seen,
  output logic         lock_lost
);

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    VERIFY = 2'd1,
    LOCKED = 2'd2
  } lock_state_t;

  function automatic logic [4:0] count_ones(input logic [25:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 26; i++) begin
      total = total + {4'd0, bits[i]};
    end
    return total;
  endfunction

  logic [255:0] raw_q;
  logic [255:1] raw_previous_q;
  logic [510:0] window;
  logic [255:0] search_hit;
  logic         search_found;
  logic [7:0]   hit_offset;
  logic [7:0]   offset_q;
  lock_state_t  state_q;

  logic [255:0] aligned;
  logic [25:0]  idle_differs;
  logic [25:0]  fill_differs;
  logic [25:0]  marker_differs;
  logic [15:0]  fixed_differs;
  logic [255:0] aligned_q;
  logic         aligned_live_q;
  logic [25:0]  idle_differs_q;
  logic [25:0]  fill_differs_q;
  logic [15:0]  marker_differs_q;

  logic [4:0]   idle_count;
  logic [4:0]   fill_count;
  logic [4:0]   marker_count;
  logic         checked;
  logic         is_idle;
  logic         is_fill;
  logic         is_other;
  logic         is_data;
  logic         at_slot;
  logic         marker_seen;
  logic         lane_id_agree;
  logic         state_agree;
  logic         state_usable;
  logic         marker_confirms;
  logic         marker_missed;
  logic         in_verify;
  logic         in_locked;
  logic         marker_taken;
  logic         slot_kept;
  logic         lock_drop;
  logic [255:0] slot_word;
  logic [286:0] descrambler_step;
  logic [30:0]  marker_state;

  logic [19:0]  remaining_q;
  logic         due_q;
  logic         missed_q;
  logic         fill_pending_q;
  logic [30:0]  descrambler_q;
  logic [1:0]   lane_id_q;

  logic         word_valid_q;
  logic [255:0] word_data_q;
  logic         word_marker_q;
  logic         word_fill_q;
  logic [2:0]   symbol_errors_q;
  logic         idle_seen_q;
  logic         lock_lost_q;

  // ------------------------------------------------------------------ raw words
  always_ff @(posedge rx_clk) begin
    raw_q          <= lane_rx_data;
    raw_previous_q <= raw_q[255:1];
  end

  // Window bit i is line bit i + 1 of the previous word. Offset 255 thus
  // takes the newest word whole, and a word is rotated out in the cycle
  // that its last bit arrives.
  assign window   = {raw_q, raw_previous_q[255:1]};
  assign raw_word = raw_q;
  assign raw_tail = raw_previous_q[255:225];

  // ------------------------------------------------------------------ marker search
  // Compare and encode share one cycle, so that the candidate offset is in
  // place for the first word after the marker. At most one offset matches
  // outside of corrupt data, and a wrong code is caught in Verify.
  for (genvar i = 0; i < 256; i++) begin : g_search
    assign search_hit[i] = window[i +: SEARCH_BITS] == MARKER[SEARCH_BITS-1:0];
  end

  assign search_found = |search_hit;

  always_comb begin
    hit_offset = '0;
    for (int i = 0; i < 256; i++) begin
      if (search_hit[i]) begin
        hit_offset = hit_offset | 8'(i);
      end
    end
  end

  // ------------------------------------------------------------------ rotate
  assign aligned        = 256'(window >> offset_q);
  assign idle_differs   = group_differs(aligned, IDLE);
  assign fill_differs   = group_differs(aligned, FILL);
  assign marker_differs = group_differs(aligned, MARKER);

  always_comb begin
    int k;
    k = 0;
    fixed_differs = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (MARKER_FIXED_GROUPS[g]) begin
        fixed_differs[k] = marker_differs[g];
        k = k + 1;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    aligned_q        <= aligned;
    idle_differs_q   <= idle_differs;
    fill_differs_q   <= fill_differs;
    marker_differs_q <= fixed_differs;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      aligned_live_q <= 1'b0;
    end else begin
      aligned_live_q <= state_q != SEARCH;
    end
  end

  // ------------------------------------------------------------------ word kinds
  assign idle_count   = count_ones(idle_differs_q);
  assign fill_count   = count_ones(fill_differs_q);
  assign marker_count = count_ones({10'd0, marker_differs_q});

  assign checked     = aligned_live_q & (state_q != SEARCH);
  assign is_idle     = idle_count <= 5'd4;
  assign is_fill     = fill_count <= 5'd4;
  assign is_other    = ~is_idle & ~is_fill;
  assign is_data     = is_other & ~due_q;
  assign at_slot     = is_other & due_q;
  assign marker_seen = at_slot & (marker_count <= 5'd2);

  assign marker_state  = aligned_q[STATE_LSB +: 31];
  assign lane_id_agree = aligned_q[LANE_ID_LSB +: 10] == aligned_q[LANE_ID2_LSB +: 10];
  assign state_agree   = marker_state == aligned_q[STATE2_LSB +: 31];
  assign state_usable  = state_agree & (marker_state != 31'd0);

  assign marker_confirms = marker_seen & lane_id_agree & state_agree;
  assign marker_missed   = at_slot & ~marker_seen;

  assign descrambler_step = prbs31_advance(descrambler_q);

  // ------------------------------------------------------------------ lock
  assign in_verify    = checked & (state_q == VERIFY);
  assign in_locked    = checked & (state_q == LOCKED);
  assign marker_taken = (in_locked & marker_seen) | (in_verify & marker_confirms);
  assign slot_kept    = in_locked & marker_missed & ~missed_q;
  assign lock_drop    = in_locked & marker_missed & missed_q;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      state_q     <= SEARCH;
      offset_q    <= '0;
      remaining_q <= '0;
      due_q       <= 1'b0;
      missed_q    <= 1'b0;
    end else if (state_q == SEARCH) begin
      missed_q <= 1'b0;
      if (search_found) begin
        state_q     <= VERIFY;
        offset_q    <= hit_offset;
        remaining_q <= interval_words;
        due_q       <= 1'b0;
      end
    end else if (aligned_live_q) begin
      if (is_data) begin
        remaining_q <= remaining_q - 20'd1;
        due_q       <= remaining_q == 20'd1;
      end
      if (at_slot) begin
        remaining_q <= interval_words;
        due_q       <= 1'b0;
      end
      if (in_verify & at_slot) begin
        state_q <= marker_confirms ? LOCKED : SEARCH;
      end
      if (in_locked & marker_seen) begin
        missed_q <= 1'b0;
      end
      if (slot_kept) begin
        missed_q <= 1'b1;
      end
      if (lock_drop) begin
        state_q <= SEARCH;
      end
    end
  end

  // ------------------------------------------------------------------ descrambler, lane ID and fill tag
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      descrambler_q  <= SCRAMBLER_SEED;
      lane_id_q      <= '0;
      fill_pending_q <= 1'b0;
    end else if (checked) begin
      if (is_data) begin
        descrambler_q <= descrambler_step[286:256];
      end else if (marker_taken & state_usable) begin
        descrambler_q <= marker_state;
      end
      if (marker_taken) begin
        lane_id_q <= aligned_q[LANE_ID_LSB +: 2];
      end
      if (is_fill) begin
        fill_pending_q <= 1'b1;
      end else if (is_data) begin
        fill_pending_q <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ receive FIFO word
  // The first missed marker still takes its slot in the FIFO, flagged as a
  // marker and carrying the lane ID of the last recognised one, so that the
  // lane stays in step with the others.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      word_valid_q    <= 1'b0;
      word_marker_q   <= 1'b0;
      word_fill_q     <= 1'b0;
      symbol_errors_q <= '0;
      idle_seen_q     <= 1'b0;
      lock_lost_q     <= 1'b0;
    end else begin
      word_valid_q    <= (in_locked & is_data) | marker_taken | slot_kept;
      word_marker_q   <= checked & at_slot;
      word_fill_q     <= fill_pending_q & is_data;
      idle_seen_q     <= in_locked & is_idle;
      lock_lost_q     <= lock_drop;
      if (checked & is_idle) begin
        symbol_errors_q <= idle_count[2:0];
      end else if (checked & is_fill) begin
        symbol_errors_q <= fill_count[2:0];
      end else if (marker_taken) begin
        symbol_errors_q <= marker_count[2:0];
      end else begin
        symbol_errors_q <= '0;
      end
    end
  end

  always_comb begin
    slot_word = aligned_q;
    if (~marker_seen) begin
      slot_word[LANE_ID_LSB +: 10]  = {8'd0, lane_id_q};
      slot_word[LANE_ID2_LSB +: 10] = {8'd0, lane_id_q};
    end
  end

  // Only a marker slot is written raw at an expected marker position, so
  // that position alone selects between raw and descrambled words.
  always_ff @(posedge rx_clk) begin
    if (due_q) begin
      word_data_q <= slot_word;
    end else begin
      word_data_q <= aligned_q ^ descrambler_step[255:0];
    end
  end

  assign word_valid    = word_valid_q;
  assign word_data     = word_data_q;
  assign word_marker   = word_marker_q;
  assign word_fill     = word_fill_q;
  assign locked        = state_q == LOCKED;
  assign lane_id       = lane_id_q;
  assign symbol_errors = symbol_errors_q;
  assign idle_seen     = idle_seen_q;
  assign lock_lost     = lock_lost_q;

endmodule
