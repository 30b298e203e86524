// ============================================================================
// gaillardia_pcs_tb.sv : self-checking top-level testbench
// ============================================================================

module gaillardia_pcs_tb;

  import pcs_tb_pkg::*;

  // ------------------------------------------------------------------ clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_clk2 = 1'b0;
  logic rx_clk3 = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic rx_rst_n0 = 1'b0;
  logic rx_rst_n1 = 1'b0;
  logic rx_rst_n2 = 1'b0;
  logic rx_rst_n3 = 1'b0;
  logic test_mode = 1'b0;

  // ------------------------------------------------------------------ ports
  logic [799:0] tx_cw_data;
  logic         tx_cw_valid;
  logic         tx_cw_first;
  logic         tx_cw_ready;
  logic [799:0] rx_cw_data;
  logic         rx_cw_valid;
  logic         rx_cw_first;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [255:0] lane0_tx_data;
  logic [255:0] lane1_tx_data;
  logic [255:0] lane2_tx_data;
  logic [255:0] lane3_tx_data;
  logic [255:0] lane0_rx_data;
  logic [255:0] lane1_rx_data;
  logic [255:0] lane2_rx_data;
  logic [255:0] lane3_rx_data;
  logic [15:0]  scan_out;

  gaillardia_pcs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_cw_data    (tx_cw_data),
    .tx_cw_valid   (tx_cw_valid),
    .tx_cw_first   (tx_cw_first),
    .tx_cw_ready   (tx_cw_ready),
    .rx_cw_data    (rx_cw_data),
    .rx_cw_valid   (rx_cw_valid),
    .rx_cw_first   (rx_cw_first),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .rx_clk0       (rx_clk0),
    .rx_clk1       (rx_clk1),
    .rx_clk2       (rx_clk2),
    .rx_clk3       (rx_clk3),
    .rx_rst_n0     (rx_rst_n0),
    .rx_rst_n1     (rx_rst_n1),
    .rx_rst_n2     (rx_rst_n2),
    .rx_rst_n3     (rx_rst_n3),
    .lane0_tx_data (lane0_tx_data),
    .lane1_tx_data (lane1_tx_data),
    .lane2_tx_data (lane2_tx_data),
    .lane3_tx_data (lane3_tx_data),
    .lane0_rx_data (lane0_rx_data),
    .lane1_rx_data (lane1_rx_data),
    .lane2_rx_data (lane2_rx_data),
    .lane3_rx_data (lane3_rx_data),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  pcs_tb_encoder u_encoder (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tx_rst_n    (tx_rst_n),
    .test_mode   (test_mode),
    .tx_cw_data  (tx_cw_data),
    .tx_cw_valid (tx_cw_valid),
    .tx_cw_first (tx_cw_first),
    .tx_cw_ready (tx_cw_ready)
  );

  pcs_tb_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  pcs_tb_lanes u_lanes (
    .tx_clk        (tx_clk),
    .rx_clk0       (rx_clk0),
    .rx_clk1       (rx_clk1),
    .rx_clk2       (rx_clk2),
    .rx_clk3       (rx_clk3),
    .lane0_tx_data (lane0_tx_data),
    .lane1_tx_data (lane1_tx_data),
    .lane2_tx_data (lane2_tx_data),
    .lane3_tx_data (lane3_tx_data),
    .lane0_rx_data (lane0_rx_data),
    .lane1_rx_data (lane1_rx_data),
    .lane2_rx_data (lane2_rx_data),
    .lane3_rx_data (lane3_rx_data)
  );

  pcs_tb_tx_check u_tx_check (
    .tx_clk        (tx_clk),
    .lane0_tx_data (lane0_tx_data),
    .lane1_tx_data (lane1_tx_data),
    .lane2_tx_data (lane2_tx_data),
    .lane3_tx_data (lane3_tx_data)
  );

  pcs_tb_start_check u_start_check (
    .tx_clk        (tx_clk),
    .lane0_tx_data (lane0_tx_data),
    .lane1_tx_data (lane1_tx_data),
    .lane2_tx_data (lane2_tx_data),
    .lane3_tx_data (lane3_tx_data)
  );

  pcs_tb_rx_check u_rx_check (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_rst_n0   (rx_rst_n0),
    .rx_rst_n1   (rx_rst_n1),
    .rx_rst_n2   (rx_rst_n2),
    .rx_rst_n3   (rx_rst_n3),
    .rx_cw_data  (rx_cw_data),
    .rx_cw_valid (rx_cw_valid),
    .rx_cw_first (rx_cw_first)
  );

  pcs_tb_vectors u_vectors (
    .tx_clk        (tx_clk),
    .lane0_tx_data (lane0_tx_data),
    .lane1_tx_data (lane1_tx_data),
    .lane2_tx_data (lane2_tx_data),
    .lane3_tx_data (lane3_tx_data)
  );

  // ------------------------------------------------------------------ clock generators
  // Edges are placed from an exact running time, so that no rounding to the
  // femtosecond accumulates into the mean frequency.
  initial begin : core_clock
    realtime edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  bit tx_stopped = 0;
  bit tx_level = 0;

  // A stopped tx_clk leaves the lines idle.
  initial begin : tx_clock
    realtime edge_time;
    edge_time = 0.3;
    #(0.3);
    forever begin
      edge_time += tx_period / 2.0;
      #(edge_time - $realtime);
      tx_level = ~tx_level;
      tx_clk = tx_level && !tx_stopped;
      if (tx_stopped && tx_level)
        u_lanes.idle_line();
    end
  end

  realtime rx_phase [LANES] = '{0.1, 0.1, 0.1, 0.1};
  bit      rx_stopped [LANES] = '{0, 0, 0, 0};
  realtime rx_slip [LANES] = '{0.0, 0.0, 0.0, 0.0};
  bit      level [LANES] = '{0, 0, 0, 0};

  initial begin : rx_clock0
    realtime edge_time;
    #(0.01);
    edge_time = rx_phase[0];
    #(edge_time - $realtime);
    forever begin
      edge_time += rx_period[0] / 2.0 + rx_slip[0];
      rx_slip[0] = 0.0;
      #(edge_time - $realtime);
      level[0] = ~level[0];
      rx_clk0 = level[0] && !rx_stopped[0];
      if (rx_stopped[0] && level[0])
        u_lanes.skip_word(0);
    end
  end

  initial begin : rx_clock1
    realtime edge_time;
    #(0.01);
    edge_time = rx_phase[1];
    #(edge_time - $realtime);
    forever begin
      edge_time += rx_period[1] / 2.0 + rx_slip[1];
      rx_slip[1] = 0.0;
      #(edge_time - $realtime);
      level[1] = ~level[1];
      rx_clk1 = level[1] && !rx_stopped[1];
      if (rx_stopped[1] && level[1])
        u_lanes.skip_word(1);
    end
  end

  initial begin : rx_clock2
    realtime edge_time;
    #(0.01);
    edge_time = rx_phase[2];
    #(edge_time - $realtime);
    forever begin
      edge_time += rx_period[2] / 2.0 + rx_slip[2];
      rx_slip[2] = 0.0;
      #(edge_time - $realtime);
      level[2] = ~level[2];
      rx_clk2 = level[2] && !rx_stopped[2];
      if (rx_stopped[2] && level[2])
        u_lanes.skip_word(2);
    end
  end

  initial begin : rx_clock3
    realtime edge_time;
    #(0.01);
    edge_time = rx_phase[3];
    #(edge_time - $realtime);
    forever begin
      edge_time += rx_period[3] / 2.0 + rx_slip[3];
      rx_slip[3] = 0.0;
      #(edge_time - $realtime);
      level[3] = ~level[3];
      rx_clk3 = level[3] && !rx_stopped[3];
      if (rx_stopped[3] && level[3])
        u_lanes.skip_word(3);
    end
  end

  realtime apb_phase = 0.1;

  initial begin : apb_clock
    realtime edge_time;
    #(0.01);
    edge_time = apb_phase;
    #(edge_time - $realtime);
    forever begin
      edge_time += 5.0;
      #(edge_time - $realtime);
      apb_clk = ~apb_clk;
    end
  end

  longint apb_edges = 0;
  longint apb_released = 0;

  always @(posedge apb_clk)
    apb_edges++;

  always @(posedge apb_rst_n)
    apb_released = apb_edges;

  // Moves tx_clk and the four rx clocks together, because the lanes loop back.
  function automatic void set_lane_ppm(real ppm);
    tx_period = 256.0 / 212.5 / (1.0 + ppm * 1.0e-6);
    for (int lane = 0; lane < LANES; lane++)
      rx_period[lane] = tx_period;
  endfunction

  // ------------------------------------------------------------------ run bookkeeping
  string   test_name;
  string   required [$];
  realtime watchdog_ns = 0.0;

  task automatic require(string name);
    required.push_back(name);
  endtask

  task automatic finish_run();
    gather_frequent_counts();
    $display("CHECKS of run %s:", test_name);
    foreach (check_count[name]) begin
      string label = name;
      while (label.len() < 22)
        label = {label, " "};
      $display("  %s %0d compared", label, check_count[name]);
    end
    foreach (required[index]) begin
      if (!check_count.exists(required[index]) || check_count[required[index]] == 0) begin
        fail($sformatf("check %s compared nothing", required[index]));
      end
    end
    $display("  pairs accepted %0d, delivered %0d, lost in windows %0d, garbage pairs %0d",
             accepted_id.size(), u_rx_check.delivered, u_rx_check.lost, u_rx_check.garbage_pairs);
    $display("  transmit latency worst %0.3f ns over %0d beats, receive latency worst %0.3f ns over %0d pairs",
             tx_latency_worst, tx_latency_samples, rx_latency_worst, rx_latency_samples);
    $display("  %0.1f us simulated", $realtime / 1000.0);
    if (error_count != 0)
      $fatal(1, "BENCH FAIL: %0d errors", error_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // A test that follows another adds its time, so the deadline is read
  // again when it passes.
  initial begin : watchdog
    #1;
    wait (watchdog_ns > 0.0);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $fatal(1, "BENCH FAIL: watchdog");
  end

  always @(posedge core_clk) begin
    if (error_count >= error_limit)
      $fatal(1, "BENCH FAIL: stopped after %0d errors", error_count);
  end

  // ------------------------------------------------------------------ waiting
  task automatic wait_ns(realtime span);
    #(span);
  endtask

  task automatic wait_synced(int pairs, realtime limit, string what);
    realtime deadline = $realtime + limit;
    while (u_rx_check.synced < pairs && $realtime < deadline)
      @(posedge core_clk);
    compared("recovery");
    if (u_rx_check.synced < pairs)
      fail($sformatf("%s: %0d of %0d pairs delivered within %0.0f ns", what, u_rx_check.synced, pairs, limit));
  endtask

  task automatic wait_delivered(int pairs, realtime limit);
    int target = u_rx_check.delivered + pairs;
    realtime deadline = $realtime + limit;
    while (u_rx_check.delivered < target && $realtime < deadline)
      @(posedge core_clk);
    compared("rx_progress");
    if (u_rx_check.delivered < target)
      fail($sformatf("%0d of %0d pairs delivered within %0.0f ns", pairs - (target - u_rx_check.delivered),
                     pairs, limit));
  endtask

  // A receive unit that leaves reset delivers again with the interval that
  // its fourth marker opens, and a far-end restart is aligned again within
  // six intervals; half an interval covers skew and latency.
  localparam real RX_RECOVERY = 4.5;
  localparam real TX_RECOVERY = 6.5;

  function automatic realtime interval_ns();
    int longer = (interval_old_words > interval_words) ? interval_old_words : interval_words;
    return real'(longer + 1) * tx_period;
  endfunction

  // ------------------------------------------------------------------ resets
  task automatic set_rx_reset(int lane, logic level);
    case (lane)
      0: rx_rst_n0 = level;
      1: rx_rst_n1 = level;
      2: rx_rst_n2 = level;
      default: rx_rst_n3 = level;
    endcase
  endtask

  // The transmit stream restarts, so the checkers start a new epoch.
  task automatic assert_tx_unit(string pin);
    tx_epoch++;
    if (pin == "core")
      core_rst_n = 1'b0;
    else
      tx_rst_n = 1'b0;
  endtask

  // ------------------------------------------------------------------ restart with pair 0 offered
  // A 10 ns pulse of the pin in mid-traffic. The encoder waits at a pair
  // boundary until ready has fallen, so that no beat is taken in the reset
  // entry, then offers beat 0 of a pair from before the release and every
  // later beat back to back.
  task automatic restart_with_pair_zero(string pin);
    int discarded = u_encoder.discarded;
    int accepted = accepted_id.size();
    realtime fell;
    u_encoder.pause = 1;
    while (!u_encoder.paused)
      @(posedge core_clk);
    u_rx_check.open_window(2);
    #(random_time(1.0));
    assert_tx_unit(pin);
    fell = $realtime;
    wait_ns(8.0);
    u_encoder.pause = 0;
    wait_ns(fell + 10.0 - $realtime);
    if (pin == "core")
      core_rst_n = 1'b1;
    else
      tx_rst_n = 1'b1;
    while (accepted_id.size() <= accepted + 2 && $realtime < fell + 1000.0)
      @(posedge core_clk);
    compared("restart_pair_zero");
    if (accepted_id.size() <= accepted + 2)
      fail($sformatf("fewer than three pairs are taken within 1 us of a %s_rst_n pulse", pin));
    else if (u_encoder.discarded != discarded || accepted_beats[accepted] != BEATS)
      fail($sformatf("pair 0 after a %s_rst_n pulse is not taken whole from its first beat", pin));
    else
      $display("  %s_rst_n pulse at %0.3f ns: beat 0 of pair 0 taken %0.3f ns after the release", pin, fell,
               beat_time[accepted * BEATS] - fell - 10.0);
  endtask

  // ------------------------------------------------------------------ register helpers
  task automatic expect_reset_status(bit [5:0] expected, string what);
    u_apb.expect_read(REG_RESET_STATUS, {26'h0, expected}, 32'h3f, 1'b0, $sformatf("RESET_STATUS %s", what));
  endtask

  task automatic expect_status(bit [3:0] locked, bit aligned, bit check_ids);
    bit [31:0] expected = {16'h0, 8'h0, 3'b0, aligned, locked};
    bit [31:0] mask = 32'h1f;
    if (check_ids) begin
      for (int lane = 0; lane < LANES; lane++)
        expected[8 + 2*lane +: 2] = 2'(map_field(map_new, u_lanes.source[lane]));
      mask = 32'hff1f;
    end
    u_apb.expect_read(REG_STATUS, expected, mask, 1'b0, "STATUS");
  endtask

  task automatic expect_lane_id_zero(int lane);
    u_apb.expect_read(REG_STATUS, 32'h0, 32'h3 << (8 + 2 * lane), 1'b0, $sformatf("STATUS lane ID of lane %0d in reset", lane));
  endtask

  // Reads and writes of every register of a domain that is held in reset.
  task automatic expect_domain_refused(string domain, int lane);
    bit [11:0] addresses [$];
    case (domain)
      "core": addresses.push_back(REG_DESKEW_ERRORS);
      "tx":   for (int index = 0; index < LANES; index++) addresses.push_back(counter_address(index, CNT_TX_IDLE));
      "rx":   for (int counter = 0; counter < 4; counter++) addresses.push_back(counter_address(lane, counter));
      default: ;
    endcase
    foreach (addresses[index]) begin
      u_apb.expect_read(addresses[index], 32'h0, 32'hffff_ffff, 1'b1, $sformatf("%s register in reset", domain));
      u_apb.expect_write(addresses[index], 32'h0, 1'b1, $sformatf("%s register in reset", domain));
    end
  endtask

  // First access after a reset ends: either refused with zero or answered,
  // because the domain may still be leaving reset, but always in fixed time.
  task automatic access_after_reset(bit [11:0] address, string what);
    bit [31:0] data;
    bit error;
    u_apb.read(address, data, error);
    compared("apb_after_reset");
    if (error && data != '0)
      fail($sformatf("first read of %s after reset: pslverr with data 0x%08h", what, data));
    u_apb.expect_read(REG_ID, ID_VALUE, 32'hffff_ffff, 1'b0, "ID after a reset");
  endtask

  // After apb_rst_n rises, an access is held and completes normally by the
  // sixth apb_clk edge.
  task automatic access_after_apb_reset(bit [11:0] address, bit [31:0] expected, longint risen, string what);
    bit [31:0] data;
    bit error;
    u_apb.reset_wait = 1;
    u_apb.read(address, data, error);
    u_apb.reset_wait = 0;
    compared("apb_after_reset");
    if (apb_edges - risen > 6)
      fail($sformatf("read of %s completes on apb_clk edge %0d after apb_rst_n rises", what, apb_edges - risen));
    if (error || data != expected)
      fail($sformatf("first read of %s after the APB reset: pslverr %b, data 0x%08h, expected 0x%08h",
                     what, error, data, expected));
  endtask

  task automatic read_counter(int lane, int counter, output bit [31:0] value);
    bit error;
    u_apb.read(counter_address(lane, counter), value, error);
    compared("counter_reads");
    if (error)
      fail($sformatf("counter %0d of lane %0d refused", counter, lane));
  endtask

  task automatic clear_counter(int lane, int counter);
    u_apb.expect_write(counter_address(lane, counter), 32'h0, 1'b0, "counter clear");
  endtask

  // A second write within 200 ns of the first may leave the first value
  // unapplied, so both the value before and the first value stay allowed.
  task automatic write_lane_map(bit [7:0] value, bit [31:0] unnamed_bits = 32'h0);
    bit quick = $realtime - map_written < 200.0 && map_old != map_new;
    u_apb.expect_write(REG_LANE_MAP, (unnamed_bits & 32'hffff_ff00) | {24'h0, value}, 1'b0, "LANE_MAP");
    if (quick) begin
      map_between = map_new;
    end else begin
      map_old = map_new;
      map_between = map_new;
    end
    map_new = value;
    map_written = u_apb.completed_at;
  endtask

  // The marker interval, written with unnamed bits that must be ignored.
  task automatic write_interval(int pairs, bit [31:0] unnamed_bits = 32'h0);
    u_apb.expect_write(REG_INTERVAL, (unnamed_bits & 32'hffff_e000) | 32'(pairs / 8), 1'b0, "MARKER_INTERVAL");
    change_interval(pairs, u_apb.completed_at);
    u_apb.expect_read(REG_INTERVAL, 32'(pairs / 8), 32'hffff_ffff, 1'b0, "MARKER_INTERVAL with its unnamed bits");
  endtask

  // ------------------------------------------------------------------ idle counters
  // A read returns a count that stood at most 200 ns earlier, so each read is
  // bounded by the idle words sampled at the pins in that window.
  localparam realtime COUNT_WINDOW = 240.0;
  localparam realtime COUNT_LAG = 12.0;

  function automatic int idle_events(bit receive, int lane, realtime limit);
    if (receive)
      return events_until(1'b1, lane, rx_idle_total[lane], limit);
    return events_until(1'b0, lane, tx_idle_total[lane], limit);
  endfunction

  // A count read at `at` covers the idle words sampled from some time in
  // [from_low, from_high] to some time in [at - COUNT_WINDOW, at].
  task automatic check_idle_window(bit receive, int lane, int count, realtime from_low, realtime from_high,
                                   realtime at, string what);
    int low;
    int high;
    wait_ns(COUNT_LAG);
    low = idle_events(receive, lane, at - COUNT_WINDOW) - idle_events(receive, lane, from_high);
    high = idle_events(receive, lane, at + COUNT_LAG) - idle_events(receive, lane, from_low);
    compared("idle_counters");
    if (count < low || count > high)
      fail($sformatf("%s of lane %0d is %0d %s, the lanes carried %0d to %0d idle words", receive ?
                     "RX_IDLE_WORDS" : "TX_IDLE_WORDS", lane, count, what, low, high));
  endtask

  // Idle counters after a clear, then their rise over `span`, optionally
  // with one idle word inserted on every lane.
  task automatic check_idle_counters(realtime span, bit insert);
    bit [31:0] first [2][LANES];
    realtime first_at [2][LANES];
    bit [31:0] value;
    realtime clear_from = $realtime;
    realtime clear_until;
    for (int lane = 0; lane < LANES; lane++) begin
      clear_counter(lane, CNT_TX_IDLE);
      clear_counter(lane, CNT_RX_IDLE);
    end
    clear_until = u_apb.completed_at + 200.0 + COUNT_LAG;
    wait_ns(400.0);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int receive = 0; receive < 2; receive++) begin
        read_counter(lane, receive ? CNT_RX_IDLE : CNT_TX_IDLE, first[receive][lane]);
        first_at[receive][lane] = u_apb.completed_at;
        check_idle_window(receive, lane, first[receive][lane], clear_from, clear_until, first_at[receive][lane],
                          "after a clear");
      end
    end
    if (insert) begin
      wait_ns(COUNT_WINDOW);
      for (int lane = 0; lane < LANES; lane++)
        u_lanes.insert_word[lane] = IDLE;
      @(posedge tx_clk);
      u_lanes.insert_request = 1;
    end
    wait_ns(span);
    for (int lane = 0; lane < LANES; lane++) begin
      bit [31:0] rise [2];
      for (int receive = 0; receive < 2; receive++) begin
        read_counter(lane, receive ? CNT_RX_IDLE : CNT_TX_IDLE, value);
        rise[receive] = value - first[receive][lane];
        check_idle_window(receive, lane, rise[receive], first_at[receive][lane] - COUNT_WINDOW,
                          first_at[receive][lane] + COUNT_LAG, u_apb.completed_at, "over the window");
      end
      $display("  idle words counted over the window on lane %0d: sent %0d, received %0d", lane, rise[0], rise[1]);
    end
  endtask

  // ------------------------------------------------------------------ start of every run
  int skew_words [LANES] = '{0, 0, 0, 0};
  int bit_offset [LANES] = '{0, 0, 0, 0};

  function automatic void random_lanes(int most_skew);
    int order [LANES];
    for (int lane = 0; lane < LANES; lane++)
      order[lane] = lane;
    for (int lane = LANES - 1; lane > 0; lane--) begin
      int other = random_below(lane + 1);
      int keep = order[lane];
      order[lane] = order[other];
      order[other] = keep;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      u_lanes.source[lane] = order[lane];
      skew_words[lane] = random_below(most_skew + 1);
      bit_offset[lane] = random_below(256);
      u_lanes.delay[lane] = 256 * skew_words[lane] + bit_offset[lane];
    end
  endfunction

  task automatic show_lanes();
    for (int lane = 0; lane < LANES; lane++)
      $display("  rx lane %0d: tx lane %0d, delay %0d words and %0d bits", lane, u_lanes.source[lane],
               u_lanes.delay[lane] / 256, u_lanes.delay[lane] % 256);
  endtask

  task automatic start_up(int interval, bit [7:0] lane_map);
    set_interval(interval);
    map_old = lane_map;
    map_between = map_old;
    map_new = lane_map;
    show_lanes();
    #(20.0 + random_time(30.0));
    u_rx_check.checks_on = 1;
    u_encoder.ready_checks_on = 1;
    u_encoder.enabled = 1;
    #(20.0 + random_time(10.0));
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
    u_apb.monitor_on = 1;
    u_apb.expect_read(REG_ID, ID_VALUE, 32'hffff_ffff, 1'b0, "ID");
    u_apb.expect_read(REG_INTERVAL, 32'd512, 32'h1fff, 1'b0, "MARKER_INTERVAL default");
    u_apb.expect_read(REG_LANE_MAP, 32'he4, 32'hff, 1'b0, "LANE_MAP default");
    if (interval != 4096) begin
      u_apb.expect_write(REG_INTERVAL, interval / 8, 1'b0, "MARKER_INTERVAL");
      u_apb.expect_read(REG_INTERVAL, interval / 8, 32'h1fff, 1'b0, "MARKER_INTERVAL");
    end
    if (lane_map != 8'he4)
      u_apb.expect_write(REG_LANE_MAP, {24'h0, lane_map}, 1'b0, "LANE_MAP");

    // A value that arrives within 200 ns of a restart may apply only from
    // the second interval, so the configuration settles 400 ns before it.
    wait_ns(420.0);
    expect_reset_status(6'h3f, "with every domain held");
    fork
      begin #(random_time(8.0)); core_rst_n = 1'b1; end
      begin #(random_time(8.0)); tx_rst_n = 1'b1; end
      begin #(random_time(8.0)); rx_rst_n0 = 1'b1; end
      begin #(random_time(8.0)); rx_rst_n1 = 1'b1; end
      begin #(random_time(8.0)); rx_rst_n2 = 1'b1; end
      begin #(random_time(8.0)); rx_rst_n3 = 1'b1; end
    join
  endtask

  // Aligned and delivering: the scoreboard turns strict.
  task automatic reach_alignment(int pairs, realtime limit);
    wait_synced(pairs, limit, "first alignment");
    u_rx_check.close_window();
  endtask

  // ------------------------------------------------------------------ run: workload
  realtime apb_reset_from = 0.0;
  realtime apb_reset_until = 0.0;

  // 500 pairs give the rate to 0.002 cycles a pair.
  localparam int RATE_PAIRS = 500;

  task automatic run_workload();
    int rx_first;
    int tx_first;
    realtime pair_cycles;
    realtime tx_cycles;
    realtime rx_cycles;
    $display("RUN workload: full-rate traffic at the default marker interval, throughput and latency,");
    $display("  then an APB reset in mid-traffic that must cost no pair, then a tx_rst_n and a core_rst_n pulse");
    watchdog_ns = 400000.0;
    check_latency = 1;
    random_lanes(40);
    start_up(4096, 8'he4);
    reach_alignment(1, 160000.0);
    wait_ns(250.0);
    expect_status(4'hf, 1'b1, 1'b1);

    rx_first = u_rx_check.expected;
    tx_first = accepted_id.size();
    while (!(u_rx_check.delivered_cycle.exists(rx_first + RATE_PAIRS) && accepted_id.size() > tx_first + RATE_PAIRS))
      @(posedge core_clk);
    rx_cycles = real'(u_rx_check.delivered_cycle[rx_first + RATE_PAIRS] - u_rx_check.delivered_cycle[rx_first]) /
                real'(RATE_PAIRS);
    tx_cycles = real'(accepted_cycle[tx_first + RATE_PAIRS] - accepted_cycle[tx_first]) / real'(RATE_PAIRS);
    pair_cycles = (rx_cycles > tx_cycles) ? rx_cycles : tx_cycles;
    compared("throughput");
    $display("  cycles a pair over %0d pairs: transmit %0.4f, receive %0.4f", RATE_PAIRS, tx_cycles, rx_cycles);
    $display("FIGURE pair_cycles %0.2f", pair_cycles);
    $display("FIGURE rx_latency_ns %0.3f", rx_latency_worst);
    if (tx_latency_samples == 0 || rx_latency_samples == 0)
      fail("no latency was measured");

    // APB reset with a lane map written but not yet applied
    write_lane_map(8'h1b);
    u_apb.expect_read(REG_LANE_MAP, 32'h1b, 32'hff, 1'b0, "LANE_MAP");
    @(posedge apb_clk);
    #(random_time(9.0));
    apb_rst_n = 1'b0;
    apb_reset_from = $realtime;
    wait_ns(45.0 + random_time(20.0));
    apb_rst_n = 1'b1;
    apb_reset_until = $realtime + 200.0 + COUNT_LAG;
    map_old = 8'he4;
    map_between = map_old;
    map_new = 8'he4;
    access_after_apb_reset(REG_INTERVAL, 32'd512, apb_edges, "MARKER_INTERVAL");
    u_apb.expect_read(REG_LANE_MAP, 32'he4, 32'hff, 1'b0, "LANE_MAP after the APB reset");
    u_apb.expect_read(REG_INTERVAL, 32'd512, 32'h1fff, 1'b0, "MARKER_INTERVAL after the APB reset");
    u_apb.expect_read(REG_PRBS, 32'h0, 32'hff, 1'b0, "PRBS_CONTROL after the APB reset");

    // the APB reset cleared every idle counter
    wait_ns(400.0);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int receive = 0; receive < 2; receive++) begin
        bit [31:0] value;
        read_counter(lane, receive ? CNT_RX_IDLE : CNT_TX_IDLE, value);
        check_idle_window(receive, lane, value, apb_reset_from, apb_reset_until, u_apb.completed_at, "after an APB reset");
      end
    end
    wait_delivered(50, 2000.0);

    // transmit restarts, whose pair 0 the transmit latency figure includes
    // The receive lanes would need six intervals of 4,096 pairs to align
    // again, so the run ends once the lanes have sent some pairs.
    restart_with_pair_zero("tx");
    wait_ns(400.0);
    restart_with_pair_zero("core");
    wait_ns(400.0);
    $display("  transmit latency worst of beats taken before the lanes started %0.3f ns over %0d beats",
             tx_start_latency_worst, tx_start_latency_samples);
    $display("FIGURE tx_latency_ns %0.3f", tx_latency_worst);
    require("tx_data_words");
    require("tx_markers");
    require("tx_start_latency");
    require("restart_pair_zero");
    require("rx_beats");
    require("throughput");
    require("start_same_edge");
    require("apb_after_reset");
    require("idle_counters");
  endtask

  // ------------------------------------------------------------------ run: offsets
  task automatic run_offsets(int rounds);
    int offsets [256];
    $display("RUN offsets: %0d relocks with bit offsets spread over all 256 values, skew and lane swaps", rounds);
    watchdog_ns = 40000.0 + 4000.0 * rounds;
    check_latency = 1;
    for (int value = 0; value < 256; value++)
      offsets[value] = value;
    for (int value = 255; value > 0; value--) begin
      int other = random_below(value + 1);
      int keep = offsets[value];
      offsets[value] = offsets[other];
      offsets[other] = keep;
    end
    random_lanes(100);
    for (int lane = 0; lane < LANES; lane++)
      u_lanes.delay[lane] = 256 * skew_words[lane] + offsets[lane];
    start_up(32, 8'he4);
    reach_alignment(2, 8000.0);
    for (int round = 1; round < rounds; round++) begin
      u_rx_check.open_window(1);
      #(random_time(5.0));
      for (int lane = 0; lane < LANES; lane++)
        set_rx_reset(lane, 1'b0);
      wait_ns(8.0);
      random_lanes(100);
      for (int lane = 0; lane < LANES; lane++)
        u_lanes.delay[lane] = 256 * skew_words[lane] + offsets[(LANES * round + lane) % 256];
      fork
        begin #(random_time(6.0)); rx_rst_n0 = 1'b1; end
        begin #(random_time(6.0)); rx_rst_n1 = 1'b1; end
        begin #(random_time(6.0)); rx_rst_n2 = 1'b1; end
        begin #(random_time(6.0)); rx_rst_n3 = 1'b1; end
      join
      wait_synced(2, RX_RECOVERY * interval_ns(), $sformatf("relock in round %0d", round));
      u_rx_check.close_window();
    end
    show_lanes();
    expect_status(4'hf, 1'b1, 1'b1);
    wait_delivered(16, 4000.0);
    $display("  receive latency worst %0.3f ns over %0d pairs", rx_latency_worst, rx_latency_samples);
    require("rx_beats");
    require("tx_data_words");
    require("recovery");
  endtask

  // ------------------------------------------------------------------ run: core reset
  task automatic run_reset_core();
    $display("RUN reset_core: core_rst_n alone in mid-traffic, held with APB accesses and pulsed short,");
    $display("  with an APB access and a codeword-port check in the first cycle after each release");
    watchdog_ns = 60000.0;
    random_lanes(30);
    start_up(32, 8'he4);
    reach_alignment(4, 8000.0);
    for (int pulse = 0; pulse < 3; pulse++) begin
      wait_delivered(8 + random_below(30), 4000.0);
      u_rx_check.open_window(1);
      #(random_time(3.0));
      assert_tx_unit("core");
      if (pulse == 0) begin
        wait_ns(250.0);
        expect_reset_status(6'h3f, "with core_rst_n held");
        expect_domain_refused("core", 0);
        expect_domain_refused("tx", 0);
        expect_domain_refused("rx", 1);
        u_apb.expect_read(REG_INTERVAL, 32'd4, 32'h1fff, 1'b0, "MARKER_INTERVAL while core is in reset");
        @(posedge apb_clk);
        #(random_time(9.5));
      end else begin
        wait_ns(6.0 + random_time(20.0));
      end
      core_rst_n = 1'b1;
      access_after_reset(REG_DESKEW_ERRORS, "DESKEW_ERRORS");
      wait_synced(4, RX_RECOVERY * interval_ns() + 100.0, "recovery after a core reset");
      u_rx_check.close_window();
    end
    expect_reset_status(6'h00, "after the core resets");
    wait_delivered(20, 2000.0);
    require("ready_in_reset");
    require("valid_low");
    require("apb_after_reset");
    require("recovery");
    require("start_same_edge");
  endtask

  // ------------------------------------------------------------------ transmit reset with test_mode
  // test_mode rising while tx_rst_n is held releases the transmit unit at
  // once, and falling puts it back in reset. RESET_STATUS and the register
  // refusals keep following the pin.
  task automatic test_mode_in_tx_reset();
    int starts = u_start_check.starts;
    int accepted = accepted_id.size();
    realtime deadline;
    @(posedge core_clk);
    #(random_time(0.8));
    test_mode = 1'b1;
    $display("  test_mode raised while tx_rst_n is held");
    deadline = $realtime + interval_ns();
    while (u_start_check.starts == starts && $realtime < deadline)
      @(posedge tx_clk);
    compared("test_mode_restart");
    if (u_start_check.starts == starts)
      fail("the lanes do not start within an interval of test_mode rising while tx_rst_n is held");
    deadline = $realtime + interval_ns();
    while (accepted_id.size() < accepted + 4 && $realtime < deadline)
      @(posedge core_clk);
    compared("test_mode_restart");
    if (accepted_id.size() < accepted + 4)
      fail("fewer than four pairs are taken while test_mode overrides the transmit reset");
    expect_reset_status(6'h02, "with tx_rst_n held and test_mode high");
    expect_domain_refused("tx", 0);
    wait_ns(100.0);
    #(random_time(1.0));
    tx_epoch++;
    test_mode = 1'b0;
    wait_ns(100.0);
  endtask

  // ------------------------------------------------------------------ transmit clock stopped in reset
  // PRBS31 watch
  bit prbs_watch = 0;

  always @(posedge tx_clk) begin
    if (prbs_watch) begin
      word_t words [LANES];
      words[0] = lane0_tx_data;
      words[1] = lane1_tx_data;
      words[2] = lane2_tx_data;
      words[3] = lane3_tx_data;
      for (int lane = 0; lane < LANES; lane++) begin
        compared_often(CHECK_PRBS_CLEARED_IN_RESET);
        if (words[lane] == u_tx_check.prbs_first)
          fail($sformatf("lane %0d sends PRBS31 after an APB reset cleared PRBS_CONTROL while tx_clk was stopped", lane));
      end
    end
  end

  // The transmit SerDes may stop tx_clk while tx_rst_n is held. An APB reset
  // in that time returns PRBS_CONTROL to zero, so no lane may send the
  // pattern once the unit leaves reset. The two attempts stop the clock in
  // apb_clk cycles of opposite parity after the last APB release, so that one
  // of them finds the crossing at rest. The transmit unit leaves reset 120 ns
  // after apb_rst_n falls, so the reset interval and lane map may apply from
  // pair 0 or from the next interval.
  task automatic stop_tx_clock_in_reset(int attempt);
    u_rx_check.open_window(2);
    prbs_tx = 4'hf;
    prbs_written = $realtime;
    u_apb.expect_write(REG_PRBS, 32'h0f, 1'b0, "PRBS_CONTROL");
    wait_ns(400.0);
    prbs_tx = 4'h0;
    assert_tx_unit("tx");
    wait_ns(100.0);
    @(posedge apb_clk);
    #(1.0);
    if ((apb_edges - apb_released) % 2 != attempt) begin
      @(posedge apb_clk);
      #(1.0);
    end
    wait_ns(6.0);
    tx_stopped = 1;
    $display("  tx_clk stopped 7 ns after apb_clk edge %0d of the last APB release", apb_edges - apb_released);
    wait_ns(5.0);
    apb_rst_n = 1'b0;
    reset_configuration_arrives($realtime);
    wait_ns(60.0);
    tx_stopped = 0;
    wait_ns(60.0);
    tx_rst_n = 1'b1;
    prbs_watch = 1;
    wait_ns(300.0);
    prbs_watch = 0;
    assert_tx_unit("tx");
    wait_ns(50.0);
    apb_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    u_apb.expect_write(REG_INTERVAL, 32 / 8, 1'b0, "MARKER_INTERVAL after the APB reset");
    set_interval(32);

    // receive lanes again in search
    // A receive lane may have taken the first marker after the restart in
    // the APB reset as its candidate, and would then wait 43,520 data words
    // for the next one, which the interface allows.
    for (int lane = 0; lane < LANES; lane++)
      set_rx_reset(lane, 1'b0);
    wait_ns(10.0);
    for (int lane = 0; lane < LANES; lane++)
      set_rx_reset(lane, 1'b1);
    wait_ns(400.0);
    tx_rst_n = 1'b1;
  endtask

  // The reset interval and lane map, which reach every domain within 200 ns
  // of apb_rst_n falling and are applied like a write.
  task automatic reset_configuration_arrives(realtime fell);
    change_interval(4096, fell);
    map_old = map_new;
    map_between = map_old;
    map_new = 8'he4;
    map_written = fell;
  endtask

  // ------------------------------------------------------------------ transmit restart in an APB reset
  // A transmit unit released while apb_rst_n is low restarts with the reset
  // configuration. The register block is held 250 ns before the release, so
  // that the reset values have arrived, and 1.3 us after it, so that a lane
  // still on the run's interval would have sent its next marker. The lanes
  // return to 32 pairs over a core reset, so that the receive lanes also
  // search again at that interval.
  task automatic restart_in_apb_reset(string pin);
    int starts;
    int accepted;
    realtime released;
    u_rx_check.open_window(2);
    #(random_time(0.8));
    assert_tx_unit(pin);
    wait_ns(20.0);
    @(posedge apb_clk);
    #(random_time(9.0));
    apb_rst_n = 1'b0;
    set_interval(4096);
    map_old = 8'he4;
    map_between = map_old;
    map_new = 8'he4;
    wait_ns(250.0 + random_time(20.0));
    starts = u_start_check.starts;
    accepted = accepted_id.size();
    if (pin == "core")
      core_rst_n = 1'b1;
    else
      tx_rst_n = 1'b1;
    released = $realtime;
    while (u_start_check.starts == starts && $realtime < released + 1000.0)
      @(posedge tx_clk);
    compared("restart_in_apb_reset");
    if (u_start_check.starts == starts)
      fail($sformatf("the lanes do not start within 1000 ns of %s_rst_n rising while apb_rst_n is low", pin));
    else
      $display("  lanes start %0.1f ns after %s_rst_n rises with apb_rst_n low", $realtime - released, pin);
    wait_ns(1300.0);
    compared("restart_in_apb_reset");
    if (accepted_id.size() < accepted + 32)
      fail($sformatf("%0d pairs taken in 1.3 us after the lanes start with apb_rst_n low", accepted_id.size() - accepted));
    for (int lane = 0; lane < LANES; lane++) begin
      compared("restart_in_apb_reset");
      if (u_tx_check.seen_epoch != tx_epoch || u_tx_check.interval[lane] != 0 || u_tx_check.data_count[lane] < 1000)
        fail($sformatf("lane %0d is in interval %0d after %0d data words, not in the first interval of 4096 pairs",
                       lane, u_tx_check.interval[lane], u_tx_check.data_count[lane]));
    end
    assert_tx_unit("core");
    wait_ns(20.0);
    apb_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    u_apb.expect_write(REG_INTERVAL, 32 / 8, 1'b0, "MARKER_INTERVAL after the APB reset");
    set_interval(32);
    wait_ns(400.0);
    core_rst_n = 1'b1;
    wait_synced(4, TX_RECOVERY * interval_ns(), $sformatf("recovery after a restart with apb_rst_n low (%s)", pin));
    u_rx_check.close_window();
  endtask

  // ------------------------------------------------------------------ run: transmit reset
  task automatic run_reset_tx();
    $display("RUN reset_tx: tx_rst_n alone in mid-traffic with the encoder resuming in mid-pair,");
    $display("  held with APB accesses and pulsed short, first-cycle access and ready check; transmit");
    $display("  restarts while apb_rst_n is low, which must take the reset configuration");
    watchdog_ns = 60000.0;
    random_lanes(30);
    start_up(32, 8'he4);
    reach_alignment(4, 8000.0);
    for (int pulse = 0; pulse < 4; pulse++) begin
      int discarded_before = u_encoder.discarded;
      wait_delivered(8 + random_below(30), 4000.0);
      while (u_encoder.beat < 3 || u_encoder.beat > 10)
        @(posedge core_clk);
      u_rx_check.open_window(2);
      #(random_time(0.8));
      assert_tx_unit("tx");
      if (pulse == 0) begin
        wait_ns(250.0);
        expect_reset_status(6'h02, "with tx_rst_n held");
        expect_domain_refused("tx", 0);
        u_apb.expect_read(REG_DESKEW_ERRORS, 32'h0, 32'h0, 1'b0, "DESKEW_ERRORS while tx is in reset");
        u_apb.expect_read(counter_address(2, CNT_SYMBOL), 32'h0, 32'h0, 1'b0, "SYMBOL_ERRORS while tx is in reset");
        test_mode_in_tx_reset();
        @(posedge apb_clk);
        #(random_time(9.5));
      end else if (pulse == 1) begin
        // a lane map that arrives within 200 ns of the restart
        write_lane_map(8'h4e);
        #(random_time(20.0));
      end else begin
        wait_ns(6.0 + random_time(20.0));
      end
      tx_rst_n = 1'b1;
      access_after_reset(counter_address(pulse, CNT_TX_IDLE), "TX_IDLE_WORDS");
      wait_synced(4, TX_RECOVERY * interval_ns(), "recovery after a transmit reset");
      u_rx_check.close_window();
      compared("mid_pair_resume");
      if (u_encoder.discarded == discarded_before)
        fail("no beat was discarded after the transmit reset, so the encoder did not resume in mid-pair");
    end
    restart_in_apb_reset("core");
    for (int attempt = 0; attempt < 2; attempt++)
      stop_tx_clock_in_reset(attempt);
    wait_synced(4, TX_RECOVERY * interval_ns(), "recovery after tx_clk stopped in reset");
    u_rx_check.close_window();
    expect_reset_status(6'h00, "after the transmit resets");
    wait_delivered(20, 2000.0);
    require("ready_in_reset");
    require("ready_rise");
    require("apb_after_reset");
    require("recovery");
    require("mid_pair_resume");
    require("start_same_edge");
    require("test_mode_restart");
    require("prbs_cleared_in_reset");
    require("tx_prbs_words");
    require("lane_map_timing");
    require("restart_in_apb_reset");
  endtask

  // ------------------------------------------------------------------ run: receive resets
  task automatic run_reset_rx();
    $display("RUN reset_rx: each rx_rst_n<n> alone in mid-traffic, held with APB accesses, then short pulses,");
    $display("  with a first-cycle APB access and rx_cw_valid check after each release");
    watchdog_ns = 80000.0;
    random_lanes(30);
    start_up(32, 8'he4);
    reach_alignment(4, 8000.0);

    // three symbol errors on every lane, which each receive reset clears
    for (int lane = 0; lane < LANES; lane++)
      u_lanes.insert_word[lane] = IDLE ^ group_errors(3);
    @(posedge tx_clk);
    u_lanes.insert_request = 1;
    wait_ns(300.0);
    for (int lane = 0; lane < LANES; lane++)
      u_apb.expect_read(counter_address(lane, CNT_SYMBOL), 32'd3, 32'hffff_ffff, 1'b0, "SYMBOL_ERRORS before the resets");

    for (int lane = 0; lane < LANES; lane++) begin
      realtime fell;
      wait_delivered(8 + random_below(20), 4000.0);
      u_rx_check.open_window(1);
      // a clear that meets the reset on odd lanes
      if (lane % 2 == 1)
        clear_counter(lane, CNT_SYMBOL);
      #(random_time(1.2));
      set_rx_reset(lane, 1'b0);
      fell = $realtime;
      wait_ns(250.0);
      expect_reset_status(6'(1 << (2 + lane)), $sformatf("with rx_rst_n%0d held", lane));
      expect_status(4'hf & ~(4'h1 << lane), 1'b0, 1'b0);
      expect_lane_id_zero(lane);
      u_apb.expect_write(REG_DESKEW_ERRORS, 32'h0, 1'b0, "DESKEW_ERRORS clear");
      if (lane == 2) begin
        rx_stopped[lane] = 1;
        $display("  rx_clk2 stopped while rx_rst_n2 is held");
      end
      expect_domain_refused("rx", lane);
      u_apb.expect_read(counter_address((lane + 1) % LANES, CNT_SYMBOL), 32'h0, 32'h0, 1'b0, "another lane's counter");
      u_apb.expect_read(counter_address(lane, CNT_TX_IDLE), 32'h0, 32'h0, 1'b0, "the lane's transmit counter");
      wait_ns(400.0);
      u_apb.expect_read(REG_DESKEW_ERRORS, 32'h0, 32'hffff_ffff, 1'b0, "DESKEW_ERRORS while a receive unit is in reset");
      rx_stopped[lane] = 0;
      wait_ns(8.0);
      @(posedge apb_clk);
      #(random_time(9.5));
      set_rx_reset(lane, 1'b1);
      reads_after_rx_reset(lane, 3, fell, $realtime);
      wait_synced(4, RX_RECOVERY * interval_ns(), $sformatf("recovery after rx_rst_n%0d", lane));
      u_rx_check.close_window();
    end
    for (int pulse = 0; pulse < 2; pulse++) begin
      int lane = random_below(LANES);
      wait_delivered(8, 4000.0);
      u_rx_check.open_window(1);
      #(random_time(1.2));
      set_rx_reset(lane, 1'b0);
      wait_ns(5.0 + random_time(10.0));
      set_rx_reset(lane, 1'b1);
      wait_synced(4, RX_RECOVERY * interval_ns(), $sformatf("recovery after a pulse of rx_rst_n%0d", lane));
      u_rx_check.close_window();
    end
    wait_ns(300.0);
    expect_status(4'hf, 1'b1, 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      u_apb.expect_read(counter_address(lane, CNT_LOCK_LOSSES), 32'h0, 32'hffff_ffff, 1'b0,
                        "LOCK_LOSSES, since a reset is no lock loss");
    wait_delivered(20, 2000.0);
    require("valid_low");
    require("apb_after_reset");
    require("recovery");
    require("reads_after_reset");
    require("status_after_reset");
    require("other_lane_counters");
  endtask

  // ------------------------------------------------------------------ reads after a receive reset
  // From the first cycle after the pin rises, and for 200 ns, a read may be
  // refused with zero or answered. An answer gives the count or status as it
  // stood at most 200 ns earlier, so the count from before the reset is
  // allowed only up to STALE_LIMIT after the pin fell, which the reset here
  // far exceeds, and the lane cannot lock or align again so soon. From 200 ns
  // on the count is zero. Lanes not yet reset keep theirs.
  localparam realtime STALE_LIMIT = 200.0 + 8.0 * 256.0 / 212.5;

  task automatic reads_after_rx_reset(int lane, bit [31:0] count_before, realtime fell, realtime released);
    bit [31:0] value;
    bit error;
    int refused = 0;
    int stale = 0;
    int cleared = 0;
    while ($realtime < released + 170.0) begin
      u_apb.read(counter_address(lane, CNT_SYMBOL), value, error);
      compared("reads_after_reset");
      compared("apb_after_reset");
      if (error && value != 0)
        fail($sformatf("read of lane %0d after its receive reset: pslverr with data 0x%08h", lane, value));
      if (!error && value != count_before && value != 0)
        fail($sformatf("SYMBOL_ERRORS of lane %0d reads %0d %0.0f ns after its receive reset, neither %0d nor 0", lane,
                       value, u_apb.completed_at - released, count_before));
      if (!error && value == count_before && count_before != 0 && u_apb.completed_at - fell > STALE_LIMIT)
        fail($sformatf("SYMBOL_ERRORS of lane %0d reads %0d, its count from before a reset of %0.0f ns, %0.0f ns after the release",
                       lane, value, released - fell, u_apb.completed_at - released));
      refused += int'(error);
      stale += int'(!error && value == count_before && count_before != 0);
      cleared += int'(!error && value == 0);
      u_apb.read(REG_STATUS, value, error);
      compared("status_after_reset");
      if (error)
        fail("STATUS refused after a receive reset");
      else if ((value[lane] || value[4]) && u_apb.completed_at - fell > STALE_LIMIT)
        fail($sformatf("STATUS reads 0x%08h %0.0f ns after the receive reset of lane %0d, locked or aligned as before the reset",
                       value, u_apb.completed_at - released, lane));
    end
    $display("  reads of lane %0d in the first 170 ns after its reset: %0d refused, %0d from before, %0d zero", lane,
             refused, stale, cleared);
    if ($realtime < released + 200.0)
      wait_ns(released + 200.0 - $realtime);
    u_apb.expect_read(counter_address(lane, CNT_SYMBOL), 32'h0, 32'hffff_ffff, 1'b0,
                      "SYMBOL_ERRORS 200 ns after a receive reset");
    compared("reads_after_reset");
    for (int other = lane + 1; other < LANES; other++) begin
      compared("other_lane_counters");
      u_apb.expect_read(counter_address(other, CNT_SYMBOL), count_before, 32'hffff_ffff, 1'b0,
                        "SYMBOL_ERRORS of a lane whose receive unit was not reset");
    end
  endtask

  // ------------------------------------------------------------------ run: registers of a domain in reset
  task automatic run_reset_held();
    $display("RUN reset_held: every domain held in reset alone while its registers are read and written,");
    $display("  which must complete in fixed time with pslverr and zero; register map refusals");
    watchdog_ns = 40000.0;
    random_lanes(10);
    start_up(4096, 8'he4);
    wait_ns(400.0);

    u_apb.expect_read(12'h01c, 32'h0, 32'hffff_ffff, 1'b1, "an unused address");
    u_apb.expect_read(12'h0fc, 32'h0, 32'hffff_ffff, 1'b1, "an unused address");
    u_apb.expect_read(12'h114, 32'h0, 32'hffff_ffff, 1'b1, "an unused lane address");
    u_apb.expect_read(12'hffc, 32'h0, 32'hffff_ffff, 1'b1, "an unused address");
    u_apb.expect_read(12'h002, 32'h0, 32'hffff_ffff, 1'b1, "an address that is not word aligned");
    u_apb.expect_write(12'h01c, 32'h5, 1'b1, "an unused address");
    u_apb.expect_write(REG_ID, 32'h0, 1'b1, "ID");
    u_apb.expect_write(REG_STATUS, 32'h0, 1'b1, "STATUS");
    u_apb.expect_write(REG_RESET_STATUS, 32'h0, 1'b1, "RESET_STATUS");
    u_apb.expect_read(REG_ID, ID_VALUE, 32'hffff_ffff, 1'b0, "ID after a refused write");
    u_apb.expect_write(REG_PRBS, 32'h0, 1'b0, "PRBS_CONTROL");
    u_apb.expect_read(REG_PRBS, 32'h0, 32'hff, 1'b0, "PRBS_CONTROL");
    expect_reset_status(6'h00, "with every domain running");

    // core, then transmit, then each receive lane
    u_rx_check.open_window(2);
    assert_tx_unit("core");
    wait_ns(250.0);
    expect_reset_status(6'h3f, "with core_rst_n held");
    expect_domain_refused("core", 0);
    for (int lane = 0; lane < LANES; lane++)
      expect_domain_refused("rx", lane);
    expect_domain_refused("tx", 0);
    u_apb.expect_read(REG_LANE_MAP, 32'he4, 32'hff, 1'b0, "LANE_MAP while core is in reset");
    core_rst_n = 1'b1;
    access_after_reset(REG_DESKEW_ERRORS, "DESKEW_ERRORS");
    wait_ns(300.0);

    assert_tx_unit("tx");
    wait_ns(250.0);
    expect_reset_status(6'h02, "with tx_rst_n held");
    expect_domain_refused("tx", 0);
    u_apb.expect_read(REG_DESKEW_ERRORS, 32'h0, 32'h0, 1'b0, "DESKEW_ERRORS while tx is in reset");
    tx_rst_n = 1'b1;
    access_after_reset(counter_address(3, CNT_TX_IDLE), "TX_IDLE_WORDS");
    wait_ns(300.0);

    for (int lane = 0; lane < LANES; lane++) begin
      set_rx_reset(lane, 1'b0);
      wait_ns(250.0);
      expect_reset_status(6'(1 << (2 + lane)), $sformatf("with rx_rst_n%0d held", lane));
      expect_domain_refused("rx", lane);
      u_apb.expect_read(counter_address((lane + 3) % LANES, CNT_PRBS), 32'h0, 32'h0, 1'b0, "another lane's counter");
      set_rx_reset(lane, 1'b1);
      access_after_reset(counter_address(lane, CNT_SYMBOL), "SYMBOL_ERRORS");
    end

    // the register block itself: outputs low, an access presented in reset is held
    u_apb.expect_write(REG_LANE_MAP, 32'h1b, 1'b0, "LANE_MAP");
    map_new = 8'h1b;
    map_old = 8'he4;
    map_between = map_old;
    map_written = u_apb.completed_at;
    @(posedge apb_clk);
    #(random_time(9.0));
    apb_rst_n = 1'b0;
    repeat (9) @(posedge apb_clk);
    compared("apb_outputs_in_reset");
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)
      fail("APB outputs are not low while apb_rst_n is held");
    begin
      longint risen = 0;
      longint done = 0;
      fork
        begin
          bit [31:0] data;
          bit error;
          u_apb.reset_wait = 1;
          u_apb.read(REG_LANE_MAP, data, error);
          u_apb.reset_wait = 0;
          done = apb_edges;
          compared("apb_after_reset");
          if (error || data != 32'he4)
            fail($sformatf("read held over apb_rst_n: pslverr %b, LANE_MAP 0x%08h, not the reset value", error, data));
        end
        begin
          wait_ns(40.0 + random_time(30.0));
          apb_rst_n = 1'b1;
          risen = apb_edges;
        end
      join
      if (done - risen > 6)
        fail($sformatf("the held read completes on apb_clk edge %0d after apb_rst_n rises", done - risen));
    end
    map_old = 8'he4;
    map_between = map_old;
    map_new = 8'he4;
    u_apb.expect_read(REG_INTERVAL, 32'd512, 32'h1fff, 1'b0, "MARKER_INTERVAL after the APB reset");
    expect_reset_status(6'h00, "after every reset");
    overlapping_resets();
    require("apb_reads");
    require("apb_writes");
    require("apb_timing");
    require("apb_after_reset");
    require("ready_in_reset");
    require("valid_low");
    require("overlapping_resets");
  endtask

  // ------------------------------------------------------------------ two resets asserted together
  // The lanes start within a microsecond of the transmit unit leaving
  // reset, or not at all while it is held.
  task automatic expect_start(int starts, bit started, string what);
    realtime deadline = $realtime + 1000.0;
    while (u_start_check.starts == starts && $realtime < deadline)
      @(posedge tx_clk);
    compared("overlapping_resets");
    if ((u_start_check.starts != starts) != started)
      fail($sformatf("the lanes %s %s", started ? "do not start" : "start", what));
  endtask

  task automatic overlapping_resets();
    int starts;
    $display("  two resets asserted together, the earlier released first");

    // core and tx: releasing tx_rst_n alone leaves the transmit unit in reset
    assert_tx_unit("tx");
    wait_ns(20.0);
    core_rst_n = 1'b0;
    wait_ns(100.0);
    starts = u_start_check.starts;
    tx_rst_n = 1'b1;
    expect_start(starts, 1'b0, "after tx_rst_n rises while core_rst_n is low");
    expect_reset_status(6'h3f, "with core_rst_n low after tx_rst_n rose");
    core_rst_n = 1'b1;
    expect_start(starts, 1'b1, "after core_rst_n rises, the later release");
    wait_ns(200.0);

    // core and rx<n>: the core release restarts transmit, lane n stays in reset
    set_rx_reset(1, 1'b0);
    wait_ns(20.0);
    assert_tx_unit("core");
    wait_ns(100.0);
    starts = u_start_check.starts;
    core_rst_n = 1'b1;
    expect_start(starts, 1'b1, "after core_rst_n rises while rx_rst_n1 is low");
    expect_reset_status(6'h08, "with rx_rst_n1 low after core_rst_n rose");
    expect_domain_refused("rx", 1);
    u_apb.expect_read(REG_DESKEW_ERRORS, 32'h0, 32'h0, 1'b0, "DESKEW_ERRORS with rx_rst_n1 low after core_rst_n rose");
    set_rx_reset(1, 1'b1);
    wait_ns(200.0);

    // tx and rx<n>: independent
    set_rx_reset(2, 1'b0);
    assert_tx_unit("tx");
    wait_ns(100.0);
    starts = u_start_check.starts;
    tx_rst_n = 1'b1;
    expect_start(starts, 1'b1, "after tx_rst_n rises while rx_rst_n2 is low");
    expect_reset_status(6'h10, "with rx_rst_n2 low after tx_rst_n rose");
    set_rx_reset(2, 1'b1);
    wait_ns(200.0);

    // rx<n> and rx<m>: independent
    set_rx_reset(0, 1'b0);
    set_rx_reset(3, 1'b0);
    wait_ns(100.0);
    set_rx_reset(0, 1'b1);
    wait_ns(200.0);
    expect_reset_status(6'h20, "with rx_rst_n3 low after rx_rst_n0 rose");
    u_apb.expect_read(counter_address(0, CNT_SYMBOL), 32'h0, 32'h0, 1'b0, "lane 0 counter after its release");
    expect_domain_refused("rx", 3);
    set_rx_reset(3, 1'b1);
    wait_ns(200.0);

    // core and apb: after the register block leaves reset, core registers
    // are refused until the core leaves reset
    assert_tx_unit("core");
    wait_ns(20.0);
    @(posedge apb_clk);
    #(random_time(9.0));
    apb_rst_n = 1'b0;
    wait_ns(60.0);
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
    expect_reset_status(6'h3f, "with core_rst_n low after apb_rst_n rose");
    expect_domain_refused("core", 0);
    expect_domain_refused("tx", 0);
    starts = u_start_check.starts;
    core_rst_n = 1'b1;
    expect_start(starts, 1'b1, "after core_rst_n rises, the later release");
    wait_ns(200.0);
    u_apb.expect_read(REG_DESKEW_ERRORS, 32'h0, 32'hffff_ffff, 1'b0, "DESKEW_ERRORS after both resets");
    expect_reset_status(6'h00, "after the overlapping resets");
  endtask

  // ------------------------------------------------------------------ run: encoder gaps
  localparam realtime STALL_SPAN = 80000.0;

  task automatic run_gaps();
    int last;
    int backlog [LANES][LANES] = '{'{110, 42, 78, 0}, '{0, 100, 110, 42}, '{78, 0, 42, 100}, '{42, 110, 0, 78}};
    $display("RUN gaps: random encoder gaps and pauses with tx_clk 200 ppm fast; no pair lost, filler");
    $display("  pairs flush the last pair before each pause, idle counters agree with the lanes, also past 65,535");
    $display("  over a stall of 80 us within a pair; then a filler pair after every pair while three lanes at a");
    $display("  time are early by 42 to 110 words");
    watchdog_ns = 240000.0;
    set_lane_ppm(200.0);
    u_encoder.gap_most = 20;
    u_encoder.gap_percent = 30;
    u_encoder.mid_gap_percent = 2;
    random_lanes(40);
    start_up(48, 8'he4);
    reach_alignment(4, 8000.0);
    for (int pause = 0; pause < 3; pause++) begin
      wait_delivered(20 + random_below(20), 6000.0);
      u_encoder.pause = 1;
      while (!u_encoder.paused)
        @(posedge core_clk);
      last = accepted_id.size() - 1;
      begin
        realtime deadline = $realtime + 3.0 * interval_ns();
        while (u_rx_check.expected <= last && $realtime < deadline)
          @(posedge core_clk);
      end
      compared("pause_flush");
      if (u_rx_check.expected <= last)
        fail($sformatf("pair %0d, the last before an encoder pause, is not delivered while the encoder waits",
                       accepted_id[last]));
      wait_ns(300.0 + random_time(300.0));
      u_encoder.pause = 0;
    end
    check_idle_counters(600.0, 1'b0);
    wait_delivered(20, 6000.0);

    // stall within a pair
    // Every lane sends idle words while the encoder holds a pair open, and
    // 80 us of them carry each idle counter past 65,535 into its third byte.
    begin
      int idle_before [LANES];
      for (int lane = 0; lane < LANES; lane++)
        idle_before[lane] = tx_idle_total[lane];
      u_encoder.stall = 1;
      while (!u_encoder.stalled)
        @(posedge core_clk);
      $display("  encoder stalled within pair %0d for %0.0f ns", u_encoder.pair, STALL_SPAN);
      check_idle_counters(STALL_SPAN, 1'b0);
      u_encoder.stall = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        compared("idle_count_carry");
        if (tx_idle_total[lane] - idle_before[lane] <= 65536)
          fail($sformatf("lane %0d sent %0d idle words in the stall, too few to carry into the third byte", lane,
                         tx_idle_total[lane] - idle_before[lane]));
      end
    end
    wait_delivered(40, 6000.0);

    // a filler pair after every pair, three lanes early in each turn
    // The early lanes hold 42, 78, 100 or 110 words unread while fill tags are
    // written. At 42 and 110 the pair that starts 32 or 96 words before a fill
    // word shares its column in a store kept in rows of 16 words, and at 78
    // and 100 the pair 74 or 95 words before is read while the tag is
    // written, so a tag stored in the wrong place drops a pair. The interval
    // of 48 pairs moves the fill words over every store address within 1,000
    // pairs, and the rx clock phases change in every turn.
    u_encoder.gap_most = 1;
    u_encoder.gap_percent = 100;
    u_encoder.mid_gap_percent = 0;
    for (int turn = 0; turn < LANES; turn++) begin
      int first_entry;
      int missing = 0;
      u_rx_check.open_window(1);
      for (int lane = 0; lane < LANES; lane++) begin
        set_rx_reset(lane, 1'b0);
        rx_slip[lane] = random_time(rx_period[lane]);
      end
      wait_ns(10.0);
      for (int lane = 0; lane < LANES; lane++)
        u_lanes.delay[lane] = u_lanes.delay[lane] % 256 + 256 * (110 - backlog[turn][lane]);
      for (int lane = 0; lane < LANES; lane++)
        set_rx_reset(lane, 1'b1);
      show_lanes();
      wait_synced(4, RX_RECOVERY * interval_ns() + 150.0, $sformatf("alignment in turn %0d of the early lanes", turn));
      u_rx_check.close_window();
      first_entry = accepted_id.size();
      wait_delivered(500, 20000.0);
      for (int entry = first_entry; entry < accepted_id.size(); entry++)
        missing += int'(accepted_openings[entry] != 1);
      compared("early_lane_fillers");
      if (missing != 0)
        fail($sformatf("%0d of %0d pairs in turn %0d of the early lanes do not follow exactly one filler pair", missing,
                       accepted_id.size() - first_entry, turn));
    end
    u_encoder.gap_percent = 0;
    wait_delivered(20, 2000.0);
    require("filler_openings");
    require("tx_fill_words");
    require("pause_flush");
    require("idle_counters");
    require("early_lane_fillers");
    require("idle_count_carry");
    require("rx_beats");
  endtask

  // ------------------------------------------------------------------ run: skew
  task automatic run_skew();
    int widest;
    int offset;
    longint earliest;
    bit [31:0] value;
    bit error;
    $display("RUN skew: 120 words between lanes aligns and delivers, 124 words counts deskew errors and keeps");
    $display("  rx_cw_valid low, and alignment returns once the skew is 120 words again; lane IDs that are not");
    $display("  a permutation also count deskew errors; a fill word on the earliest lane alone still removes its");
    $display("  filler pair, also with encoder gaps at full skew");
    watchdog_ns = 60000.0;
    random_lanes(0);
    offset = random_below(256);
    widest = random_below(LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      skew_words[lane] = (lane == widest) ? 120 : ((lane == (widest + 1) % LANES) ? 0 : random_below(121));
      u_lanes.delay[lane] = 256 * skew_words[lane] + offset;
    end
    start_up(32, 8'he4);
    reach_alignment(4, 8000.0);
    u_apb.expect_write(REG_DESKEW_ERRORS, 32'h0, 1'b0, "DESKEW_ERRORS clear");
    wait_delivered(3 * 32, 8000.0);
    u_apb.expect_read(REG_DESKEW_ERRORS, 32'h0, 32'hffff_ffff, 1'b0, "DESKEW_ERRORS at 120 words of skew");

    // encoder gaps at full skew, so that many fill tags wait in the deskew
    u_encoder.gap_most = 6;
    u_encoder.gap_percent = 50;
    wait_delivered(4 * 32, 8000.0);
    u_encoder.gap_percent = 0;

    // a fill word that only the earliest lane receives, each lane in turn, so
    // that its tag waits about 100 words in the deskew
    for (int early = 0; early < LANES; early++) begin
      int carrier;
      int other;
      int done;
      u_rx_check.open_window(1);
      for (int lane = 0; lane < LANES; lane++)
        set_rx_reset(lane, 1'b0);
      wait_ns(10.0);
      for (int lane = 0; lane < LANES; lane++)
        u_lanes.delay[lane] = offset + 256 * ((lane == early) ? 0 : 96 + random_below(20));
      for (int lane = 0; lane < LANES; lane++)
        set_rx_reset(lane, 1'b1);
      wait_synced(4, RX_RECOVERY * interval_ns() + 150.0, $sformatf("alignment with lane %0d earliest", early));
      u_rx_check.close_window();
      carrier = u_lanes.source[early];
      other = (carrier + 1) % LANES;
      done = u_lanes.fill_errors_done[other];
      for (int lane = 0; lane < LANES; lane++)
        if (lane != carrier)
          u_lanes.fill_error[lane] = FILL ^ IDLE;
      u_encoder.pause = 1;
      while (u_lanes.fill_errors_done[other] == done)
        @(posedge tx_clk);
      u_encoder.pause = 0;
      wait_delivered(20, 4000.0);
    end

    // one word of skew beyond the tolerance, then back
    earliest = u_lanes.delay[(widest + 1) % LANES];
    for (int lane = 0; lane < LANES; lane++)
      if (lane != widest && u_lanes.delay[lane] < earliest)
        earliest = u_lanes.delay[lane];
    u_rx_check.open_window(1);
    set_rx_reset(widest, 1'b0);
    wait_ns(20.0);
    u_rx_check.valid_must_be_low = 1;
    u_lanes.delay[widest] = earliest + 256 * 124;
    set_rx_reset(widest, 1'b1);
    show_lanes();
    wait_ns(8.0 * interval_ns());
    u_apb.read(REG_DESKEW_ERRORS, value, error);
    compared("deskew_errors");
    if (error || value < 2)
      fail($sformatf("DESKEW_ERRORS is %0d (pslverr %b) after eight intervals at 124 words of skew", value, error));
    expect_status(4'hf, 1'b0, 1'b0);
    set_rx_reset(widest, 1'b0);
    wait_ns(10.0);
    u_rx_check.valid_must_be_low = 0;
    u_rx_check.open_window(1);
    u_lanes.delay[widest] = earliest + 256 * 120;
    set_rx_reset(widest, 1'b1);
    wait_synced(4, RX_RECOVERY * interval_ns() + 150.0, "alignment after the skew returns to 120 words");
    u_rx_check.close_window();
    wait_delivered(32, 4000.0);
    expect_status(4'hf, 1'b1, 1'b1);

    // two receive lanes fed from one transmit lane: lane IDs not a permutation
    begin
      int twin = (widest + 2) % LANES;
      int keep = u_lanes.source[twin];
      u_rx_check.open_window(1);
      u_apb.expect_write(REG_DESKEW_ERRORS, 32'h0, 1'b0, "DESKEW_ERRORS clear");
      set_rx_reset(twin, 1'b0);
      wait_ns(20.0);
      u_rx_check.valid_must_be_low = 1;
      u_lanes.source[twin] = u_lanes.source[(twin + 1) % LANES];
      set_rx_reset(twin, 1'b1);
      wait_ns(6.0 * interval_ns());
      u_apb.read(REG_DESKEW_ERRORS, value, error);
      compared("deskew_errors");
      if (error || value < 1)
        fail($sformatf("DESKEW_ERRORS is %0d (pslverr %b) with lane IDs that are not a permutation", value, error));
      set_rx_reset(twin, 1'b0);
      wait_ns(10.0);
      u_rx_check.valid_must_be_low = 0;
      u_rx_check.open_window(1);
      u_lanes.source[twin] = keep;
      set_rx_reset(twin, 1'b1);
      wait_synced(4, RX_RECOVERY * interval_ns() + 150.0, "alignment after the lane IDs are restored");
      u_rx_check.close_window();
      wait_delivered(16, 4000.0);
    end
    require("deskew_errors");
    require("valid_low");
    require("recovery");
  endtask

  // ------------------------------------------------------------------ run: start phases
  task automatic run_start_phase(bit follows);
    int starts;
    $display("RUN start_phase: 24 transmit restarts at random phases between core_clk and tx_clk, then test_mode");
    $display("  rising 1 to 12 tx_clk edges after tx_rst_n falls; the four lanes must send their first marker on");
    $display("  the same tx_clk edge, within one marker interval of test_mode rising");
    watchdog_ns += 40000.0;
    if (!follows) begin
      random_lanes(20);
      start_up(32, 8'he4);
      reach_alignment(2, 8000.0);
    end
    u_rx_check.open_window(2);
    for (int restart = 0; restart < 24; restart++) begin
      starts = u_start_check.starts;
      #(random_time(12.0));
      assert_tx_unit((restart % 4 == 3) ? "core" : "tx");
      #(5.0 + random_time(25.0));
      core_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      while (u_start_check.starts == starts)
        @(posedge tx_clk);
      #(random_time(40.0));
    end
    u_rx_check.open_window(2);
    wait_synced(4, TX_RECOVERY * interval_ns(), "recovery after the restarts");
    u_rx_check.close_window();
    wait_delivered(16, 4000.0);
    compared("restarts", u_start_check.starts);

    // test_mode early in a transmit reset, last because a failing step
    // fails every later check of the unit
    u_rx_check.open_window(2);
    for (int k = 1; k <= 12; k++)
      test_mode_early_step(k);
    u_rx_check.open_window(2);
    wait_synced(4, TX_RECOVERY * interval_ns(), "recovery after test_mode");
    u_rx_check.close_window();
    require("start_same_edge");
    require("tx_markers");
    require("test_mode_early");
  endtask

  // ------------------------------------------------------------------ test_mode early in a transmit reset
  // test_mode rises k tx_clk edges after tx_rst_n falls, with pairs flowing.
  // The start may come one marker interval after test_mode rises, plus the
  // 32 core_clk cycles in which tx_cw_ready rises and the eight tx_clk edges
  // of a reset entry. test_mode falling puts the unit back in reset, and the
  // pin's release restarts it.
  task automatic test_mode_early_step(int k);
    int starts;
    int accepted;
    realtime raised;
    realtime limit;
    @(posedge tx_clk);
    #(0.3);
    starts = u_start_check.starts;
    assert_tx_unit("tx");
    repeat (k) @(posedge tx_clk);
    #(0.2);
    test_mode = 1'b1;
    raised = $realtime;
    limit = interval_ns() + 32.0 * core_period + 8.0 * tx_period;
    while (u_start_check.starts == starts && $realtime < raised + limit)
      @(posedge tx_clk);
    compared("test_mode_early");
    if (u_start_check.starts == starts)
      fail($sformatf("k = %0d: the lanes do not start within %0.1f ns of test_mode rising", k, limit));
    else
      $display("  test_mode %0d tx_clk edges after tx_rst_n falls: the lanes start %0.1f ns after it rises", k,
               $realtime - raised);
    accepted = accepted_id.size();
    wait_ns(150.0);
    compared("test_mode_early");
    if (accepted_id.size() < accepted + 4)
      fail($sformatf("k = %0d: fewer than four pairs are taken while test_mode overrides the transmit reset", k));
    tx_epoch++;
    test_mode = 1'b0;
    wait_ns(20.0);
    starts = u_start_check.starts;
    tx_rst_n = 1'b1;
    while (u_start_check.starts == starts && $realtime < raised + 1000.0)
      @(posedge tx_clk);
    wait_ns(100.0 + random_time(40.0));
  endtask

  // ------------------------------------------------------------------ run: test_mode early in a transmit reset
  // The start may come one marker interval after test_mode rises, plus the
  // 32 core_clk cycles in which tx_cw_ready rises and the eight tx_clk edges
  // of a reset entry. The RTL fails this run for small k, so it is kept out
  // of the sign-off runs.
  task automatic run_test_mode_early();
    int failed_steps = 0;
    $display("RUN test_mode_early: test_mode rises 1 to 12 tx_clk edges after tx_rst_n falls in mid-traffic;");
    $display("  the transmit unit must restart, the lanes starting within one marker interval on one edge");
    watchdog_ns = 200000.0;
    error_limit = 100000;
    random_lanes(30);
    start_up(32, 8'he4);
    reach_alignment(4, 8000.0);
    wait_delivered(8, 4000.0);
    for (int k = 1; k <= 12; k++) begin
      int starts;
      int errors_before;
      realtime raised;
      realtime limit;
      errors_before = error_count;
      u_rx_check.open_window(2);
      @(posedge tx_clk);
      #(0.3);
      starts = u_start_check.starts;
      $display("  k = %0d: tx_rst_n falls at %0.3f ns", k, $realtime);
      assert_tx_unit("tx");
      repeat (k) @(posedge tx_clk);
      #(0.2);
      test_mode = 1'b1;
      raised = $realtime;
      limit = interval_ns() + 32.0 * core_period + 8.0 * tx_period;
      while (u_start_check.starts == starts && $realtime < raised + limit)
        @(posedge tx_clk);
      compared("test_mode_early");
      if (u_start_check.starts == starts)
        fail($sformatf("k = %0d: the lanes do not start within %0.1f ns of test_mode rising", k, limit));
      else
        $display("  k = %0d: the lanes start %0.1f ns after test_mode rises", k, $realtime - raised);

      // release and recover
      // test_mode falling puts the unit back in reset, so the window opens
      // again; pairs of a unit that never restarted must not count as
      // recovery.
      wait_ns(300.0);
      u_rx_check.open_window(2);
      tx_epoch++;
      test_mode = 1'b0;
      wait_ns(100.0);
      tx_rst_n = 1'b1;
      wait_synced(4, TX_RECOVERY * interval_ns(), $sformatf("k = %0d: recovery", k));
      u_rx_check.close_window();
      wait_delivered(8, 4000.0);
      if (error_count != errors_before)
        failed_steps++;
      $display("  k = %0d: %0d errors in the step", k, error_count - errors_before);
    end
    $display("  %0d of 12 steps with errors", failed_steps);
    require("test_mode_early");
    require("start_same_edge");
    require("recovery");
  endtask

  // ------------------------------------------------------------------ run: rx clock offsets
  task automatic run_ppm(bit follows);
    $display("RUN ppm: lanes at +200 ppm, then at -200 ppm in mid-traffic, without a pair lost; then the marker");
    $display("  interval changed from 32 to 48 pairs alone, with the lane map written two old intervals later");
    watchdog_ns += 60000.0;
    set_lane_ppm(200.0);
    if (!follows) begin
      random_lanes(60);
      start_up(32, 8'he4);
      reach_alignment(4, 8000.0);
    end
    wait_delivered(200, 8000.0);
    set_lane_ppm(-200.0);
    $display("  lanes now at -200 ppm");
    wait_delivered(200, 8000.0);
    check_idle_counters(1000.0, 1'b0);
    interval_change_alone(48, 2.0, 8'h1b);
    require("rx_beats");
    require("tx_data_words");
    require("idle_counters");
    require("interval_change");
    require("restart_at_interval");
  endtask

  // ------------------------------------------------------------------ marker interval change alone
  // No pair is guaranteed from the write until the lanes align again, within
  // three old and four new intervals, and each lane loses lock at most once.
  // Delivery then restarts with pair 0 of an interval. The lane map written
  // some old intervals after the interval meets the lanes while they relock.
  // The access starts 15 data words before a marker of transmit lane 0 and
  // completes about 50 words after it, a phase at which a change was seen to
  // restart delivery inside an interval.
  task automatic interval_change_alone(int pairs, real map_after, bit [7:0] lane_map);
    bit [31:0] value;
    realtime old_ns = interval_ns();
    realtime written;
    for (int lane = 0; lane < LANES; lane++)
      clear_counter(lane, CNT_LOCK_LOSSES);
    wait_ns(300.0);
    u_rx_check.open_window(2);
    while (u_tx_check.data_count[0] >= interval_words - 15)
      @(posedge tx_clk);
    while (u_tx_check.data_count[0] < interval_words - 15)
      @(posedge tx_clk);
    write_interval(pairs);
    $display("  marker interval written at %0.3f ns, %0d data words into interval %0d of transmit lane 0",
             interval_written, u_tx_check.data_count[0], u_tx_check.interval[0]);
    written = interval_written;
    wait_ns(written + map_after * old_ns - $realtime);
    write_lane_map(lane_map);
    if ($realtime < written + 3.0 * old_ns)
      wait_ns(written + 3.0 * old_ns - $realtime);
    u_rx_check.open_window(2);
    wait_synced(4, written + 3.0 * old_ns + 4.5 * interval_ns() - $realtime,
                $sformatf("alignment after the interval changed to %0d pairs alone", pairs));
    u_rx_check.close_window();
    for (int lane = 0; lane < LANES; lane++) begin
      read_counter(lane, CNT_LOCK_LOSSES, value);
      compared("interval_change");
      if (value > 1)
        fail($sformatf("lane %0d loses lock %0d times after a marker interval change", lane, value));
    end
    wait_delivered(2 * pairs, 8000.0);
    expect_status(4'hf, 1'b1, 1'b1);
  endtask

  // One inverted bit in each of `count` different groups.
  function automatic word_t group_errors(int count);
    word_t mask = '0;
    int chosen [$];
    while (chosen.size() < count) begin
      int group = random_below(GROUPS);
      bit taken = 0;
      foreach (chosen[index])
        taken |= chosen[index] == group;
      if (!taken) begin
        chosen.push_back(group);
        mask[10 * group + random_below(group == GROUPS - 1 ? 6 : 10)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // One inverted bit in each of groups 0 to count - 1.
  function automatic word_t first_group_errors(int count);
    word_t mask = '0;
    for (int group = 0; group < count; group++)
      mask[10 * group + random_below(10)] = 1'b1;
    return mask;
  endfunction

  // Three fixed groups in error, so that the marker is not recognised.
  function automatic word_t missing_marker_mask();
    word_t mask = '0;
    for (int group = 0; group < 3; group++)
      mask[10 * (4 * group + random_below(4)) + random_below(10)] = 1'b1;
    return mask;
  endfunction

  // ------------------------------------------------------------------ run: errors
  task automatic run_errors();
    int symbols [LANES];
    int receiver_of [LANES];
    bit [31:0] value;
    int lane;
    int victim;
    word_t mask;
    $display("RUN errors: marker and idle bit errors counted as symbol errors without losing a pair,");
    $display("  missed markers and loss of lock, then PRBS31 with 256 isolated line errors a lane, one at every");
    $display("  bit of a word, counted exactly, and a jump of the PRBS31 phase that fails one bit");
    watchdog_ns = 60000.0;
    random_lanes(30);
    start_up(32, 8'he4);
    for (int receiver = 0; receiver < LANES; receiver++)
      receiver_of[u_lanes.source[receiver]] = receiver;
    reach_alignment(4, 8000.0);
    for (int receiver = 0; receiver < LANES; receiver++) begin
      clear_counter(receiver, CNT_SYMBOL);
      symbols[receiver] = 0;
    end
    wait_ns(300.0);

    // recognised markers with one or two fixed groups in error, and a bad state copy
    for (int tx_lane = 0; tx_lane < LANES; tx_lane++) begin
      mask = '0;
      mask[10 * random_below(13) + random_below(10)] = 1'b1;
      if (tx_lane % 2 == 1)
        mask[230 + random_below(26)] = 1'b1;
      if (tx_lane == 2)
        mask[150 + random_below(31)] = 1'b1;
      u_lanes.marker_error[tx_lane] = mask;
      symbols[receiver_of[tx_lane]] += (tx_lane % 2 == 1) ? 2 : 1;
    end
    while (u_lanes.marker_errors_done[3] == 0)
      @(posedge tx_clk);

    // inserted idle words with one to four groups in error, then four on every lane
    for (int round = 0; round < 2; round++) begin
      for (int tx_lane = 0; tx_lane < LANES; tx_lane++) begin
        int groups = (round == 0) ? tx_lane + 1 : 4;
        u_lanes.insert_word[tx_lane] = IDLE ^ group_errors(groups);
        symbols[receiver_of[tx_lane]] += groups;
      end
      @(posedge tx_clk);
      u_lanes.insert_request = 1;
      wait_ns(50.0);
    end

    // a fill word with two groups in error, from an encoder pause
    u_lanes.fill_error[1] = group_errors(2);
    symbols[receiver_of[1]] += 2;
    u_encoder.pause = 1;
    while (u_lanes.fill_errors_done[1] == 0)
      @(posedge tx_clk);
    wait_ns(100.0);
    u_encoder.pause = 0;
    wait_ns(3.0 * interval_ns());
    for (int receiver = 0; receiver < LANES; receiver++) begin
      read_counter(receiver, CNT_SYMBOL, value);
      compared("symbol_errors");
      if (value != symbols[receiver])
        fail($sformatf("SYMBOL_ERRORS of lane %0d is %0d, %0d group errors were injected", receiver, value,
                       symbols[receiver]));
    end

    // one missed marker on each lane in turn keeps lock
    for (int receiver = 0; receiver < LANES; receiver++) begin
      clear_counter(receiver, CNT_SYMBOL);
      clear_counter(receiver, CNT_LOCK_LOSSES);
    end
    wait_ns(300.0);
    u_rx_check.open_window(2);
    for (int tx_lane = 0; tx_lane < LANES; tx_lane++) begin
      int done = u_lanes.marker_errors_done[tx_lane];
      u_lanes.marker_error[tx_lane] = missing_marker_mask();
      while (u_lanes.marker_errors_done[tx_lane] == done)
        @(posedge tx_clk);
      wait_ns(1.5 * interval_ns());
    end
    wait_ns(300.0);
    for (int receiver = 0; receiver < LANES; receiver++)
      u_apb.expect_read(counter_address(receiver, CNT_LOCK_LOSSES), 32'h0, 32'hffff_ffff, 1'b0,
                        "LOCK_LOSSES after one missed marker");
    wait_synced(4, RX_RECOVERY * interval_ns(), "delivery after single missed markers");

    // two missed markers in a row lose lock
    victim = random_below(LANES);
    lane = receiver_of[victim];
    u_lanes.marker_error[victim] = missing_marker_mask();
    while (u_lanes.marker_errors_done[victim] < 3)
      @(posedge tx_clk);
    u_lanes.marker_error[victim] = missing_marker_mask();
    while (u_lanes.marker_errors_done[victim] < 4)
      @(posedge tx_clk);
    u_rx_check.open_window(2);
    begin
      realtime lost_at = $realtime;
      wait_ns(300.0);
      u_apb.expect_read(counter_address(lane, CNT_LOCK_LOSSES), 32'h1, 32'hffff_ffff, 1'b0, "LOCK_LOSSES after two missed markers");
      wait_synced(4, lost_at + RX_RECOVERY * interval_ns() - $realtime, "relock after a loss of lock");
    end
    u_rx_check.close_window();
    for (int receiver = 0; receiver < LANES; receiver++)
      u_apb.expect_read(counter_address(receiver, CNT_SYMBOL), 32'h0, 32'hffff_ffff, 1'b0,
                        "SYMBOL_ERRORS after missed markers");
    wait_delivered(16, 4000.0);

    // PRBS31 on every lane, then isolated line errors
    // the lanes may switch as soon as the write is presented
    u_rx_check.open_window(2);
    prbs_tx = 4'hf;
    prbs_written = $realtime;
    u_apb.expect_write(REG_PRBS, 32'hff, 1'b0, "PRBS_CONTROL");
    wait_ns(800.0);
    for (int receiver = 0; receiver < LANES; receiver++)
      clear_counter(receiver, CNT_PRBS);
    wait_ns(300.0);
    begin
      longint failing [longint];
      longint last_position = 0;
      for (int tx_lane = 0; tx_lane < LANES; tx_lane++) begin
        int receiver = receiver_of[tx_lane];
        longint position = u_lanes.unread_bit(tx_lane) + 3000 + random_below(256);
        for (int error = 0; error < 256; error++) begin
          position += 301;
          u_lanes.flip_bit(tx_lane, position);
          failing[u_lanes.word_holding(receiver, position) * LANES + receiver] = 1;
          failing[u_lanes.word_holding(receiver, position + 28) * LANES + receiver] = 1;
          failing[u_lanes.word_holding(receiver, position + 31) * LANES + receiver] = 1;
          if (position > last_position)
            last_position = position;
        end
      end
      for (int tx_lane = 0; tx_lane < LANES; tx_lane++)
        while (u_lanes.unread_bit(tx_lane) < last_position + 1024)
          @(posedge tx_clk);
      wait_ns(300.0);
      for (int receiver = 0; receiver < LANES; receiver++) begin
        int words = 0;
        foreach (failing[key])
          if (key % LANES == receiver)
            words++;
        read_counter(receiver, CNT_PRBS, value);
        compared("prbs_errors");
        if (value != words)
          fail($sformatf("PRBS_ERRORS of lane %0d is %0d, the injected errors fail %0d words", receiver, value, words));
        else
          $display("  PRBS_ERRORS of lane %0d is %0d as expected", receiver, value);
      end
    end

    // a jump to another PRBS31 phase fails one bit, at a different place in the word on every lane
    for (int receiver = 0; receiver < LANES; receiver++)
      clear_counter(receiver, CNT_PRBS);
    wait_ns(300.0);
    begin
      int failing_bit [LANES] = '{164, 0, 255, 200};
      longint last_position = 0;
      for (int tx_lane = 0; tx_lane < LANES; tx_lane++) begin
        int receiver = receiver_of[tx_lane];
        longint position = u_lanes.unread_bit(tx_lane) + 3000;
        position += (failing_bit[receiver] - (position + u_lanes.delay[receiver]) % 256 + 256) % 256;
        u_lanes.shift_phase(tx_lane, position);
        if (position > last_position)
          last_position = position;
      end
      for (int tx_lane = 0; tx_lane < LANES; tx_lane++)
        while (u_lanes.unread_bit(tx_lane) < last_position + 1024)
          @(posedge tx_clk);
      wait_ns(300.0);
      for (int receiver = 0; receiver < LANES; receiver++) begin
        read_counter(receiver, CNT_PRBS, value);
        compared("prbs_phase_jump");
        if (value != 1)
          fail($sformatf("PRBS_ERRORS of lane %0d is %0d after a jump of the PRBS31 phase that fails bit %0d of one word",
                         receiver, value, failing_bit[receiver]));
      end
    end

    // PCS words again: the lanes resume the stream that ran behind the
    // pattern, the receive lanes lock and deliver, and the check counts no more
    u_rx_check.open_window(1);
    u_lanes.end_shifts();
    prbs_tx = 4'h0;
    prbs_written = $realtime;
    u_apb.expect_write(REG_PRBS, 32'h0, 1'b0, "PRBS_CONTROL");
    wait_ns(300.0);
    for (int receiver = 0; receiver < LANES; receiver++)
      clear_counter(receiver, CNT_PRBS);
    wait_synced(4, TX_RECOVERY * interval_ns(), "delivery after PRBS31 is switched off");
    u_rx_check.close_window();
    wait_delivered(16, 4000.0);
    for (int receiver = 0; receiver < LANES; receiver++)
      u_apb.expect_read(counter_address(receiver, CNT_PRBS), 32'h0, 32'hffff_ffff, 1'b0,
                        "PRBS_ERRORS with the check switched off");
    require("symbol_errors");
    require("prbs_errors");
    require("prbs_phase_jump");
    require("tx_prbs_words");
    require("tx_resumed_markers");
    require("recovery");
  endtask

  // ------------------------------------------------------------------ run: transmit latency after restarts
  task automatic run_tx_restart_latency();
    $display("RUN tx_restart_latency: bring-up, then 10 ns pulses of tx_rst_n and core_rst_n in mid-traffic,");
    $display("  with the encoder offering pair 0 from before each release and every later beat back to back;");
    $display("  every beat on every lane within the transmit latency budget, pair 0 included");
    watchdog_ns = 30000.0;
    check_latency = 1;
    check_start_latency = 1;
    random_lanes(30);
    start_up(32, 8'he4);
    reach_alignment(4, 8000.0);
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_delivered(8 + random_below(20), 4000.0);
      restart_with_pair_zero((pulse % 2 == 0) ? "tx" : "core");
      wait_synced(4, TX_RECOVERY * interval_ns(), "recovery after a restart");
      u_rx_check.close_window();
    end
    wait_delivered(16, 4000.0);
    $display("  transmit latency worst of beats taken before the lanes started %0.3f ns over %0d beats",
             tx_start_latency_worst, tx_start_latency_samples);
    compared("tx_start_latency");
    if (tx_start_latency_samples < 5 * LANES)
      fail($sformatf("%0d beats taken before the lanes started were measured, fewer than one on four lanes at each start",
                     tx_start_latency_samples));
    require("tx_start_latency");
    require("restart_pair_zero");
    require("tx_data_words");
    require("ready_rise");
    require("recovery");
  endtask

  // ------------------------------------------------------------------ run: lane ID copies
  // One bit of one lane ID copy inverted in the next marker of the given
  // transmit lanes. The copies disagree, so each lane keeps its lane ID and
  // nothing else may change. STATUS is read once while a lane ID taken from
  // the bad copy would still show, before the next marker, and once after.
  task automatic lane_id_copy_error(bit [3:0] tx_lanes, int copy);
    int done [LANES];
    int bits [LANES];
    int delivered = u_rx_check.delivered;
    for (int tx_lane = 0; tx_lane < LANES; tx_lane++) begin
      done[tx_lane] = u_lanes.marker_errors_done[tx_lane];
      bits[tx_lane] = 130 + 10 * copy + random_below(2);
    end
    while (u_tx_check.data_count[0] < 40 || u_tx_check.data_count[0] > interval_words - 40)
      @(posedge tx_clk);
    for (int tx_lane = 0; tx_lane < LANES; tx_lane++) begin
      if (tx_lanes[tx_lane]) begin
        word_t mask = '0;
        mask[bits[tx_lane]] = 1'b1;
        u_lanes.marker_error[tx_lane] = mask;
      end
    end
    for (int tx_lane = 0; tx_lane < LANES; tx_lane++)
      while (tx_lanes[tx_lane] && u_lanes.marker_errors_done[tx_lane] == done[tx_lane])
        @(posedge tx_clk);
    for (int tx_lane = 0; tx_lane < LANES; tx_lane++)
      if (tx_lanes[tx_lane])
        $display("  marker bit %0d inverted on transmit lane %0d, lane ID %0d, received on lane %0d", bits[tx_lane],
                 tx_lane, map_field(map_new, tx_lane), lane_of_source(tx_lane));
    wait_ns(280.0);
    compared("lane_id_copies");
    expect_status(4'hf, 1'b1, 1'b1);
    wait_ns(interval_ns());
    expect_status(4'hf, 1'b1, 1'b1);
    wait_delivered(32, 4000.0);
    compared("lane_id_copies");
    if (u_rx_check.delivered - delivered < 2 * interval_pairs)
      fail($sformatf("%0d pairs delivered in the two intervals after a lane ID copy error", u_rx_check.delivered -
                     delivered));
  endtask

  function automatic int lane_of_source(int tx_lane);
    for (int lane = 0; lane < LANES; lane++)
      if (u_lanes.source[lane] == tx_lane)
        return lane;
    return -1;
  endfunction

  task automatic run_lane_id_copies();
    $display("RUN lane_id_copies: one bit of the first or the second lane ID copy inverted in a marker, on one");
    $display("  lane and on two lanes at once, with pairs flowing; every lane keeps its lane ID, and no pair,");
    $display("  lock or alignment is lost and no deskew or symbol error is counted");
    watchdog_ns = 30000.0;
    random_lanes(30);
    start_up(32, 8'he4);
    reach_alignment(4, 8000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      clear_counter(lane, CNT_SYMBOL);
      clear_counter(lane, CNT_LOCK_LOSSES);
    end
    u_apb.expect_write(REG_DESKEW_ERRORS, 32'h0, 1'b0, "DESKEW_ERRORS clear");
    wait_ns(300.0);
    expect_status(4'hf, 1'b1, 1'b1);

    // first copy on each lane, second copy on two, then both copies on two lanes at once
    for (int tx_lane = LANES - 1; tx_lane >= 0; tx_lane--)
      lane_id_copy_error(4'(1 << tx_lane), 0);
    lane_id_copy_error(4'b0001, 1);
    lane_id_copy_error(4'b1000, 1);
    lane_id_copy_error(4'b0101, 0);
    lane_id_copy_error(4'b1010, 1);

    u_apb.expect_read(REG_DESKEW_ERRORS, 32'h0, 32'hffff_ffff, 1'b0, "DESKEW_ERRORS after lane ID copy errors");
    for (int lane = 0; lane < LANES; lane++) begin
      u_apb.expect_read(counter_address(lane, CNT_LOCK_LOSSES), 32'h0, 32'hffff_ffff, 1'b0,
                        "LOCK_LOSSES after lane ID copy errors");
      u_apb.expect_read(counter_address(lane, CNT_SYMBOL), 32'h0, 32'hffff_ffff, 1'b0,
                        "SYMBOL_ERRORS after errors outside the fixed groups");
    end
    require("lane_id_copies");
    require("rx_beats");
    require("rx_progress");
  endtask

  // The scoreboard is strict here, so a pair is delivered intact once it passes.
  task automatic expect_delivered(int pair, string what);
    int entry;
    realtime deadline;
    while (accepted_id.size() == 0 || accepted_id[accepted_id.size() - 1] < pair)
      @(posedge core_clk);
    entry = accepted_id.size() - 1;
    while (accepted_id[entry] != pair)
      entry--;
    deadline = $realtime + 4000.0;
    while (u_rx_check.expected <= entry && $realtime < deadline)
      @(posedge core_clk);
    compared("crafted_pair");
    if (u_rx_check.expected <= entry)
      fail($sformatf("pair %0d %s is not delivered", pair, what));
  endtask

  // ------------------------------------------------------------------ run: review cases
  task automatic run_review();
    bit [31:0] value;
    int target;
    int lane_zero;
    word_t patterns [LANES];
    $display("RUN review: lanes against the model's vectors, an idle word with one bit error, payload words");
    $display("  equal to IDLE, FILL and a marker, line words five and sixteen to twenty groups from IDLE and FILL,");
    $display("  line words that differ from them in groups 0 to 15 alone, an all-zero pair, a fill word on one lane");
    $display("  only, refused register values and a lane map change in mid-traffic");
    watchdog_ns = 60000.0;
    payload_seed = 1;
    random_lanes(50);
    u_vectors.enabled = 1;
    start_up(32, 8'he4);
    reach_alignment(4, 8000.0);
    while (!u_vectors.done)
      @(posedge tx_clk);
    for (int receiver = 0; receiver < LANES; receiver++)
      if (u_lanes.source[receiver] == 0)
        lane_zero = receiver;

    // an idle word with one bit error on lane 0, plain idle words on the others
    clear_counter(lane_zero, CNT_SYMBOL);
    wait_ns(300.0);
    for (int lane = 0; lane < LANES; lane++)
      u_lanes.insert_word[lane] = IDLE;
    begin
      int position = random_below(256);
      u_lanes.insert_word[0][position] ^= 1'b1;
    end
    @(posedge tx_clk);
    u_lanes.insert_request = 1;
    wait_delivered(3 * 32, 8000.0);
    u_apb.expect_read(counter_address(lane_zero, CNT_SYMBOL), 32'h1, 32'hffff_ffff, 1'b0, "SYMBOL_ERRORS after one idle bit error");

    // payload whose descrambled words equal IDLE, FILL and a marker
    target = u_encoder.pair + 40;
    target += (33 - target % 32) % 32;
    patterns[0] = IDLE;
    patterns[1] = FILL;
    patterns[2] = marker_word(2, 31'h1234567);
    patterns[3] = IDLE;
    craft_pair(target, 11 * 256 - LANE_PAIR_BITS, patterns);
    expect_delivered(target, "with payload words equal to IDLE, FILL and a marker");

    // line words five groups from IDLE or FILL, sixteen to twenty, and exactly the first sixteen, on every lane
    for (int round = 0; round < 6; round++) begin
      bit [30:0] state = SEED_STATE;
      word_t keystream;
      word_t errors;
      int number;
      target = u_encoder.pair + 24;
      target += (9 - target % 8) % 8;
      number = 85 * (target / 8) + 11;
      for (int word = 0; word <= number; word++)
        prbs_word(state, keystream, state);
      for (int lane = 0; lane < LANES; lane++) begin
        if (round < 2)
          errors = group_errors(5);
        else if (round < 4)
          errors = group_errors(16 + lane + round % 2);
        else
          errors = first_group_errors(16);
        patterns[lane] = ((round % 2 == 0) ? IDLE : FILL) ^ errors ^ keystream;
        u_lanes.watch(lane, patterns[lane] ^ keystream);
      end
      craft_pair(target, 11 * 256 - LANE_PAIR_BITS, patterns);
      expect_delivered(target, "with line words near IDLE or FILL");
      for (int lane = 0; lane < LANES; lane++) begin
        compared("crafted_line_words");
        if (u_lanes.watch_seen[lane] != 1)
          fail($sformatf("lane %0d sent the crafted line word of round %0d %0d times, not once", lane, round,
                         u_lanes.watch_seen[lane]));
      end
    end

    // an all-zero pair, which is a valid codeword pair and no filler
    target = u_encoder.pair + 24;
    for (int beat = 0; beat < BEATS; beat++)
      crafted[target * BEATS + beat] = '0;
    expect_delivered(target, "of zero symbols");

    // a filler pair whose fill word only one lane receives
    for (int keep = 0; keep < LANES; keep++) begin
      int other = (keep + 1) % LANES;
      int done = u_lanes.fill_errors_done[other];
      for (int lane = 0; lane < LANES; lane++)
        if (lane != keep)
          u_lanes.fill_error[lane] = FILL ^ IDLE;
      u_encoder.pause = 1;
      while (u_lanes.fill_errors_done[other] == done)
        @(posedge tx_clk);
      u_encoder.pause = 0;
      wait_delivered(20, 4000.0);
    end

    // refused register values
    u_apb.expect_write(REG_INTERVAL, 32'd3, 1'b1, "MARKER_INTERVAL below the smallest");
    u_apb.expect_write(REG_INTERVAL, 32'd0, 1'b1, "MARKER_INTERVAL of zero");
    u_apb.expect_read(REG_INTERVAL, 32'd4, 32'h1fff, 1'b0, "MARKER_INTERVAL after refused writes");
    u_apb.expect_write(REG_LANE_MAP, 32'h00, 1'b1, "LANE_MAP that is not a permutation");
    u_apb.expect_write(REG_LANE_MAP, 32'he5, 1'b1, "LANE_MAP that is not a permutation");
    u_apb.expect_read(REG_LANE_MAP, 32'he4, 32'hff, 1'b0, "LANE_MAP after refused writes");

    // lane map change in mid-traffic, followed without loss
    write_lane_map(8'h4e);
    wait_delivered(4 * 32, 8000.0);
    expect_status(4'hf, 1'b1, 1'b1);
    u_apb.expect_read(counter_address(lane_zero, CNT_LOCK_LOSSES), 32'h0, 32'hffff_ffff, 1'b0, "LOCK_LOSSES after the lane map change");

    // marker interval change in mid-traffic, with a lane map change within 200 ns
    for (int lane = 0; lane < LANES; lane++)
      clear_counter(lane, CNT_LOCK_LOSSES);
    wait_ns(300.0);
    begin
      realtime old_ns = interval_ns();
      realtime written;
      u_rx_check.open_window(2);
      u_tx_check.first_new_length = -1;
      write_interval(48, 32'ha5a5_a000);
      written = interval_written;
      write_lane_map(8'h1b, 32'h5a5a_5a00);
      u_tx_check.first_new_map = -1;
      u_apb.expect_read(REG_LANE_MAP, 32'h1b, 32'hffff_ffff, 1'b0, "LANE_MAP with its unnamed bits");

      // pairs in flight can arrive before the lanes see the change, so only
      // pairs taken three old intervals after the write count for recovery
      wait_ns(written + 3.0 * old_ns - $realtime);
      u_rx_check.open_window(2);
      wait_synced(4, written + 3.0 * old_ns + 4.5 * interval_ns() - $realtime, "alignment after a marker interval change");
      u_rx_check.close_window();
      compared("interval_change");
      if (u_tx_check.first_new_length < 0 || u_tx_check.first_new_map < 0)
        fail($sformatf("the new marker interval (interval %0d) or lane map (interval %0d) was never sent",
                       u_tx_check.first_new_length, u_tx_check.first_new_map));
      else if (u_tx_check.first_new_length > u_tx_check.first_new_map + 1 ||
               u_tx_check.first_new_map > u_tx_check.first_new_length + 1)
        fail($sformatf("the new marker interval starts at interval %0d and the new lane map at interval %0d",
                       u_tx_check.first_new_length, u_tx_check.first_new_map));
      $display("  marker interval 48 from interval %0d, lane map 0x1b from interval %0d", u_tx_check.first_new_length,
               u_tx_check.first_new_map);
      for (int lane = 0; lane < LANES; lane++) begin
        read_counter(lane, CNT_LOCK_LOSSES, value);
        compared("interval_change");
        $display("  lane %0d lost lock %0d times after the marker interval change", lane, value);
        if (value > 1)
          fail($sformatf("lane %0d loses lock %0d times after a marker interval change", lane, value));
      end
    end
    wait_delivered(2 * 48, 8000.0);

    // the interval written again with the value it holds changes nothing
    for (int lane = 0; lane < LANES; lane++)
      clear_counter(lane, CNT_LOCK_LOSSES);
    wait_ns(300.0);
    write_interval(48);
    wait_delivered(2 * 48, 8000.0);
    for (int lane = 0; lane < LANES; lane++)
      u_apb.expect_read(counter_address(lane, CNT_LOCK_LOSSES), 32'h0, 32'hffff_ffff, 1'b0,
                        "LOCK_LOSSES after the interval was written with its own value");

    // two lane map writes within 200 ns: the last one is applied
    write_lane_map(8'h4e);
    write_lane_map(8'he4);
    wait_delivered(3 * 48, 12000.0);
    expect_status(4'hf, 1'b1, 1'b1);
    check_idle_counters(600.0, 1'b1);
    require("vector_words");
    require("crafted_pair");
    require("crafted_line_words");
    require("lane_map_timing");
    require("interval_length");
    require("interval_change");
    require("apb_writes");
    require("rx_beats");
  endtask

  // ------------------------------------------------------------------ self-check of the reference functions
  task automatic check_references();
    beat_t payload [28];
    beat_t received [56];
    longint unsigned keep = payload_seed;
    $readmemh("tests/cases/payload.hex", payload);
    $readmemh("tests/cases/rx_beats.hex", received);
    payload_seed = 1;
    for (int index = 0; index < 28; index++) begin
      compared("reference_vectors");
      if (payload_beat(index / BEATS, index % BEATS) != payload[index])
        fail($sformatf("testbench payload of pair %0d beat %0d differs from the model", index / BEATS, index % BEATS));
    end
    for (int index = 0; index < 56; index++) begin
      compared("reference_vectors");
      if (receive_beat(index / BEATS, index % BEATS) != received[index])
        fail($sformatf("testbench receive beat %0d of pair %0d differs from the model", index % BEATS, index / BEATS));
    end
    payload_seed = keep;
  endtask

  // ------------------------------------------------------------------ main
  initial begin : main
    longint unsigned seed;
    int rounds;
    string next_test;
    string tests [$];
    bit follows;
    seed = 1;
    rounds = 64;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      payload_seed = seed;
    void'($value$plusargs("rounds=%d", rounds));
    seed_random(seed);
    for (int lane = 0; lane < LANES; lane++)
      rx_phase[lane] = 0.05 + random_time(1.1);
    apb_phase = 0.05 + random_time(9.0);
    #(0.005);
    check_references();
    $display("RUN %s with seed %0d", test_name, seed);

    // +then= names a test that goes on with the running block
    tests.push_back(test_name);
    if ($value$plusargs("then=%s", next_test))
      tests.push_back(next_test);
    foreach (tests[index]) begin
      follows = index > 0;
      if (follows && !(tests[index] inside {"start_phase", "ppm"}))
        fail($sformatf("test %s cannot follow another", tests[index]));
      else
        case (tests[index])
          "workload":        run_workload();
          "offsets":         run_offsets(rounds);
          "reset_core":      run_reset_core();
          "reset_tx":        run_reset_tx();
          "reset_rx":        run_reset_rx();
          "reset_held":      run_reset_held();
          "gaps":            run_gaps();
          "skew":            run_skew();
          "start_phase":     run_start_phase(follows);
          "ppm":             run_ppm(follows);
          "errors":          run_errors();
          "review":          run_review();
          "lane_id_copies":  run_lane_id_copies();
          "tx_restart_latency": run_tx_restart_latency();
          "test_mode_early": run_test_mode_early();
          default:           fail($sformatf("unknown test %s", tests[index]));
        endcase
    end
    require("reference_vectors");
    finish_run();
  end

endmodule
