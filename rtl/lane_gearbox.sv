// ============================================================================
// lane_gearbox.sv : 200-to-256-bit gearbox with marker, fill and idle words
// ============================================================================

module lane_gearbox
  import pcs_pkg::*;
(
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         start,
  input  logic         prbs_enable,
  input  logic         clear_idle_count,

  input  logic         first_valid,
  input  logic [199:0] first_data,
  input  logic         first_last,
  input  logic         first_marker,
  input  logic         first_fill,
  input  logic [1:0]   first_lane_id,
  input  logic         second_valid,
  input  logic [199:0] second_data,
  input  logic         second_last,
  input  logic         second_marker,
  input  logic         second_fill,
  output logic         take_first,
  output logic         take_second,

  output logic [255:0] lane_tx_data,
  output logic         stat_toggle,
  output logic [31:0]  stat_idle_count
);

  localparam int HOLD_BYTES = 56;
  localparam int HOLD_BITS  = 8 * HOLD_BYTES;
  localparam int PAIR_BITS  = 2 * BEAT_BITS;

  logic                 start_q;
  logic                 running_q;
  logic [HOLD_BITS-1:0] hold_q;
  logic [5:0]           level_q;
  logic                 fill_pending_q;
  logic                 fill_sent_q;
  logic [5:0]           fill_position_q;
  logic [30:0]          scrambler_q;
  logic [30:0]          prbs_q;
  logic                 prbs_send_q;
  logic [255:0]         word_q;
  logic                 idle_sent_q;
  logic [4:0]           publish_count_q;
  logic                 stat_toggle_q;
  logic [31:0]          stat_idle_q;

  logic                 fill_now;
  logic                 emit_data;
  logic                 marker_slot;
  logic                 marker_wait;
  logic [5:0]           residue;
  logic [5:0]           first_bytes;
  logic [5:0]           second_bytes;
  logic                 fits_first;
  logic                 fits_both;
  logic [5:0]           added_bytes;
  logic [5:0]           level_next;
  logic [PAIR_BITS-1:0] beat_pair;
  logic [HOLD_BITS-1:0] kept_hold;
  logic [HOLD_BITS-1:0] placed_beats;
  logic [HOLD_BITS-1:0] hold_next;
  logic [286:0]         scrambler_step;
  logic [286:0]         prbs_step;
  logic [255:0]         marker_word;
  logic [255:0]         word_next;
  logic                 idle_next;
  logic [31:0]          idle_count;

  // ------------------------------------------------------------------ start
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      start_q   <= 1'b0;
      running_q <= 1'b0;
    end else begin
      start_q   <= start;
      running_q <= running_q | start_q;
    end
  end

  // ------------------------------------------------------------------ word kind
  // The residue after a data word is level - 32, which is level[4:0]
  // because at most 56 bytes are held.
  assign fill_now    = fill_pending_q & ~fill_position_q[5] & ~fill_sent_q;
  assign emit_data   = running_q & level_q[5] & ~fill_now;
  assign residue     = emit_data ? {1'b0, level_q[4:0]} : level_q;
  assign marker_slot = running_q & first_valid & first_marker & (level_q == 6'd0);

  // A marker beat waits while a data word is still held before it. A marker
  // beat behind a partial word is taken as data, so the lane never stalls.
  assign marker_wait = first_marker & level_q[5];

  // ------------------------------------------------------------------ beat intake
  assign first_bytes  = first_last ? 6'd15 : 6'd25;
  assign second_bytes = second_last ? 6'd15 : 6'd25;

  always_comb begin
    case ({first_last, second_last})
      2'b00:   fits_both = residue <= 6'd6;
      2'b11:   fits_both = residue <= 6'd26;
      default: fits_both = residue <= 6'd16;
    endcase
  end

  assign fits_first  = first_last ? (residue <= 6'd41) : (residue <= 6'd31);
  assign take_first  = running_q & first_valid & ~marker_wait & fits_first;
  assign take_second = take_first & second_valid & ~second_marker & fits_both;

  always_comb begin
    if (take_second) begin
      added_bytes = first_bytes + second_bytes;
    end else if (take_first) begin
      added_bytes = first_bytes;
    end else begin
      added_bytes = 6'd0;
    end
  end

  assign level_next = residue + added_bytes;

  // ------------------------------------------------------------------ hold register
  // Transmit latency after the FIFO write: two synchronizer stages, the hold
  // register (3) and the output word (4), plus one marker slot and one word
  // of queue. The level, residue and take decisions feed the shift in the
  // same cycle and must not be pipelined.
  assign beat_pair    = first_last ? {80'd0, second_data, first_data[LAST_BITS-1:0]} : {second_data, first_data};
  assign kept_hold    = emit_data ? {256'd0, hold_q[HOLD_BITS-1:256]} : hold_q;
  assign placed_beats = HOLD_BITS'(beat_pair) << {residue, 3'b000};

  always_comb begin
    for (int i = 0; i < HOLD_BYTES; i++) begin
      if (6'(i) < residue) begin
        hold_next[8*i +: 8] = kept_hold[8*i +: 8];
      end else begin
        hold_next[8*i +: 8] = placed_beats[8*i +: 8];
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    hold_q <= hold_next;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      level_q <= '0;
    end else begin
      level_q <= level_next;
    end
  end

  // ------------------------------------------------------------------ fill tracking
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      fill_pending_q  <= 1'b0;
      fill_sent_q     <= 1'b0;
      fill_position_q <= '0;
    end else if (take_first & first_fill) begin
      fill_pending_q  <= 1'b1;
      fill_sent_q     <= 1'b0;
      fill_position_q <= residue;
    end else if (take_second & second_fill) begin
      fill_pending_q  <= 1'b1;
      fill_sent_q     <= 1'b0;
      fill_position_q <= residue + first_bytes;
    end else if (emit_data) begin
      fill_pending_q  <= fill_pending_q & fill_position_q[5];
      fill_position_q <= {1'b0, fill_position_q[4:0]};
    end else if (fill_now) begin
      fill_sent_q     <= 1'b1;
    end
  end

  // ------------------------------------------------------------------ scrambler and PRBS31
  assign scrambler_step = prbs31_advance(scrambler_q);
  assign prbs_step      = prbs31_advance(prbs_q);

  always_ff @(posedge tx_clk) begin
    if (tx_rst | ~running_q) begin
      scrambler_q <= SCRAMBLER_SEED;
    end else if (emit_data) begin
      scrambler_q <= scrambler_step[286:256];
    end
  end

  always_ff @(posedge tx_clk) begin
    prbs_send_q <= prbs_enable & ~tx_rst;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      prbs_q <= SCRAMBLER_SEED;
    end else if (prbs_send_q) begin
      prbs_q <= prbs_step[286:256];
    end
  end

  // ------------------------------------------------------------------ output word
  always_comb begin
    marker_word = MARKER;
    marker_word[LANE_ID_LSB +: 10]  = {8'd0, first_lane_id};
    marker_word[LANE_ID2_LSB +: 10] = {8'd0, first_lane_id};
    marker_word[STATE_LSB +: 31]    = scrambler_q;
    marker_word[STATE2_LSB +: 31]   = scrambler_q;
  end

  always_comb begin
    idle_next = 1'b0;
    if (prbs_send_q) begin
      word_next = prbs_step[255:0];
    end else if (marker_slot) begin
      word_next = marker_word;
    end else if (fill_now) begin
      word_next = FILL;
    end else if (emit_data) begin
      word_next = hold_q[255:0] ^ scrambler_step[255:0];
    end else begin
      word_next = IDLE;
      idle_next = 1'b1;
    end
  end

  // Without a start the word is IDLE, so the output register needs no reset.
  always_ff @(posedge tx_clk) begin
    word_q <= word_next;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      idle_sent_q <= 1'b0;
    end else begin
      idle_sent_q <= idle_next;
    end
  end

  assign lane_tx_data = word_q;

  // ------------------------------------------------------------------ idle count
  lane_stat_counter #(
    .ADD_BITS (1)
  ) u_idle_count (
    .clk   (tx_clk),
    .rst   (tx_rst),
    .clear (clear_idle_count),
    .add   (idle_sent_q),
    .count (idle_count)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      publish_count_q <= '0;
      stat_toggle_q   <= 1'b0;
      stat_idle_q     <= '0;
    end else begin
      publish_count_q <= publish_count_q + 5'd1;
      if (publish_count_q == 5'd31) begin
        stat_toggle_q <= ~stat_toggle_q;
        stat_idle_q   <= idle_count;
      end
    end
  end

  assign stat_toggle     = stat_toggle_q;
  assign stat_idle_count = stat_idle_q;

endmodule
