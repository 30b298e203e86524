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

  output logic         write_valid,
  output logic [255:0] write_data,
  output logic         write_marker,
  output logic         write_fill,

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
  logic [255:0] aligned_q;
  logic         aligned_live_q;

  logic [25:0]  idle_differs;
  logic [25:0]  fill_differs;
  logic [25:0]  marker_differs;
  logic [15:0]  fixed_differs;

  logic [4:0]   idle_count;
  logic [4:0]   fill_count;
  logic [4:0]   marker_count;
  logic [255:0] kind_word_q;
  logic         kind_live_q;
  logic         idle_q;
  logic         fill_q;
  logic         marker_q;
  logic [2:0]   idle_count_q;
  logic [2:0]   fill_count_q;
  logic [1:0]   marker_count_q;
  logic         lane_id_agree_q;
  logic         state_agree_q;
  logic         state_usable_q;

  logic         other;
  logic         is_data;
  logic         at_slot;
  logic         marker_seen;
  logic         marker_missed;
  logic         in_verify;
  logic         in_locked;
  logic         locked_q;
  logic         marker_confirms;
  logic         marker_taken;
  logic         slot_kept;
  logic         lock_drop;
  logic         search_again;
  logic [286:0] descrambler_step;
  logic [255:0] slot_word;

  logic [19:0]  remaining_q;
  logic         due_q;
  logic         missed_q;
  logic         fill_pending_q;
  logic [30:0]  descrambler_q;
  logic [1:0]   lane_id_q;

  logic [2:0]   symbol_errors_q;
  logic         idle_seen_q;
  logic         lock_lost_q;

  // ------------------------------------------------------------------ raw words
  // Receive latency in rx_clk after the word with a marker's last bit: the
  // next raw word (1), its rotation (2), its kind (3), and the FIFO entry
  // with its write pointer (4). That is the partition's whole rx_clk budget.
  always_ff @(posedge rx_clk) begin
    raw_q          <= lane_rx_data;
    raw_previous_q <= raw_q[255:1];
  end

  // Window bit i is line bit i + 1 of the previous word. Offset 255 thus
  // takes the newest word whole, and a word is rotated out in the cycle
  // that its last bit arrives.
  assign window   = {raw_q, raw_previous_q};
  assign raw_word = raw_q;
  assign raw_tail = raw_previous_q[255:225];

  // ------------------------------------------------------------------ marker search
  // Compare and encode share one cycle, so that the candidate offset is in
  // place for the first word after the marker. Outside of corrupt data at
  // most one offset matches, and a wrong code fails in Verify.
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
  assign aligned = 256'(window >> offset_q);

  always_ff @(posedge rx_clk) begin
    aligned_q <= aligned;
  end

  // Words rotated at the old offset are still in flight when the lane goes
  // back to Search, so their tags are cleared on the same edge.
  always_ff @(posedge rx_clk) begin
    if (rx_rst | search_again) begin
      aligned_live_q <= 1'b0;
      kind_live_q    <= 1'b0;
    end else begin
      aligned_live_q <= state_q != SEARCH;
      kind_live_q    <= aligned_live_q;
    end
  end

  // ------------------------------------------------------------------ word kinds
  assign idle_differs   = group_differs(aligned_q, IDLE);
  assign fill_differs   = group_differs(aligned_q, FILL);
  assign marker_differs = group_differs(aligned_q, MARKER);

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

  assign idle_count   = count_ones(idle_differs);
  assign fill_count   = count_ones(fill_differs);
  assign marker_count = count_ones({10'd0, fixed_differs});

  always_ff @(posedge rx_clk) begin
    kind_word_q     <= aligned_q;
    idle_q          <= idle_count <= 5'd4;
    fill_q          <= fill_count <= 5'd4;
    marker_q        <= marker_count <= 5'd2;
    idle_count_q    <= idle_count[2:0];
    fill_count_q    <= fill_count[2:0];
    marker_count_q  <= marker_count[1:0];
    lane_id_agree_q <= aligned_q[LANE_ID_LSB +: 10] == aligned_q[LANE_ID2_LSB +: 10];
    state_agree_q   <= aligned_q[STATE_LSB +: 31] == aligned_q[STATE2_LSB +: 31];
    state_usable_q  <= aligned_q[STATE_LSB +: 31] != 31'd0;
  end

  // ------------------------------------------------------------------ lock
  assign other           = ~idle_q & ~fill_q;
  assign is_data         = other & ~due_q;
  assign at_slot         = other & due_q;
  assign marker_seen     = at_slot & marker_q;
  assign marker_missed   = at_slot & ~marker_q;
  assign in_verify       = kind_live_q & (state_q == VERIFY);
  assign in_locked       = kind_live_q & (state_q == LOCKED);
  assign marker_confirms = marker_seen & lane_id_agree_q & state_agree_q;
  assign marker_taken    = (in_locked & marker_seen) | (in_verify & marker_confirms);
  assign slot_kept       = in_locked & marker_missed & ~missed_q;
  assign lock_drop       = in_locked & marker_missed & missed_q;
  assign search_again    = lock_drop | (in_verify & at_slot & ~marker_confirms);

  // In Search the offset and the interval count follow the search every
  // cycle, so that only the state waits for the match.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      state_q     <= SEARCH;
      offset_q    <= '0;
      remaining_q <= '0;
      due_q       <= 1'b0;
      missed_q    <= 1'b0;
    end else if (state_q == SEARCH) begin
      offset_q    <= hit_offset;
      remaining_q <= interval_words;
      due_q       <= 1'b0;
      missed_q    <= 1'b0;
      if (search_found) begin
        state_q <= VERIFY;
      end
    end else if (kind_live_q) begin
      if (is_data) begin
        remaining_q <= remaining_q - 20'd1;
        due_q       <= remaining_q == 20'd1;
      end
      if (at_slot) begin
        remaining_q <= interval_words;
        due_q       <= 1'b0;
      end
      if (in_locked & marker_seen) begin
        missed_q <= 1'b0;
      end
      if (slot_kept) begin
        missed_q <= 1'b1;
      end
      if (search_again) begin
        state_q <= SEARCH;
      end else if (in_verify & at_slot) begin
        state_q <= LOCKED;
      end
    end
  end

  // ------------------------------------------------------------------ descrambler, lane ID and fill tag
  assign descrambler_step = prbs31_advance(descrambler_q);

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      descrambler_q  <= SCRAMBLER_SEED;
      lane_id_q      <= '0;
      fill_pending_q <= 1'b0;
    end else if (kind_live_q) begin
      if (is_data) begin
        descrambler_q <= descrambler_step[286:256];
      end else if (marker_taken & state_agree_q & state_usable_q) begin
        descrambler_q <= kind_word_q[STATE_LSB +: 31];
      end
      if (marker_taken & lane_id_agree_q) begin
        lane_id_q <= kind_word_q[LANE_ID_LSB +: 2];
      end
      if (fill_q) begin
        fill_pending_q <= 1'b1;
      end else if (is_data) begin
        fill_pending_q <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ receive FIFO word
  // The first missed marker still takes its slot in the FIFO, flagged as a
  // marker and carrying the kept lane ID, so that the lane stays in step with
  // the others. A recognised marker whose lane ID copies differ carries the
  // kept lane ID too, so the two copies of every slot agree and the reorder
  // reads one of them.
  always_comb begin
    slot_word = kind_word_q;
    if (~marker_q | ~lane_id_agree_q) begin
      slot_word[LANE_ID_LSB +: 10]  = {8'd0, lane_id_q};
      slot_word[LANE_ID2_LSB +: 10] = {8'd0, lane_id_q};
    end
  end

  // Only a marker slot is written raw, so the expected marker position alone
  // selects between raw and descrambled words.
  assign write_valid  = (in_locked & is_data) | marker_taken | slot_kept;
  assign write_data   = due_q ? slot_word : kind_word_q ^ descrambler_step[255:0];
  assign write_marker = due_q;
  assign write_fill   = fill_pending_q & ~due_q;

  // ------------------------------------------------------------------ events
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      symbol_errors_q <= '0;
      idle_seen_q     <= 1'b0;
      lock_lost_q     <= 1'b0;
      locked_q        <= 1'b0;
    end else begin
      locked_q    <= state_q == LOCKED;
      idle_seen_q <= in_locked & idle_q;
      lock_lost_q <= lock_drop;
      if (kind_live_q & idle_q) begin
        symbol_errors_q <= idle_count_q;
      end else if (kind_live_q & fill_q) begin
        symbol_errors_q <= fill_count_q;
      end else if (marker_taken) begin
        symbol_errors_q <= {1'b0, marker_count_q};
      end else begin
        symbol_errors_q <= '0;
      end
    end
  end

  assign locked        = locked_q;
  assign lane_id       = lane_id_q;
  assign symbol_errors = symbol_errors_q;
  assign idle_seen     = idle_seen_q;
  assign lock_lost     = lock_lost_q;

endmodule
