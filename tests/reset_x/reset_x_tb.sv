// ============================================================================
// reset_x_tb.sv : control outputs known after each domain's reset
// ============================================================================

module reset_x_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real CORE_PERIOD = 0.8888;
  localparam real TX_PERIOD   = 1.2047;
  localparam real RX_PERIOD   = 1.2044;
  localparam real APB_PERIOD  = 10.0;

  logic       core_clk = 1'b0;
  logic       tx_clk   = 1'b0;
  logic [3:0] rx_clk   = 4'b0;
  logic       apb_clk  = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

  // The receive clocks start at unrelated phases.
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.13 + 0.29 * lane);
      forever #(RX_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // ==========================================================================
  // Block
  // ==========================================================================
  logic         core_rst_n = 1'b0;
  logic         tx_rst_n   = 1'b0;
  logic [3:0]   rx_rst_n   = 4'h0;
  logic         apb_rst_n  = 1'b0;

  logic [799:0] tx_cw_data;
  logic         tx_cw_valid = 1'b0;
  logic         tx_cw_first;
  logic         tx_cw_ready;
  logic [799:0] rx_cw_data;
  logic         rx_cw_valid;
  logic         rx_cw_first;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = 12'h0;
  logic [31:0]  apb_pwdata  = 32'h0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [255:0] lane_tx_data [4];
  logic [255:0] lane_rx_data [4];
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
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .lane0_tx_data (lane_tx_data[0]),
    .lane1_tx_data (lane_tx_data[1]),
    .lane2_tx_data (lane_tx_data[2]),
    .lane3_tx_data (lane_tx_data[3]),
    .lane0_rx_data (lane_rx_data[0]),
    .lane1_rx_data (lane_rx_data[1]),
    .lane2_rx_data (lane_rx_data[2]),
    .lane3_rx_data (lane_rx_data[3]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Beats follow one another as the handshake allows, so every reset meets a
  // pair in progress. The lanes carry random words, which never lock.
  int beat = 0;

  always @(posedge core_clk) begin
    if (tx_cw_valid && tx_cw_ready === 1'b1) begin
      beat <= (beat == 13) ? 0 : beat + 1;
    end
    for (int word = 0; word < 25; word++) begin
      tx_cw_data[32 * word +: 32] <= $urandom;
    end
  end

  assign tx_cw_first = (beat == 0);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge rx_clk[lane]) begin
      for (int word = 0; word < 8; word++) begin
        lane_rx_data[lane][32 * word +: 32] <= $urandom;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Once the resets held from power up have had eight edges of a clock to
  // take effect, the outputs of its domain are checked at every falling
  // edge, in and out of reset.
  int  checks  = 0;
  int  unknown = 0;
  bit  core_armed = 1'b0;
  bit  apb_armed  = 1'b0;

  task automatic check(string name, logic [15:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $error("%s is %0b at %0t", name, value, $time);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      check("tx_cw_ready", tx_cw_ready);
      check("rx_cw_valid", rx_cw_valid);
      check("rx_cw_first", rx_cw_first);
      check("scan_out", scan_out);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_armed) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Each pulse lasts sixteen cycles of the slowest clock of its unit, well
  // over the least pulse, so that the outputs' value in reset is seen too.
  task automatic pulse_core();
    core_rst_n = 1'b0;
    #(16 * TX_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_tx();
    tx_rst_n = 1'b0;
    #(16 * TX_PERIOD);
    tx_rst_n = 1'b1;
  endtask

  task automatic pulse_rx(int lane);
    rx_rst_n[lane] = 1'b0;
    #(16 * RX_PERIOD);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic pulse_apb();
    apb_rst_n = 1'b0;
    #(16 * APB_PERIOD);
    apb_rst_n = 1'b1;
  endtask

  task automatic arm_core();
    repeat (9) @(posedge core_clk);
    core_armed = 1'b1;
  endtask

  task automatic arm_apb();
    repeat (9) @(posedge apb_clk);
    apb_armed = 1'b1;
  endtask

  // One read in the first apb_clk cycle after a reset pin rises: the setup
  // phase, then the access phase until the slave is ready.
  task automatic read_first(logic [11:0] address);
    @(posedge apb_clk);
    apb_psel  <= 1'b1;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1 && apb_pready !== 1'bx);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  localparam logic [11:0] RESET_STATUS  = 12'h014;
  localparam logic [11:0] DESKEW_ERRORS = 12'h018;

  string start;

  initial begin
    if (!$value$plusargs("start=%s", start)) begin
      start = "each";
    end

    // Every register starts unknown, with every reset pin low as at power
    // up. The pins rise either one domain at a time or all together.
    fork
      arm_apb();
      arm_core();
    join
    #3.7;
    if (start == "each") begin
      apb_rst_n = 1'b1;
      read_first(RESET_STATUS);
      core_rst_n = 1'b1;
      #100;
      tx_rst_n = 1'b1;
      #100;
      for (int lane = 0; lane < 4; lane++) begin
        rx_rst_n[lane] = 1'b1;
        #50;
      end
    end else if (start == "together") begin
      apb_rst_n  = 1'b1;
      core_rst_n = 1'b1;
      tx_rst_n   = 1'b1;
      rx_rst_n   = 4'hF;
    end else begin
      $fatal(1, "unknown start %s", start);
    end
    read_first(DESKEW_ERRORS);

    // Traffic runs, and each domain's reset comes alone.
    tx_cw_valid = 1'b1;
    #200;
    pulse_tx();
    read_first(RESET_STATUS);
    #100;
    for (int lane = 0; lane < 4; lane++) begin
      pulse_rx(lane);
      read_first(RESET_STATUS);
      #50;
    end
    pulse_core();
    read_first(DESKEW_ERRORS);
    #100;
    pulse_apb();
    read_first(RESET_STATUS);
    #200;

    $display("FIGURE reset_x.%s.checks %0d", start, checks);
    $display("FIGURE reset_x.%s.unknown %0d", start, unknown);
    if (unknown > 0 || checks == 0) begin
      $fatal(1, "reset_x: %0d of %0d checks saw an unknown control output", unknown, checks);
    end
    $finish;
  end

endmodule
