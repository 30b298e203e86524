// ============================================================================
// pcs_tx_start.sv : transmit unit reset and common gearbox start
// ============================================================================

module pcs_tx_start (
  input  logic       core_clk,
  input  logic       tx_clk,
  input  logic       core_rst_n,
  input  logic       tx_rst_n,
  input  logic       test_mode,

  // core_clk side
  input  logic       primed,
  output logic       core_tx_rst,

  // tx_clk side, one of each per partition
  input  logic [3:0] tx_fifo_ready,
  output logic [3:0] tx_rst,
  output logic [3:0] tx_start
);

  logic       request_n;
  logic       core_request_rst;
  logic       tx_request_rst;

  logic       tx_rst_q;
  logic       tx_start_rst;
  logic [3:0] tx_rst_lane_q;
  logic       tx_side_rst;
  logic       core_tx_rst_q;

  logic       primed_sync;
  logic       start_q;
  logic [3:0] start_lane_q;

  // ==========================================================================
  // Reset request, synchronised once into each clock
  // ==========================================================================
  assign request_n = core_rst_n & tx_rst_n;

  pcs_reset_sync u_core_rst_sync (
    .clk           (core_clk),
    .rst_request_n (request_n),
    .test_mode     (test_mode),
    .rst           (core_request_rst)
  );

  pcs_reset_sync u_tx_rst_sync (
    .clk           (tx_clk),
    .rst_request_n (request_n),
    .test_mode     (test_mode),
    .rst           (tx_request_rst)
  );

  // ==========================================================================
  // tx_clk: equal registered paths to the partitions
  // ==========================================================================
  // Every partition gets its reset and start from its own last register, all
  // fed by one common register, so the four gearboxes leave reset and start
  // on the same tx_clk edge. test_mode is applied after the last register to
  // keep the reset inactive while the chains shift.
  always_ff @(posedge tx_clk) begin
    tx_rst_q      <= tx_request_rst;
    tx_rst_lane_q <= {4{tx_rst_q}};
  end

  assign tx_rst       = tx_rst_lane_q & {4{~test_mode}};
  assign tx_start_rst = tx_rst_q & ~test_mode;

  pcs_sync_bit u_primed_sync (
    .clk      (tx_clk),
    .rst      (tx_start_rst),
    .data_in  (primed),
    .data_out (primed_sync)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_start_rst) begin
      start_q      <= 1'b0;
      start_lane_q <= 4'd0;
    end else begin
      start_q      <= start_q | (primed_sync & (&tx_fifo_ready));
      start_lane_q <= {4{start_q}};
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

  assign core_tx_rst = core_tx_rst_q & ~test_mode;

endmodule
