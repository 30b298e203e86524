// ============================================================================
// lane_toggle_sync.sv : toggle synchronizer with change pulse
// ============================================================================

// With PULSE_IN_RESET set, the pulse stays high through reset and the first
// cycles after it, so held configuration is captured again after every reset.
module lane_toggle_sync #(
  parameter logic PULSE_IN_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic toggle_in,
  output logic pulse
);

  logic toggle_sync;
  logic seen_q;
  logic pulse_q;

  pcs_sync_bit u_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (toggle_in),
    .data_out (toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_q <= toggle_sync ^ PULSE_IN_RESET;
    end else begin
      seen_q <= toggle_sync;
    end
  end

  always_ff @(posedge clk) begin
    pulse_q <= toggle_sync ^ seen_q;
  end

  assign pulse = pulse_q;

endmodule
