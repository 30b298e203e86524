// ============================================================================
// pcs_deskew.sv : lane deskew, marker capture and lockstep read
// ============================================================================

module pcs_deskew #(
  parameter int DESKEW_DEPTH = 128
) (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic [3:0]        lane_rst,

  // aligned words of the partitions, by physical lane
  input  logic [3:0][255:0] word_data,
  input  logic [3:0]        word_valid,
  input  logic [3:0]        word_marker,
  input  logic [3:0]        word_fill,
  input  logic [3:0]        lane_locked,

  // reorder
  input  logic              realign,
  output logic              dropped,
  output logic [3:0][255:0] out_data,
  output logic              out_valid,
  output logic [3:0]        out_marker,
  output logic              out_fill,

  // deskew error counter, read in apb_clk
  input  logic              clear_toggle,
  output logic              stat_toggle,
  output logic [31:0]       stat_errors
);

  localparam int DESKEW_GUARD = 6;

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic       aligned_q;
  logic       align_clear;
  logic       capture_enable;
  logic       issue;
  logic       settled_q;
  logic [3:0] captured;
  logic [3:0] capture_now;
  logic [3:0] has_word;
  logic [3:0] limit_hit;
  logic [3:0] full_hit;
  logic [3:0] lane_fill;

  pcs_deskew_lane #(
    .DESKEW_DEPTH (DESKEW_DEPTH),
    .DESKEW_GUARD (DESKEW_GUARD)
  ) u_lane0 (
    .core_clk       (core_clk),
    .lane_rst       (lane_rst[0]),
    .align_clear    (align_clear),
    .word_data      (word_data[0]),
    .word_valid     (word_valid[0]),
    .word_marker    (word_marker[0]),
    .word_fill      (word_fill[0]),
    .capture_enable (capture_enable),
    .issue          (issue),
    .captured       (captured[0]),
    .capture_now    (capture_now[0]),
    .has_word       (has_word[0]),
    .limit_hit      (limit_hit[0]),
    .full_hit       (full_hit[0]),
    .out_data       (out_data[0]),
    .out_marker     (out_marker[0]),
    .out_fill       (lane_fill[0])
  );

  pcs_deskew_lane #(
    .DESKEW_DEPTH (DESKEW_DEPTH),
    .DESKEW_GUARD (DESKEW_GUARD)
  ) u_lane1 (
    .core_clk       (core_clk),
    .lane_rst       (lane_rst[1]),
    .align_clear    (align_clear),
    .word_data      (word_data[1]),
    .word_valid     (word_valid[1]),
    .word_marker    (word_marker[1]),
    .word_fill      (word_fill[1]),
    .capture_enable (capture_enable),
    .issue          (issue),
    .captured       (captured[1]),
    .capture_now    (capture_now[1]),
    .has_word       (has_word[1]),
    .limit_hit      (limit_hit[1]),
    .full_hit       (full_hit[1]),
    .out_data       (out_data[1]),
    .out_marker     (out_marker[1]),
    .out_fill       (lane_fill[1])
  );

  pcs_deskew_lane #(
    .DESKEW_DEPTH (DESKEW_DEPTH),
    .DESKEW_GUARD (DESKEW_GUARD)
  ) u_lane2 (
    .core_clk       (core_clk),
    .lane_rst       (lane_rst[2]),
    .align_clear    (align_clear),
    .word_data      (word_data[2]),
    .word_valid     (word_valid[2]),
    .word_marker    (word_marker[2]),
    .word_fill      (word_fill[2]),
    .capture_enable (capture_enable),
    .issue          (issue),
    .captured       (captured[2]),
    .capture_now    (capture_now[2]),
    .has_word       (has_word[2]),
    .limit_hit      (limit_hit[2]),
    .full_hit       (full_hit[2]),
    .out_data       (out_data[2]),
    .out_marker     (out_marker[2]),
    .out_fill       (lane_fill[2])
  );

  pcs_deskew_lane #(
    .DESKEW_DEPTH (DESKEW_DEPTH),
    .DESKEW_GUARD (DESKEW_GUARD)
  ) u_lane3 (
    .core_clk       (core_clk),
    .lane_rst       (lane_rst[3]),
    .align_clear    (align_clear),
    .word_data      (word_data[3]),
    .word_valid     (word_valid[3]),
    .word_marker    (word_marker[3]),
    .word_fill      (word_fill[3]),
    .capture_enable (capture_enable),
    .issue          (issue),
    .captured       (captured[3]),
    .capture_now    (capture_now[3]),
    .has_word       (has_word[3]),
    .limit_hit      (limit_hit[3]),
    .full_hit       (full_hit[3]),
    .out_data       (out_data[3]),
    .out_marker     (out_marker[3]),
    .out_fill       (lane_fill[3])
  );

  // A pair is dropped if any lane saw its fill word.
  assign out_fill = |lane_fill;

  // ==========================================================================
  // Alignment
  // ==========================================================================
  logic       any_lane_rst;
  logic       all_captured;
  logic       skew_error;
  logic [3:0] locked_q;
  logic       lock_lost;
  logic       drop;
  logic       aligned_next;
  logic [2:0] issue_history_q;
  logic       rate_ok;

  assign any_lane_rst   = |lane_rst;
  assign all_captured   = &(captured | capture_now);
  assign capture_enable = ~aligned_q & settled_q;

  // A skew error is a lane that reaches the guard before every marker is in,
  // or a marker check of the reorder that fails. A lane that is not locked,
  // or that fills its store once aligned, drops the alignment without an
  // error.
  assign skew_error   = ~any_lane_rst & ((~aligned_q & |limit_hit) | realign);
  assign lock_lost    = ~&locked_q;
  assign drop         = skew_error | lock_lost | (aligned_q & |full_hit);
  assign aligned_next = (aligned_q | all_captured) & ~drop;
  assign align_clear  = drop | any_lane_rst;

  // At most three reads in any four cycles. The reorder's gearbox holds two
  // words with this rate and needs no backpressure, and the lanes deliver
  // 0.74 words a cycle at the fastest rx_clk.
  assign rate_ok = ~&issue_history_q;

  // A read waits for a word in every lane. The first is the four markers,
  // one cycle after the last of them is captured, which keeps the capture
  // off the lockstep decision.
  assign issue = rate_ok & ~drop & aligned_q & (&has_word);

  always_ff @(posedge core_clk) begin
    locked_q <= lane_locked;
  end

  // Markers are captured once all four lanes have been locked for twice the
  // depth in cycles, more than the guard in words. A set of markers that
  // was under way when the last lane locked has then passed, so a lane
  // whose marker came before the lock never makes the others reach the
  // guard.
  localparam int SETTLE_BITS = $clog2(DESKEW_DEPTH) + 2;

  logic [SETTLE_BITS-1:0] settle_count_q;

  always_ff @(posedge core_clk) begin
    if (any_lane_rst | lock_lost) begin
      settle_count_q <= '0;
      settled_q      <= 1'b0;
    end else if (~settled_q) begin
      settle_count_q <= settle_count_q + 1'b1;
      settled_q      <= settle_count_q == SETTLE_BITS'(2 * DESKEW_DEPTH - 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (any_lane_rst) begin
      aligned_q       <= 1'b0;
      issue_history_q <= 3'd0;
      dropped         <= 1'b1;
    end else begin
      aligned_q       <= aligned_next;
      issue_history_q <= {issue_history_q[1:0], issue};
      dropped         <= drop;
    end
  end

  // lockstep read valid: macro read, then the output register
  logic read_issued_q;
  logic read_valid_q;

  always_ff @(posedge core_clk) begin
    if (align_clear) begin
      read_issued_q <= 1'b0;
      read_valid_q  <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      read_issued_q <= issue;
      read_valid_q  <= read_issued_q;
      out_valid     <= read_valid_q;
    end
  end

  // ==========================================================================
  // Deskew error counter
  // ==========================================================================
  logic        clear_sync;
  logic        clear_seen_q;
  logic        clear_now;
  logic        error_q;
  logic        count_up;
  logic        carry;
  logic [15:0] count_low_q;
  logic [15:0] count_high_q;
  logic        low_full_q;
  logic        high_full_q;
  logic [31:0] error_count;
  logic [5:0]  publish_count_q;

  pcs_sync_bit u_clear_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .data_in  (clear_toggle),
    .data_out (clear_sync)
  );

  assign clear_now   = clear_sync != clear_seen_q;
  assign count_up    = error_q & ~(low_full_q & high_full_q);
  assign carry       = count_up & low_full_q;
  assign error_count = {count_high_q, count_low_q};

  // The counter runs as two halves whose all-ones flags are kept in
  // registers, so the carry into the upper half waits on no adder. An error
  // in the cycle of the clear counts after it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_seen_q <= 1'b0;
      error_q      <= 1'b0;
      count_low_q  <= 16'd0;
      count_high_q <= 16'd0;
      low_full_q   <= 1'b0;
      high_full_q  <= 1'b0;
    end else begin
      clear_seen_q <= clear_sync;
      error_q      <= skew_error;
      if (clear_now) begin
        count_low_q  <= {15'd0, error_q};
        count_high_q <= 16'd0;
        low_full_q   <= 1'b0;
        high_full_q  <= 1'b0;
      end else begin
        if (count_up) begin
          count_low_q <= count_low_q + 16'd1;
          low_full_q  <= count_low_q == 16'hfffe;
        end
        if (carry) begin
          count_high_q <= count_high_q + 16'd1;
          high_full_q  <= count_high_q == 16'hfffe;
        end
      end
    end
  end

  // The snapshot is held for 64 cycles (57 ns), longer than the 30 ns that
  // apb_clk needs to synchronise the toggle and take it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      publish_count_q <= 6'd0;
      stat_toggle     <= 1'b0;
      stat_errors     <= 32'd0;
    end else begin
      publish_count_q <= publish_count_q + 6'd1;
      if (publish_count_q == 6'd63) begin
        stat_toggle <= ~stat_toggle;
        stat_errors <= error_count;
      end
    end
  end

endmodule
