// ============================================================================
// pcs_reorder.sv : lane order, marker removal, gearbox and de-interleave
// ============================================================================

module pcs_reorder (
  input  logic              core_clk,
  input  logic              rst,

  // deskew output registers, by physical lane
  input  logic [3:0][255:0] lane_data,
  input  logic              lane_valid,
  input  logic [3:0]        lane_marker,
  input  logic              lane_fill,
  input  logic              dropped,
  output logic              realign,
  output logic              aligned,

  // codeword pairs to the decoder
  output logic [799:0]      rx_cw_data,
  output logic              rx_cw_valid,
  output logic              rx_cw_first
);

  localparam logic [3:0] LAST_BEAT = 4'd13;

  // ==========================================================================
  // Marker check and lane order
  // ==========================================================================
  logic             synced_q;
  logic             all_markers;
  logic             any_marker;
  logic [3:0][3:0]  select_next;
  logic             permutation;
  logic [3:0]       marker_word;
  logic             synced_next;
  logic             mismatch;
  logic             select_load;

  assign all_markers = lane_valid & (&lane_marker);
  assign any_marker  = lane_valid & (|lane_marker);

  // Logical lane L comes from the physical lane whose marker slot carries ID
  // L. The receive lane writes both lane ID copies of every slot alike, so
  // only the first is compared.
  always_comb begin
    for (int logical = 0; logical < 4; logical++) begin
      for (int phys = 0; phys < 4; phys++) begin
        select_next[logical][phys] = lane_data[phys][pcs_pkg::LANE_ID_LSB +: 2] == 2'(logical);
      end
    end
  end

  assign permutation = (|select_next[0]) & (|select_next[1]) & (|select_next[2]) & (|select_next[3]);
  assign select_load = all_markers & permutation;

  // A lane that misses an expected marker keeps the slot, flagged as a
  // marker. Where every lane keeps a slot that holds scrambled data, the
  // true markers passed earlier as data, for example after a marker interval
  // change that the transmitter applied one interval after the lanes, and
  // the words since then were descrambled out of step. A slot counts as a
  // marker word when at least two of fixed groups 0 to 3 equal MARKER's.
  // Scrambled data matches one group in 1,024, and a marker passes with
  // two of those groups in error.
  always_comb begin
    for (int phys = 0; phys < 4; phys++) begin
      logic [25:0] differs;
      logic [3:0]  same;
      differs = pcs_pkg::group_differs(lane_data[phys], pcs_pkg::MARKER);
      same    = ~differs[3:0];
      marker_word[phys] = (same[0] & same[1]) | (same[0] & same[2]) | (same[0] & same[3])
                        | (same[1] & same[2]) | (same[1] & same[3]) | (same[2] & same[3]);
    end
  end

  // A set of kept slots without a marker word clears the alignment.
  assign synced_next = (rst | dropped) ? 1'b0 : ~mismatch & (synced_q | select_load);

  // Once aligned, markers that are not read in one cycle end the alignment.
  // Before that, the first read after the deskew aligns is the four markers,
  // and a set of lane IDs that is not a permutation ends it. Either case
  // counts as a deskew error. Stray words after a loss are ignored. A set of
  // kept slots without a marker word ends the alignment without an error,
  // as a lock loss does, and only a set with a marker word starts one.
  assign mismatch    = synced_q ? (any_marker & ~select_load) : (all_markers & ~permutation);

  always_ff @(posedge core_clk) begin
    if (rst | dropped) begin
      synced_q <= 1'b0;
      realign  <= 1'b0;
    end else begin
      synced_q <= synced_next & (~select_load | (|marker_word));
      realign  <= mismatch;
    end
  end

  assign aligned = synced_q;

  // ==========================================================================
  // Gearbox control
  // ==========================================================================
  // Runs one cycle ahead of the data, on the word in the deskew output
  // register, which each lane appends to its slots at the next edge. held_q
  // counts the bytes kept once the current beat has gone, from byte
  // (-held_q) mod 32 of the oldest slot.
  logic [5:0] held_q;
  logic [3:0] beat_index_q;
  logic       discard_q;
  logic       slot0_fill_q;
  logic       slot1_fill_q;

  logic       word_in;
  logic       word_fill;
  logic [1:0] slots_used;
  logic [4:0] offset;
  logic [4:0] need;
  logic [6:0] available;
  logic       emit;
  logic       consumed;
  logic [6:0] held_after;
  logic [5:0] held_next;
  logic [2:0] append;
  logic       slot0_load;
  logic       slot0_from_slot1;
  logic       slot1_load;
  logic       pair_first;
  logic       pair_discard;

  assign word_in   = synced_q & lane_valid & ~any_marker;
  assign word_fill = lane_fill;

  always_comb begin
    if (held_q == 6'd0) begin
      slots_used = 2'd0;
    end else if (held_q <= 6'd32) begin
      slots_used = 2'd1;
    end else begin
      slots_used = 2'd2;
    end
  end

  assign offset    = 5'd0 - held_q[4:0];
  assign need      = (beat_index_q == LAST_BEAT) ? 5'd15 : 5'd25;
  assign available = {1'b0, held_q} + {1'b0, word_in, 5'd0};
  assign emit      = available >= {2'd0, need};
  assign consumed  = emit & (slots_used != 2'd0) & ({1'b0, offset} + {1'b0, need} >= 6'd32);
  assign held_after = available - (emit ? {2'd0, need} : 7'd0);
  assign held_next  = held_after[5:0];

  assign append[0]        = word_in & (slots_used == 2'd0);
  assign append[1]        = word_in & (slots_used == 2'd1);
  assign append[2]        = word_in & (slots_used == 2'd2);

  // fill tags of the words kept
  assign slot0_load       = consumed | (slots_used == 2'd0);
  assign slot0_from_slot1 = slots_used == 2'd2;
  assign slot1_load       = (slots_used == 2'd2) ? consumed : ((slots_used == 2'd1) & ~consumed);

  // A pair whose first byte lies in a word tagged by a fill word is dropped.
  assign pair_first   = emit & (beat_index_q == 4'd0);
  assign pair_discard = pair_first ? ((slots_used != 2'd0) ? slot0_fill_q : word_fill) : discard_q;

  always_ff @(posedge core_clk) begin
    if (rst | dropped | ~synced_q) begin
      held_q       <= 6'd0;
      beat_index_q <= 4'd0;
      discard_q    <= 1'b0;
      slot0_fill_q <= 1'b0;
      slot1_fill_q <= 1'b0;
    end else begin
      held_q    <= held_next;
      discard_q <= pair_discard;
      if (emit) begin
        beat_index_q <= (beat_index_q == LAST_BEAT) ? 4'd0 : beat_index_q + 4'd1;
      end
      if (slot0_load) begin
        slot0_fill_q <= slot0_from_slot1 ? slot1_fill_q : word_fill;
      end
      if (slot1_load) begin
        slot1_fill_q <= word_fill;
      end
    end
  end

  // The read rate of the deskew keeps the bytes held within two slots, so a
  // third slot is only ever taken by the word that arrives.
  always_ff @(posedge core_clk) begin
    if (!rst) begin
      assert (held_after <= 7'd55);
    end
  end

  // beat flags, in step with the gearbox data
  logic ctrl_valid_q;
  logic ctrl_first_q;
  logic ctrl_last_q;
  logic beat_valid_q;
  logic beat_first_q;
  logic beat_last_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ctrl_valid_q <= 1'b0;
      ctrl_first_q <= 1'b0;
      ctrl_last_q  <= 1'b0;
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_last_q  <= 1'b0;
    end else begin
      ctrl_valid_q <= emit & ~pair_discard & synced_q;
      ctrl_first_q <= pair_first;
      ctrl_last_q  <= beat_index_q == LAST_BEAT;
      beat_valid_q <= ctrl_valid_q;
      beat_first_q <= ctrl_first_q;
      beat_last_q  <= ctrl_last_q;
    end
  end

  // ==========================================================================
  // Lane map and gearbox data, one per logical lane
  // ==========================================================================
  logic [3:0][199:0] beat;

  pcs_reorder_lane u_lane0 (
    .core_clk         (core_clk),
    .rst              (rst),
    .lane_data        (lane_data),
    .select_load      (select_load),
    .select_next      (select_next[0]),
    .append           (append),
    .consumed         (consumed),
    .offset           (offset),
    .beat             (beat[0])
  );

  pcs_reorder_lane u_lane1 (
    .core_clk         (core_clk),
    .rst              (rst),
    .lane_data        (lane_data),
    .select_load      (select_load),
    .select_next      (select_next[1]),
    .append           (append),
    .consumed         (consumed),
    .offset           (offset),
    .beat             (beat[1])
  );

  pcs_reorder_lane u_lane2 (
    .core_clk         (core_clk),
    .rst              (rst),
    .lane_data        (lane_data),
    .select_load      (select_load),
    .select_next      (select_next[2]),
    .append           (append),
    .consumed         (consumed),
    .offset           (offset),
    .beat             (beat[2])
  );

  pcs_reorder_lane u_lane3 (
    .core_clk         (core_clk),
    .rst              (rst),
    .lane_data        (lane_data),
    .select_load      (select_load),
    .select_next      (select_next[3]),
    .append           (append),
    .consumed         (consumed),
    .offset           (offset),
    .beat             (beat[3])
  );

  // ==========================================================================
  // De-interleave and output register
  // ==========================================================================
  // Symbol j of logical lane 0 is codeword A symbol 2j of the beat, and
  // symbol j of lane 2 is A symbol 2j+1. Lanes 1 and 3 give codeword B
  // alike. Beat 13 keeps symbols 0 to 23 of each codeword.
  //
  // From the partition's word to this register the top takes seven core_clk:
  // deskew band register, macro write, macro read, deskew output register,
  // slot register, beat register and output register.
  logic [799:0] rx_data_next;

  always_comb begin
    for (int k = 0; k < 40; k++) begin
      if (beat_valid_q & (~beat_last_q | (k < 24))) begin
        rx_data_next[10*k +: 10]       = beat[2*(k%2)][10*(k/2) +: 10];
        rx_data_next[400 + 10*k +: 10] = beat[2*(k%2)+1][10*(k/2) +: 10];
      end else begin
        rx_data_next[10*k +: 10]       = 10'd0;
        rx_data_next[400 + 10*k +: 10] = 10'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rx_cw_data  <= '0;
      rx_cw_valid <= 1'b0;
      rx_cw_first <= 1'b0;
    end else begin
      rx_cw_data  <= rx_data_next;
      rx_cw_valid <= beat_valid_q;
      rx_cw_first <= beat_valid_q & beat_first_q;
    end
  end

endmodule
