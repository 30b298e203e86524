// ============================================================================
// pcs_tb_pkg.sv : testbench reference functions and shared state
// ============================================================================

package pcs_tb_pkg;

  // ------------------------------------------------------------------ framing
  localparam int BEATS           = 14;
  localparam int LANES           = 4;
  localparam int LANE_PAIR_BITS  = 2720;
  localparam int GROUPS          = 26;
  localparam int IDLE_LIMIT      = 4;

  typedef bit [255:0]            word_t;
  typedef bit [799:0]            beat_t;
  typedef bit [LANE_PAIR_BITS-1:0] share_t;

  localparam word_t MARKER = 256'h3c2df8400000000000000000000000010630377b8acfaeec29c96baf9a5fae06;
  localparam word_t IDLE   = 256'h630c5b09ffdde0524a3d391c1852180ff450609e890f6f4816fb68039b8b425a;
  localparam word_t FILL   = 256'h03fa615be475825f9b0046545a8c9e969048a33f39f5dc3a4b38a5a68e7a84d2;
  localparam bit [30:0] SEED_STATE = 31'h7fff_ffff;

  // groups 0 to 12 and 23 to 25
  localparam word_t FIXED_MASK = {26'h3ff_ffff, 100'h0, 130'h3_ffff_ffff_ffff_ffff_ffff_ffff_ffff_ffff};

  // ------------------------------------------------------------------ registers
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_INTERVAL      = 12'h004;
  localparam bit [11:0] REG_LANE_MAP      = 12'h008;
  localparam bit [11:0] REG_PRBS          = 12'h00c;
  localparam bit [11:0] REG_STATUS        = 12'h010;
  localparam bit [11:0] REG_RESET_STATUS  = 12'h014;
  localparam bit [11:0] REG_DESKEW_ERRORS = 12'h018;
  localparam bit [11:0] REG_LANE_BASE     = 12'h100;
  localparam bit [31:0] ID_VALUE          = 32'h4750_0100;

  localparam int CNT_SYMBOL = 0;
  localparam int CNT_PRBS   = 1;
  localparam int CNT_RX_IDLE = 2;
  localparam int CNT_LOCK_LOSSES = 3;
  localparam int CNT_TX_IDLE = 4;

  function automatic bit [11:0] counter_address(int lane, int counter);
    return REG_LANE_BASE + 12'(32 * lane + 4 * counter);
  endfunction

  // ------------------------------------------------------------------ errors and checks
  int unsigned error_count = 0;
  int unsigned check_count [string];
  int unsigned error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void compared(string name, int unsigned count = 1);
    if (check_count.exists(name))
      check_count[name] += count;
    else
      check_count[name] = count;
  endfunction

  // Checks made on most clock edges are counted by number, and their counts
  // join check_count when the run ends. A lookup by name on every edge cost
  // several percent of the run time in Verilator.
  typedef enum int {
    CHECK_TX_DATA_WORDS,
    CHECK_TX_FILL_WORDS,
    CHECK_TX_PRBS_WORDS,
    CHECK_IDLE_IN_RESET,
    CHECK_INTERVAL_LENGTH,
    CHECK_FILLER_LANES,
    CHECK_FILLER_OPENINGS,
    CHECK_RX_BEATS,
    CHECK_RX_ZERO_WHEN_IDLE,
    CHECK_VALID_LOW,
    CHECK_READY_IN_RESET,
    CHECK_READY_LOW_IN_FILLER,
    CHECK_VECTOR_WORDS,
    CHECK_PRBS_CLEARED_IN_RESET,
    CHECK_APB_QUIET_OUTPUTS
  } frequent_check_t;

  localparam int FREQUENT_CHECKS = 15;
  int unsigned frequent_count [FREQUENT_CHECKS] = '{default: 0};

  function automatic void compared_often(frequent_check_t check);
    frequent_count[check]++;
  endfunction

  function automatic string frequent_name(int check);
    case (check)
      CHECK_TX_DATA_WORDS:         return "tx_data_words";
      CHECK_TX_FILL_WORDS:         return "tx_fill_words";
      CHECK_TX_PRBS_WORDS:         return "tx_prbs_words";
      CHECK_IDLE_IN_RESET:         return "idle_in_reset";
      CHECK_INTERVAL_LENGTH:       return "interval_length";
      CHECK_FILLER_LANES:          return "filler_lanes";
      CHECK_FILLER_OPENINGS:       return "filler_openings";
      CHECK_RX_BEATS:              return "rx_beats";
      CHECK_RX_ZERO_WHEN_IDLE:     return "rx_zero_when_idle";
      CHECK_VALID_LOW:             return "valid_low";
      CHECK_READY_IN_RESET:        return "ready_in_reset";
      CHECK_READY_LOW_IN_FILLER:   return "ready_low_in_filler";
      CHECK_VECTOR_WORDS:          return "vector_words";
      CHECK_PRBS_CLEARED_IN_RESET: return "prbs_cleared_in_reset";
      default:                     return "apb_quiet_outputs";
    endcase
  endfunction

  function automatic void gather_frequent_counts();
    for (int check = 0; check < FREQUENT_CHECKS; check++) begin
      if (frequent_count[check] != 0)
        compared(frequent_name(check), frequent_count[check]);
      frequent_count[check] = 0;
    end
  endfunction

  // ------------------------------------------------------------------ random numbers
  // xorshift64, so that a run repeats in every simulator from its +seed
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(longint unsigned seed);
    random_state = mix64(seed ^ 64'h9E37_79B9_7F4A_7C15) | 64'h1;
  endfunction

  function automatic int random_below(int bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (bound <= 1) ? 0 : int'(random_state % longint'(bound));
  endfunction

  function automatic realtime random_time(realtime span);
    return span * real'(random_below(1000000)) / 1.0e6;
  endfunction

  // ------------------------------------------------------------------ run settings
  longint unsigned payload_seed = 1;
  int              interval_pairs = 4096;
  int              interval_words = 43520;
  int              interval_old_words = 43520;
  realtime         interval_written = 0.0;
  bit [7:0]        map_old = 8'he4;
  bit [7:0]        map_between = 8'he4;
  bit [7:0]        map_new = 8'he4;
  realtime         map_written = 0.0;
  bit [3:0]        prbs_tx = 4'h0;
  realtime         prbs_written = 0.0;
  bit              check_latency = 0;
  bit              check_start_latency = 0;
  realtime         tx_period = 256.0 / 212.5;
  realtime         core_period = 1.0 / 1.125;
  realtime         rx_period [LANES] = '{256.0 / 212.5, 256.0 / 212.5, 256.0 / 212.5, 256.0 / 212.5};

  function automatic void set_interval(int pairs);
    interval_pairs = pairs;
    interval_words = pairs * 85 / 8;
    interval_old_words = interval_words;
  endfunction

  // The interval opened by the first marker sent after `written` has the old
  // or the new length, and every later one the new length.
  function automatic void change_interval(int pairs, realtime written);
    interval_old_words = interval_words;
    interval_pairs = pairs;
    interval_words = pairs * 85 / 8;
    interval_written = written;
  endfunction

  function automatic int map_field(bit [7:0] lane_map, int physical);
    return int'(lane_map[2*physical +: 2]);
  endfunction

  // ------------------------------------------------------------------ core cycle and transmit epochs
  longint unsigned core_cycle = 0;
  int              tx_epoch = 0;

  // ------------------------------------------------------------------ accepted pairs
  // Index r counts pairs whose beat 0 was accepted after a transmit-unit
  // start; beat_time holds r * 14 + beat.
  int              accepted_id [$];
  int              accepted_epoch [$];
  int              accepted_beats [$];
  int              accepted_openings [$];
  longint unsigned accepted_cycle [$];
  bit [63:0]       accepted_key [$];
  realtime         beat_time [$];
  int              epoch_first [int];

  // ------------------------------------------------------------------ lane pair pair_order
  // One entry for every pair dealt in an epoch: r, or -1 for a filler.
  int              pair_order [$];
  int              epoch_sequence_base [int];
  int              epoch_next_real [int];
  realtime         epoch_start_time [int];

  // interval key (epoch << 20 | interval) of pair r when it starts an interval
  longint          interval_of_pair [int];
  realtime         marker_sampled [longint];

  // ------------------------------------------------------------------ latency
  realtime         tx_latency_worst = 0.0;
  realtime         rx_latency_worst = 0.0;
  int unsigned     tx_latency_samples = 0;
  realtime         tx_start_latency_worst = 0.0;
  int unsigned     tx_start_latency_samples = 0;
  int unsigned     rx_latency_samples = 0;

  function automatic realtime tx_budget();
    return 5.0 * core_period + 6.0 * tx_period;
  endfunction

  function automatic realtime rx_budget();
    realtime slowest = rx_period[0];
    for (int lane = 1; lane < LANES; lane++)
      if (rx_period[lane] > slowest)
        slowest = rx_period[lane];
    return 4.0 * slowest + 11.0 * core_period;
  endfunction

  // ------------------------------------------------------------------ idle and error events
  // Sample times of idle words, per transmit lane and per receive lane.
  realtime         tx_idle_time [LANES][$];
  int              tx_idle_total [LANES] = '{0, 0, 0, 0};
  realtime         rx_idle_time [LANES][$];
  int              rx_idle_total [LANES] = '{0, 0, 0, 0};

  // The times of one lane rise with the index, so the count is found by bisection.
  function automatic int events_until(bit receive, int lane, int total, realtime limit);
    int low = 0;
    int high = total;
    while (low < high) begin
      int middle = (low + high) / 2;
      if ((receive ? rx_idle_time[lane][middle] : tx_idle_time[lane][middle]) <= limit)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // ------------------------------------------------------------------ crafted payloads
  beat_t crafted [int];

  // ------------------------------------------------------------------ payload
  function automatic longint unsigned mix64(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic beat_t payload_beat(int pair, int beat);
    longint unsigned base;
    bit [831:0] value;
    if (crafted.exists(pair * BEATS + beat))
      return crafted[pair * BEATS + beat];
    base = payload_seed * 64'hD1B54A32D192ED03 + longint'(pair) * 64'h9E3779B97F4A7C15 + longint'(beat * 16);
    for (int chunk = 0; chunk < 13; chunk++)
      value[64*chunk +: 64] = mix64(base + longint'(chunk));
    return value[799:0];
  endfunction

  function automatic bit [9:0] beat_symbol(beat_t beat, int slot);
    return beat[10*slot +: 10];
  endfunction

  // Lane shares of one pair; a negative id is a filler pair.
  function automatic void pair_shares(int pair, output share_t shares [LANES]);
    beat_t beat;
    bit [199:0] parts [LANES];
    for (int lane = 0; lane < LANES; lane++)
      shares[lane] = '0;
    if (pair < 0)
      return;

    // Symbols are gathered per beat in parts of 200 bits and then placed in
    // the shares, because a write of one symbol into a whole share costs its
    // full width in Verilator.
    for (int index = 0; index < 1088; index++) begin
      int slot = index % 80;
      if (slot == 0)
        beat = payload_beat(pair, index / 80);
      parts[index % 4][10*(slot / 4) +: 10] = beat[10*slot +: 10];
      if (slot == 79) begin
        for (int lane = 0; lane < LANES; lane++)
          shares[lane][200*(index / 80) +: 200] = parts[lane];
      end else if (index == 1087) begin
        for (int lane = 0; lane < LANES; lane++)
          shares[lane][2600 +: 120] = parts[lane][119:0];
      end
    end
  endfunction

  function automatic beat_t receive_beat(int pair, int beat);
    beat_t sent = payload_beat(pair, beat);
    beat_t result = '0;
    int half = (beat == BEATS - 1) ? 24 : 40;
    for (int slot = 0; slot < half; slot++) begin
      result[10*slot +: 10] = beat_symbol(sent, 2 * slot);
      result[400 + 10*slot +: 10] = beat_symbol(sent, 2 * slot + 1);
    end
    return result;
  endfunction

  // Encoder beats of a pair whose logical-lane bits from `offset` are set to a word.
  function automatic void craft_pair(int pair, int offset, word_t patterns [LANES]);
    share_t shares [LANES];
    beat_t beats [BEATS];
    pair_shares(pair, shares);
    for (int lane = 0; lane < LANES; lane++)
      shares[lane][offset +: 256] = patterns[lane];
    for (int beat = 0; beat < BEATS; beat++)
      beats[beat] = payload_beat(pair, beat);
    for (int index = 0; index < 1088; index++)
      beats[index / 80][10*(index % 80) +: 10] = shares[index % 4][10*(index / 4) +: 10];
    for (int beat = 0; beat < BEATS; beat++)
      crafted[pair * BEATS + beat] = beats[beat];
  endfunction

  // ------------------------------------------------------------------ PRBS31
  // k[n] = k[n-31] ^ k[n-28] taken 28 bits at a time; state[i] = k[n-31+i].
  function automatic void prbs_word(input bit [30:0] state, output word_t keystream, output bit [30:0] next);
    bit [279:0] stream;
    bit [27:0] fresh;
    for (int chunk = 0; chunk < 10; chunk++) begin
      fresh = state[27:0] ^ state[30:3];
      stream[28*chunk +: 28] = fresh;
      state = {fresh, state[30:28]};
    end
    keystream = stream[255:0];
    next = stream[255:225];
  endfunction

  function automatic word_t prbs_failures(word_t previous, word_t word);
    bit [511:0] window = {word, previous};
    bit [511:0] failing = window ^ (window << 31) ^ (window << 28);
    return failing[511:256];
  endfunction

  // ------------------------------------------------------------------ lane words
  function automatic word_t marker_word(int lane_id, bit [30:0] state);
    word_t value = MARKER;
    value[139:130] = 10'(lane_id);
    value[149:140] = 10'(lane_id);
    value[180:150] = state;
    value[220:190] = state;
    return value;
  endfunction

  function automatic bit is_marker_exact(word_t word);
    return ((word ^ MARKER) & FIXED_MASK) == '0;
  endfunction

  // A word is idle-like when at most IDLE_LIMIT of its 26 groups differ from
  // IDLE. The count stops once past the limit, because most words are data.
  function automatic bit is_idle_like(word_t word);
    word_t diff = word ^ IDLE;
    int count = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group == GROUPS - 1)
        count += int'(|diff[255:250]);
      else
        count += int'(|diff[10*group +: 10]);
      if (count > IDLE_LIMIT)
        return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
