// ============================================================================
// pcs_tx_start.sv : transmit unit reset and common gearbox start
// ============================================================================

module pcs_tx_start (
  input  logic       core_clk,
  input  logic       tx_clk,
  input  logic       core_rst_n,
  input  logic       tx_rst_n,
  input  logic       test_mode,
  output logic       tx_test_mode,
  output logic       ready_hold,

  // core_clk side
  input  logic       primed,
  output logic       core_tx_rst,

  // tx_clk side, one of each per partition
  output logic [3:0] tx_rst,
  output logic [3:0] tx_start
);

  logic       test_mode_sync;
  logic [5:0] test_mode_delay_q;
  logic       core_test_mode_sync;
  logic       core_test_mode;

  logic       request_n;
  logic       core_request_rst;
  logic       tx_request_rst;

  logic       tx_rst_q;
  logic       tx_start_rst;
  logic [3:0] tx_rst_lane_q;
  logic       tx_side_rst;
  logic       core_tx_rst_q;

  logic       primed_sync;
  logic [3:0] start_lane_q;

  // ==========================================================================
  // test_mode, delayed in rise
  // ==========================================================================
  // test_mode masks the request where it enters the synchronizers, so a
  // reset already in flight when it rises runs out as a whole pulse. The
  // masks on the outputs rise eight tx_clk edges late, and fall at once. The
  // gearbox takes a request six edges after the synchronizer's first flop,
  // and that flop and this copy's first flop can take test_mode on the same
  // edge, which needs seven. The eighth lets the core_clk side take the last
  // pulse of tx_rst_lane_q before its own mask rises.
  pcs_sync_bit u_test_mode_sync (
    .clk      (tx_clk),
    .rst      (1'b0),
    .data_in  (test_mode),
    .data_out (test_mode_sync)
  );

  // In scan test_mode is static high, so outside the shift the delay
  // registers hold 1.
  always_ff @(posedge tx_clk) begin
    test_mode_delay_q <= {test_mode_delay_q[4:0], test_mode_sync};
  end

  assign tx_test_mode = test_mode & test_mode_delay_q[5];

  // The core_clk copy is taken from the tx_clk copy, so the core_clk side
  // never leaves its reset before the tx_clk side.
  pcs_sync_bit u_core_test_mode_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .data_in  (test_mode_delay_q[5]),
    .data_out (core_test_mode_sync)
  );

  assign core_test_mode = test_mode & core_test_mode_sync;

  // ==========================================================================
  // Reset request, synchronised once into each clock
  // ==========================================================================
  assign request_n = (core_rst_n & tx_rst_n) | test_mode;

  pcs_reset_sync u_core_rst_sync (
    .clk           (core_clk),
    .rst_request_n (request_n),
    .test_mode     (core_test_mode),
    .rst           (core_request_rst)
  );

  pcs_reset_sync u_tx_rst_sync (
    .clk           (tx_clk),
    .rst_request_n (request_n),
    .test_mode     (tx_test_mode),
    .rst           (tx_request_rst)
  );

  // ==========================================================================
  // tx_clk: equal registered paths to the partitions
  // ==========================================================================
  // Every partition gets its reset and start from its own last register, all
  // fed by one common register, so the four gearboxes leave reset and start
  // on the same tx_clk edge. The delayed test_mode is applied after the last
  // register to keep the reset inactive while the chains shift.
  always_ff @(posedge tx_clk) begin
    tx_rst_q      <= tx_request_rst;
    tx_rst_lane_q <= {4{tx_rst_q}};
  end

  assign tx_rst       = tx_rst_lane_q & {4{~tx_test_mode}};
  assign tx_start_rst = tx_rst_q & ~tx_test_mode;

  pcs_sync_bit u_primed_sync (
    .clk      (tx_clk),
    .rst      (tx_start_rst),
    .data_in  (primed),
    .data_out (primed_sync)
  );

  // The start waits for no word from the partitions. primed rises two
  // core_clk cycles (1.78 ns) before the first beat is written, less than
  // two tx_clk periods, so the FIFO write pointers are through the
  // partitions' synchronizers by the second edge after primed_sync rises.
  // The gearboxes need them by the third, which leaves one edge for a
  // synchronizer that resolves late, and all four lanes send their first
  // marker on the same edge.
  always_ff @(posedge tx_clk) begin
    if (tx_start_rst) begin
      start_lane_q <= 4'd0;
    end else begin
      start_lane_q <= start_lane_q | {4{primed_sync}};
    end
  end

  assign tx_start = start_lane_q;

  // ==========================================================================
  // core_clk: held in reset until the tx_clk side has left it
  // ==========================================================================
  pcs_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_tx_side_sync (
    .clk      (core_clk),
    .rst      (core_request_rst),
    .data_in  (tx_rst_lane_q[0]),
    .data_out (tx_side_rst)
  );

  always_ff @(posedge core_clk) begin
    core_tx_rst_q <= core_request_rst | tx_side_rst;
  end

  assign core_tx_rst = core_tx_rst_q & ~core_test_mode;

  // ==========================================================================
  // core_clk: no beat taken that a reset in flight would lose
  // ==========================================================================
  // A reset that test_mode cuts short at the pins reaches the striper only
  // after test_mode has risen. Until the core_clk copy rises, tx_cw_ready is
  // held low while a pin is low or the core_clk side holds the request.
  // test_mode and the pins enter this hold unsynchronized, so that it acts
  // from the first edge. A transfer split by them is cleared by the reset
  // that follows, except where a pin falls after test_mode has risen.
  assign ready_hold = test_mode & ~core_test_mode_sync
                    & (~(core_rst_n & tx_rst_n) | core_request_rst | core_tx_rst_q);

endmodule
