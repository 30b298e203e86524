// ============================================================================
// pcs_reset_sync.sv : reset request synchronizer, both edges
// ============================================================================

// The request is sampled like data, so assertion as well as release follows
// the clock. test_mode holds the reset inactive for scan.
module pcs_reset_sync (
  input  logic clk,
  input  logic rst_request_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  always_ff @(posedge clk) begin
    stage1_q <= ~rst_request_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign rst = stage3_q & ~test_mode;

endmodule
