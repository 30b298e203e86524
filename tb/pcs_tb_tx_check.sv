// ============================================================================
// pcs_tb_tx_check.sv : transmit lane words against the reference
// ============================================================================

module pcs_tb_tx_check (
  input  logic         tx_clk,
  input  logic [255:0] lane0_tx_data,
  input  logic [255:0] lane1_tx_data,
  input  logic [255:0] lane2_tx_data,
  input  logic [255:0] lane3_tx_data
);

  import pcs_tb_pkg::*;

  localparam int WAIT_IDLE       = 0;
  localparam int BEFORE_START    = 1;
  localparam int RUNNING         = 2;
  localparam int PRBS            = 3;
  localparam int RESUMED         = 4;
  localparam int IDLE_WAIT_LIMIT = 9;

  int        phase [LANES];
  int        waited [LANES];
  bit [30:0] state [LANES];
  int        data_count [LANES];
  int        lane_id [LANES];
  bit        fill_pending [LANES];
  int        interval [LANES];
  int        base [LANES];
  word_t     previous [LANES];
  int        seen_epoch;
  int        fillers_since_real;
  realtime   last_edge;

  share_t    cache_share [8][LANES];
  int        cache_pair [8];

  int        interval_ids [longint];
  int        interval_lanes [longint];
  realtime   map_seen_written [LANES];
  int        markers_since_map [LANES];
  int        length [LANES];
  realtime   interval_seen_written [LANES];
  int        markers_since_interval [LANES];
  int        closed_words [longint];
  int        closed_lanes [longint];
  int        first_new_length;
  int        first_new_map;
  bit        interval_has_real [LANES];
  word_t     prbs_first;
  bit [30:0] prbs_state;
  bit        prbs_started [LANES];
  int        known_number;
  bit [30:0] known_state;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      phase[lane] = WAIT_IDLE;
      waited[lane] = 0;
      previous[lane] = '0;
      map_seen_written[lane] = 0.0;
      markers_since_map[lane] = 0;
      prbs_started[lane] = 0;
      length[lane] = 0;
      interval_seen_written[lane] = 0.0;
      markers_since_interval[lane] = 0;
    end
    first_new_length = -1;
    first_new_map = -1;
    for (int slot = 0; slot < 8; slot++)
      cache_pair[slot] = -3;
    prbs_word(SEED_STATE, prbs_first, prbs_state);
    seen_epoch = 0;
    fillers_since_real = 0;
    last_edge = 0.0;
  end

  // The 256 bits from `from` of the lane share that a logical lane carries
  // of pair_order entry `index`. The shares of eight entries are kept.
  function automatic word_t share_word(int index, int logical, int from);
    int slot = index % 8;
    if (cache_pair[slot] != index) begin
      share_t shares [LANES];
      int entry = pair_order[index];
      pair_shares(entry >= 0 ? accepted_id[entry] : -1, shares);
      for (int lane = 0; lane < LANES; lane++)
        cache_share[slot][lane] = shares[lane];
      cache_pair[slot] = index;
    end
    return cache_share[slot][logical][from +: 256];
  endfunction

  function automatic longint interval_key(int number);
    return (longint'(seen_epoch) << 20) | longint'(number);
  endfunction

  // ------------------------------------------------------------------ lane map of an interval
  function automatic void note_lane_id(int lane, int number, int id);
    longint key = interval_key(number);
    if (!interval_lanes.exists(key)) begin
      interval_lanes[key] = 0;
      interval_ids[key] = 0;
    end
    interval_ids[key] |= id << (2 * lane);
    interval_lanes[key]++;
    if (interval_lanes[key] == LANES) begin
      compared("lane_map");
      if (interval_ids[key] != int'(map_old) && interval_ids[key] != int'(map_between) &&
          interval_ids[key] != int'(map_new))
        fail($sformatf("interval %0d carries lane IDs 0x%02h, the lane map is 0x%02h (before 0x%02h)",
                       number, interval_ids[key], map_new, map_old));
      if (map_old != map_new && interval_ids[key] == int'(map_new) && first_new_map < 0 && last_edge > map_written)
        first_new_map = number;
      interval_lanes.delete(key);
      interval_ids.delete(key);
    end
  endfunction

  // ------------------------------------------------------------------ interval length
  // Opening an interval: its length is the old one before the write, old or
  // new for the first marker after it, and new from the second on.
  function automatic void open_interval(int lane);
    if (interval_seen_written[lane] != interval_written) begin
      interval_seen_written[lane] = interval_written;
      markers_since_interval[lane] = 0;
    end
    if (last_edge > interval_written)
      markers_since_interval[lane]++;
    if (interval_old_words == interval_words || markers_since_interval[lane] >= 2)
      length[lane] = interval_words;
    else if (markers_since_interval[lane] == 0)
      length[lane] = interval_old_words;
    else
      length[lane] = -1;
  endfunction

  // Whether the word at this place closes the interval. With the length
  // open, the shorter one closes it only if a marker stands there.
  function automatic bit marker_due(int lane, word_t word);
    int shorter = (interval_old_words < interval_words) ? interval_old_words : interval_words;
    int longer = (interval_old_words < interval_words) ? interval_words : interval_old_words;
    if (length[lane] >= 0)
      return data_count[lane] == length[lane];
    if (data_count[lane] == shorter && is_marker_exact(word))
      return 1'b1;
    return data_count[lane] == longer;
  endfunction

  // All four lanes close an interval after the same number of data words.
  function automatic void note_closed(int lane, int number, int words);
    longint key = interval_key(number);
    if (!closed_lanes.exists(key)) begin
      closed_lanes[key] = 0;
      closed_words[key] = words;
    end
    closed_lanes[key]++;
    compared_often(CHECK_INTERVAL_LENGTH);
    if (closed_words[key] != words)
      fail($sformatf("lane %0d closes interval %0d after %0d data words, another lane after %0d", lane, number,
                     words, closed_words[key]));
    if (closed_lanes[key] == LANES) begin
      if (interval_old_words != interval_words && words == interval_words && first_new_length < 0)
        first_new_length = number;
      closed_lanes.delete(key);
      closed_words.delete(key);
    end
  endfunction

  // The interval opened by the first or second marker sent after a lane map
  // write has the new map, and every later one does.
  function automatic void check_map_marker(int lane, int id);
    bit old_allowed;
    bit new_allowed;
    if (map_seen_written[lane] != map_written) begin
      map_seen_written[lane] = map_written;
      markers_since_map[lane] = 0;
    end
    if (last_edge > map_written)
      markers_since_map[lane]++;
    if (map_old == map_new)
      return;
    old_allowed = markers_since_map[lane] <= 1;
    new_allowed = markers_since_map[lane] >= 1;
    compared("lane_map_timing");
    if (!((old_allowed && (id == map_field(map_old, lane) || id == map_field(map_between, lane))) ||
          (new_allowed && id == map_field(map_new, lane))))
      fail($sformatf("lane %0d marker %0d after the lane map write carries lane ID %0d", lane,
                     markers_since_map[lane], id));
  endfunction

  // ------------------------------------------------------------------ pair_order of pairs
  function automatic int assign_pair(int lane, int index, int number_in_interval);
    int entry;
    int epoch = seen_epoch;
    if (index != pair_order.size()) begin
      fail($sformatf("lane %0d starts pair %0d out of order", lane, index));
      return -2;
    end
    if (fill_pending[lane]) begin
      pair_order.push_back(-1);
      fillers_since_real++;
      return -1;
    end
    if (!epoch_next_real.exists(epoch)) begin
      if (!epoch_first.exists(epoch)) begin
        fail($sformatf("lane %0d sends pair data before any pair of epoch %0d was accepted", lane, epoch));
        pair_order.push_back(-2);
        return -2;
      end
      epoch_next_real[epoch] = epoch_first[epoch];
    end
    entry = epoch_next_real[epoch];
    if (entry >= accepted_id.size() || accepted_epoch[entry] != epoch) begin
      fail($sformatf("lane %0d sends a pair that was not accepted (epoch %0d)", lane, epoch));
      pair_order.push_back(-2);
      return -2;
    end
    compared_often(CHECK_FILLER_OPENINGS);
    if (accepted_openings[entry] != fillers_since_real)
      fail($sformatf("%0d filler pairs before pair %0d, which followed %0d cycles open to a filler",
                     fillers_since_real, accepted_id[entry], accepted_openings[entry]));
    fillers_since_real = 0;
    pair_order.push_back(entry);
    epoch_next_real[epoch] = entry + 1;
    if (!interval_has_real[lane])
      interval_of_pair[entry] = interval_key(interval[lane]);
    return entry;
  endfunction

  // ------------------------------------------------------------------ resuming after PRBS31
  // The interval whose marker carries `found`, counted from the last marker
  // seen at the interval length in force.
  function automatic int interval_of_state(bit [30:0] found);
    bit [30:0] running = known_state;
    word_t keystream;
    for (int number = known_number + 1; number < known_number + 400; number++) begin
      for (int count = 0; count < interval_words; count++)
        prbs_word(running, keystream, running);
      if (running == found)
        return number;
    end
    return -1;
  endfunction

  // Pairs dealt while no lane was checked, in the order the encoder gave them.
  function automatic void skip_to(int index);
    int epoch = seen_epoch;
    while (pair_order.size() < index) begin
      int entry;
      if (!epoch_next_real.exists(epoch))
        epoch_next_real[epoch] = epoch_first[epoch];
      entry = epoch_next_real[epoch];
      if (entry >= accepted_id.size()) begin
        fail($sformatf("lanes resume at pair %0d, beyond the pairs accepted", index));
        return;
      end
      if (fillers_since_real < accepted_openings[entry]) begin
        pair_order.push_back(-1);
        fillers_since_real++;
      end else begin
        pair_order.push_back(entry);
        fillers_since_real = 0;
        epoch_next_real[epoch] = entry + 1;
      end
    end
  endfunction

  // ------------------------------------------------------------------ one data word
  function automatic void data_word(int lane, word_t word);
    int low = 256 * data_count[lane];
    int first = low / LANE_PAIR_BITS;
    int last = (low + 255) / LANE_PAIR_BITS;
    int starting = -1;
    word_t plain;
    word_t keystream;
    bit [30:0] next;
    int offset;

    if (low % LANE_PAIR_BITS == 0)
      starting = first;
    else if (last != first)
      starting = last;
    if (fill_pending[lane] && starting < 0)
      fail($sformatf("lane %0d: a fill word precedes a data word in which no pair starts", lane));

    for (int number = first; number <= last; number++) begin
      int index = base[lane] + number;
      if (index >= pair_order.size()) begin
        if (number != starting)
          fail($sformatf("lane %0d continues pair %0d before any lane started it", lane, index));
        void'(assign_pair(lane, index, number));
      end else if (number == starting) begin
        compared_often(CHECK_FILLER_LANES);
        if ((pair_order[index] == -1) != fill_pending[lane])
          fail($sformatf("lane %0d %s a fill word before pair %0d, unlike another lane", lane,
                         fill_pending[lane] ? "sends" : "lacks", index));
      end
      if (number == starting && pair_order[index] >= 0)
        interval_has_real[lane] = 1;
    end
    if (starting >= 0)
      fill_pending[lane] = 0;

    // expected line word, from one share or across two
    offset = low - first * LANE_PAIR_BITS;
    if (last == first) begin
      plain = share_word(base[lane] + first, lane_id[lane], offset);
    end else begin
      bit [511:0] window;
      window[255:0] = share_word(base[lane] + first, lane_id[lane], LANE_PAIR_BITS - 256);
      window[511:256] = share_word(base[lane] + last, lane_id[lane], 0);
      plain = window[offset - (LANE_PAIR_BITS - 256) +: 256];
    end
    prbs_word(state[lane], keystream, next);
    state[lane] = next;
    compared_often(CHECK_TX_DATA_WORDS);
    if (word != (plain ^ keystream))
      fail($sformatf("lane %0d interval %0d data word %0d differs in bits %h", lane, interval[lane],
                     data_count[lane], word ^ plain ^ keystream));

    // transmit latency of the beats that end in this word
    for (int number = first; number <= last; number++) begin
      int entry = pair_order[base[lane] + number];
      if (entry < 0)
        continue;
      for (int beat = 0; beat < BEATS; beat++) begin
        int end_bit = LANE_PAIR_BITS * number + ((beat == BEATS - 1) ? LANE_PAIR_BITS - 1 : 200 * beat + 199);
        realtime accepted;
        if (end_bit < low || end_bit >= low + 256)
          continue;
        accepted = beat_time[entry * BEATS + beat];
        if (accepted < 0.0) begin
          fail($sformatf("lane %0d sends beat %0d of pair %0d before it was accepted", lane, beat, accepted_id[entry]));
          continue;
        end
        tx_latency_samples++;
        if (last_edge - accepted > tx_latency_worst)
          tx_latency_worst = last_edge - accepted;

        // beats taken before the lanes started, pair 0 of a restart
        if (accepted < epoch_start_time[seen_epoch]) begin
          compared("tx_start_latency");
          tx_start_latency_samples++;
          if (last_edge - accepted > tx_start_latency_worst)
            tx_start_latency_worst = last_edge - accepted;
          if (check_start_latency && last_edge - accepted > tx_budget())
            fail($sformatf("transmit latency %0.3f ns of pair %0d beat %0d on lane %0d, taken before the lanes started, exceeds %0.3f ns",
                           last_edge - accepted, accepted_id[entry], beat, lane, tx_budget()));
        end else if (check_latency && last_edge - accepted > tx_budget()) begin
          fail($sformatf("transmit latency %0.3f ns of pair %0d beat %0d on lane %0d exceeds %0.3f ns",
                         last_edge - accepted, accepted_id[entry], beat, lane, tx_budget()));
        end
      end
    end
    data_count[lane]++;
  endfunction

  // ------------------------------------------------------------------ one lane word
  function automatic void lane_word(int lane, word_t word);
    case (phase[lane])
      // the old stream may go on for eight edges after the reset pin falls
      WAIT_IDLE: begin
        waited[lane]++;
        if (waited[lane] >= IDLE_WAIT_LIMIT) begin
          compared_often(CHECK_IDLE_IN_RESET);
          if (word == IDLE)
            phase[lane] = BEFORE_START;
          else
            fail($sformatf("lane %0d sends %h, not IDLE, %0d tx_clk edges after a transmit reset", lane, word,
                           waited[lane] - 1));
        end
      end
      BEFORE_START: begin
        if (word == IDLE) begin
          note_idle(lane);
        end else if (is_marker_exact(word)) begin
          lane_id[lane] = int'(word[131:130]);
          state[lane] = SEED_STATE;
          compared("tx_markers");
          if (word != marker_word(lane_id[lane], SEED_STATE))
            fail($sformatf("lane %0d first marker %h differs from lane ID %0d and the seed", lane, word, lane_id[lane]));
          if (!epoch_sequence_base.exists(seen_epoch)) begin
            epoch_sequence_base[seen_epoch] = pair_order.size();
            epoch_start_time[seen_epoch] = last_edge;
          end
          base[lane] = epoch_sequence_base[seen_epoch];
          known_number = 0;
          known_state = SEED_STATE;
          interval[lane] = 0;
          interval_has_real[lane] = 0;
          data_count[lane] = 0;
          fill_pending[lane] = 0;
          phase[lane] = RUNNING;
          open_interval(lane);
          check_map_marker(lane, lane_id[lane]);
          note_lane_id(lane, 0, lane_id[lane]);
        end else begin
          fail($sformatf("lane %0d sends %h before its first marker", lane, word));
          phase[lane] = WAIT_IDLE;
          waited[lane] = 0;
        end
      end
      RUNNING: begin
        if (word == IDLE) begin
          note_idle(lane);
        end else if (word == FILL) begin
          compared_often(CHECK_TX_FILL_WORDS);
          if (data_count[lane] == length[lane])
            fail($sformatf("lane %0d sends a fill word where its marker is due", lane));
          if (fill_pending[lane])
            fail($sformatf("lane %0d sends two fill words for one data word", lane));
          fill_pending[lane] = 1;
        end else if (marker_due(lane, word)) begin
          lane_id[lane] = int'(word[131:130]);
          compared("tx_markers");
          if (word != marker_word(lane_id[lane], state[lane]))
            fail($sformatf("lane %0d marker %0d is %h, expected lane ID %0d and state %h", lane,
                           interval[lane] + 1, word, lane_id[lane], state[lane]));
          note_closed(lane, interval[lane], data_count[lane]);
          interval[lane]++;
          if (interval[lane] > known_number) begin
            known_number = interval[lane];
            known_state = state[lane];
          end
          interval_has_real[lane] = 0;
          base[lane] += data_count[lane] * 8 / 85;
          data_count[lane] = 0;
          open_interval(lane);
          check_map_marker(lane, lane_id[lane]);
          note_lane_id(lane, interval[lane], lane_id[lane]);
        end else begin
          data_word(lane, word);
        end
      end
      PRBS: begin
        if (!prbs_started[lane] && word == prbs_first) begin
          prbs_started[lane] = 1;
        end else if (prbs_started[lane]) begin
          compared_often(CHECK_TX_PRBS_WORDS);
          if (prbs_failures(previous[lane], word) != '0)
            fail($sformatf("lane %0d PRBS31 word %h breaks the pair_order", lane, word));
        end else if ($realtime > prbs_written + 200.0 + 4.0 * tx_period) begin
          fail($sformatf("lane %0d does not start PRBS31 from the seed within 200 ns of the setting", lane));
          prbs_started[lane] = 1;
        end
      end
      // PCS words again after PRBS31. The path behind the pattern kept
      // running, so the first marker carries the scrambler state of a later
      // interval of the same epoch, from which the check goes on.
      RESUMED: begin
        if (is_marker_exact(word)) begin
          int number = interval_of_state(word[180:150]);
          compared("tx_resumed_markers");
          if (number < 0) begin
            fail($sformatf("lane %0d resumes with a marker whose state %h opens no later interval", lane,
                           word[180:150]));
          end else begin
            lane_id[lane] = int'(word[131:130]);
            state[lane] = word[180:150];
            interval[lane] = number;
            base[lane] = epoch_sequence_base[seen_epoch] + number * interval_pairs;
            data_count[lane] = 0;
            fill_pending[lane] = 0;
            interval_has_real[lane] = 0;
            skip_to(base[lane]);
            phase[lane] = RUNNING;
            open_interval(lane);
            check_map_marker(lane, lane_id[lane]);
          end
        end else if (word != IDLE && word != FILL) begin
          if ($realtime > prbs_written + 200.0 + 4.0 * tx_period && prbs_failures(previous[lane], word) == '0)
            fail($sformatf("lane %0d still sends PRBS31 200 ns after the setting was cleared", lane));
        end
      end
      default: ;
    endcase
    previous[lane] = word;
  endfunction

  function automatic void note_idle(int lane);
    tx_idle_time[lane].push_back($realtime);
    tx_idle_total[lane]++;
  endfunction

  // ------------------------------------------------------------------ every tx_clk edge
  always @(posedge tx_clk) begin
    word_t words [LANES];
    words[0] = lane0_tx_data;
    words[1] = lane1_tx_data;
    words[2] = lane2_tx_data;
    words[3] = lane3_tx_data;
    if (seen_epoch != tx_epoch) begin
      seen_epoch = tx_epoch;
      fillers_since_real = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        phase[lane] = WAIT_IDLE;
        waited[lane] = 0;
        prbs_started[lane] = 0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (prbs_tx[lane] && phase[lane] != PRBS)
        phase[lane] = PRBS;
      if (!prbs_tx[lane] && phase[lane] == PRBS)
        phase[lane] = RESUMED;
      lane_word(lane, words[lane]);
    end
    last_edge = $realtime;
  end

endmodule
