// ============================================================================
// pcs_tb_lanes.sv : lane loopback with slip, skew, swaps and errors
// ============================================================================

module pcs_tb_lanes (
  input  logic         tx_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic [255:0] lane0_tx_data,
  input  logic [255:0] lane1_tx_data,
  input  logic [255:0] lane2_tx_data,
  input  logic [255:0] lane3_tx_data,
  output logic [255:0] lane0_rx_data,
  output logic [255:0] lane1_rx_data,
  output logic [255:0] lane2_rx_data,
  output logic [255:0] lane3_rx_data
);

  import pcs_tb_pkg::*;

  localparam int DEPTH = 1024;
  localparam int LAG   = 3;

  localparam byte KIND_DATA   = 0;
  localparam byte KIND_IDLE   = 1;
  localparam byte KIND_MARKER = 2;
  localparam byte KIND_FILL   = 3;

  // ------------------------------------------------------------------ settings
  // Receive lane n takes transmit lane source[n], delayed by delay[n] bits.
  int     source [LANES];
  longint delay [LANES];

  // ------------------------------------------------------------------ stream per transmit lane
  word_t   stream [LANES][DEPTH];
  byte     kind [LANES][DEPTH];
  longint  written [LANES];
  longint  marker_key [longint];
  word_t   flips [longint];
  int      marker_count [LANES];
  bit      armed [LANES];
  int      seen_epoch;
  int      epoch_edges;

  // ------------------------------------------------------------------ error requests
  word_t   marker_error [LANES];
  int      marker_errors_done [LANES];
  word_t   fill_error [LANES];
  int      fill_errors_done [LANES];
  bit      insert_request;
  word_t   insert_word [LANES];

  // ------------------------------------------------------------------ watched words
  word_t   watch_word [LANES];
  bit      watch_on [LANES];
  int      watch_seen [LANES];

  // ------------------------------------------------------------------ PRBS31 phase shift
  bit        shift_on [LANES];
  longint    shift_next [LANES];
  bit [30:0] shift_state [LANES];

  // ------------------------------------------------------------------ receive side
  longint  read_word [LANES];
  longint  pending_key [LANES];
  int      pending_idles [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane] = lane;
      delay[lane] = 0;
      written[lane] = 0;
      marker_count[lane] = 0;
      armed[lane] = 0;
      marker_error[lane] = '0;
      marker_errors_done[lane] = 0;
      fill_error[lane] = '0;
      fill_errors_done[lane] = 0;
      insert_word[lane] = IDLE;
      watch_word[lane] = '0;
      watch_on[lane] = 0;
      watch_seen[lane] = 0;
      shift_on[lane] = 0;
      shift_next[lane] = 0;
      shift_state[lane] = '0;
      read_word[lane] = 0;
      pending_key[lane] = -1;
      pending_idles[lane] = 0;
    end
    seen_epoch = 0;
    epoch_edges = 0;
    insert_request = 0;
  end

  function automatic void push(int lane, word_t word);
    longint index = written[lane];
    byte word_kind = KIND_DATA;
    byte replaced_kind = kind[lane][index % DEPTH];
    if (watch_on[lane] && word == watch_word[lane])
      watch_seen[lane]++;
    if (word == IDLE) begin
      word_kind = KIND_IDLE;
      armed[lane] |= epoch_edges > 8;
    end else if (word == FILL) begin
      word_kind = KIND_FILL;
      if (fill_error[lane] != '0) begin
        flips[index * LANES + lane] = fill_error[lane];
        if (is_idle_like(word ^ fill_error[lane]))
          word_kind = KIND_IDLE;
        fill_error[lane] = '0;
        fill_errors_done[lane]++;
      end
    end else if (is_marker_exact(word)) begin
      word_kind = KIND_MARKER;
      if (armed[lane]) begin
        marker_key[index * LANES + lane] = (longint'(seen_epoch) << 20) | longint'(marker_count[lane]);
        marker_count[lane]++;
      end
      if (marker_error[lane] != '0) begin
        flips[index * LANES + lane] = marker_error[lane];
        marker_error[lane] = '0;
        marker_errors_done[lane]++;
      end
    end else if (is_idle_like(word)) begin
      word_kind = KIND_IDLE;
    end
    stream[lane][index % DEPTH] = word;
    kind[lane][index % DEPTH] = word_kind;

    // Only a marker's word has a key, so the kind that the word replaces
    // saves a lookup on every word.
    if (flips.num() != 0) begin
      if (flips.exists((index - DEPTH) * LANES + lane))
        flips.delete((index - DEPTH) * LANES + lane);
    end
    if (replaced_kind == KIND_MARKER) begin
      if (marker_key.exists((index - DEPTH) * LANES + lane))
        marker_key.delete((index - DEPTH) * LANES + lane);
    end
    written[lane] = index + 1;
    if (shift_on[lane])
      extend_shift(lane);
  endfunction

  function automatic void add_flips(int lane, longint index, word_t mask);
    if (flips.exists(index * LANES + lane))
      flips[index * LANES + lane] ^= mask;
    else
      flips[index * LANES + lane] = mask;
  endfunction

  function automatic void extend_shift(int lane);
    word_t pattern;
    while (shift_next[lane] < written[lane]) begin
      prbs_word(shift_state[lane], pattern, shift_state[lane]);
      add_flips(lane, shift_next[lane], pattern);
      shift_next[lane]++;
    end
  endfunction

  // ------------------------------------------------------------------ transmit side
  always @(posedge tx_clk) begin
    word_t words [LANES];
    words[0] = lane0_tx_data;
    words[1] = lane1_tx_data;
    words[2] = lane2_tx_data;
    words[3] = lane3_tx_data;
    if (seen_epoch != tx_epoch) begin
      seen_epoch = tx_epoch;
      epoch_edges = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        armed[lane] = 0;
        marker_count[lane] = 0;
      end
    end
    epoch_edges++;
    if (insert_request) begin
      for (int lane = 0; lane < LANES; lane++)
        push(lane, insert_word[lane]);
      insert_request = 0;
    end
    for (int lane = 0; lane < LANES; lane++)
      push(lane, words[lane]);
  end

  // ------------------------------------------------------------------ receive side
  function automatic word_t stream_word(int lane, longint index);
    word_t word;
    if (index < 0)
      return IDLE;
    if (index >= written[lane]) begin
      fail($sformatf("lane model ran out of words on transmit lane %0d", lane));
      return '0;
    end
    if (index < written[lane] - DEPTH) begin
      fail($sformatf("lane model delay exceeds its buffer on transmit lane %0d", lane));
      return '0;
    end
    word = stream[lane][index % DEPTH];
    if (flips.num() != 0) begin
      if (flips.exists(index * LANES + lane))
        word ^= flips[index * LANES + lane];
    end
    return word;
  endfunction

  // Stream bit that receive word `number` of lane n starts with.
  function automatic longint first_bit(int lane, longint number);
    return 256 * (number - LAG) - delay[lane];
  endfunction

  function automatic longint word_holding(int lane, longint position);
    longint shifted = position + delay[lane];
    return (shifted >= 0 ? shifted / 256 : (shifted - 255) / 256) + LAG;
  endfunction

  function automatic word_t receive_word(int lane);
    longint start = first_bit(lane, read_word[lane]);
    longint index = (start >= 0) ? start / 256 : (start - 255) / 256;
    int offset = int'(start - 256 * index);
    int from = source[lane];
    bit [511:0] window = {stream_word(from, index + 1), stream_word(from, index)};
    word_t word = window[offset +: 256];

    // markers and idle words whose last bit this word carries
    for (longint held = index - 1; held <= index; held++) begin
      if (held < 0 || 256 * held + 255 < start || 256 * held + 255 >= start + 256)
        continue;
      if (kind[from][held % DEPTH] == KIND_MARKER) begin
        if (marker_key.exists(held * LANES + from))
          pending_key[lane] = marker_key[held * LANES + from];
      end
      if (kind[from][held % DEPTH] == KIND_IDLE)
        pending_idles[lane]++;
    end
    read_word[lane]++;
    return word;
  endfunction

  // The pin is sampled on the edge after the one that drives it.
  function automatic void sampled(int lane);
    if (pending_key[lane] >= 0) begin
      marker_sampled[pending_key[lane] * LANES + lane] = $realtime;
      pending_key[lane] = -1;
    end
    while (pending_idles[lane] > 0) begin
      rx_idle_time[lane].push_back($realtime);
      rx_idle_total[lane]++;
      pending_idles[lane]--;
    end
  endfunction

  always @(posedge rx_clk0) begin
    sampled(0);
    lane0_rx_data <= receive_word(0);
  end

  always @(posedge rx_clk1) begin
    sampled(1);
    lane1_rx_data <= receive_word(1);
  end

  always @(posedge rx_clk2) begin
    sampled(2);
    lane2_rx_data <= receive_word(2);
  end

  always @(posedge rx_clk3) begin
    sampled(3);
    lane3_rx_data <= receive_word(3);
  end

  // ------------------------------------------------------------------ test helpers
  // Invert stream bit `position` of transmit lane `lane`.
  function automatic void flip_bit(int lane, longint position);
    word_t mask = '0;
    mask[position % 256] = 1'b1;
    add_flips(lane, position / 256, mask);
  endfunction

  // From stream bit `position` on, add a PRBS31 sequence whose first one is
  // at that bit. The line then carries the pattern at another phase, so only
  // that one bit fails the check, and it stays so for the rest of the run.
  function automatic void shift_phase(int lane, longint position);
    bit [286:0] bits = '0;
    int start = int'(position % 256);
    for (int n = 31; n < 287; n++)
      bits[n] = (n - 31 == start) ? 1'b1 : ((n - 31 > start) ? bits[n-31] ^ bits[n-28] : 1'b0);
    add_flips(lane, position / 256, bits[286:31]);
    shift_state[lane] = bits[286:256];
    shift_next[lane] = position / 256 + 1;
    shift_on[lane] = 1;
    extend_shift(lane);
  endfunction

  // The line adds no more of the shifted sequence to words sent from now on.
  function automatic void end_shifts();
    for (int lane = 0; lane < LANES; lane++)
      shift_on[lane] = 0;
  endfunction

  // Count the words of a transmit lane that equal `word`.
  function automatic void watch(int lane, word_t word);
    watch_word[lane] = word;
    watch_on[lane] = 1;
    watch_seen[lane] = 0;
  endfunction

  // A stopped tx clock sends idle words on every line.
  function automatic void idle_line();
    for (int lane = 0; lane < LANES; lane++)
      push(lane, IDLE);
  endfunction

  // A stopped rx clock keeps the line moving, as a SerDes does.
  function automatic void skip_word(int lane);
    read_word[lane]++;
  endfunction

  // First stream bit of a transmit lane that its receive lane has not read.
  function automatic longint unread_bit(int lane);
    for (int receiver = 0; receiver < LANES; receiver++)
      if (source[receiver] == lane)
        return first_bit(receiver, read_word[receiver]);
    return 256 * written[lane];
  endfunction

endmodule
