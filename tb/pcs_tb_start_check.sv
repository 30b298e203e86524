// ============================================================================
// pcs_tb_start_check.sv : first markers of the four lanes
// ============================================================================

module pcs_tb_start_check (
  input  logic         tx_clk,
  input  logic [255:0] lane0_tx_data,
  input  logic [255:0] lane1_tx_data,
  input  logic [255:0] lane2_tx_data,
  input  logic [255:0] lane3_tx_data
);

  import pcs_tb_pkg::*;

  bit [3:0] armed;
  bit [3:0] started;
  bit [3:0] first_marker;
  int       seen_epoch;
  int       starts;
  int       edges;

  initial begin
    armed = '0;
    started = '0;
    seen_epoch = 0;
    starts = 0;
    edges = 0;
  end

  always @(posedge tx_clk) begin
    word_t words [LANES];
    words[0] = lane0_tx_data;
    words[1] = lane1_tx_data;
    words[2] = lane2_tx_data;
    words[3] = lane3_tx_data;
    if (seen_epoch != tx_epoch) begin
      seen_epoch = tx_epoch;
      armed = '0;
      started = '0;
      edges = 0;
    end
    edges++;
    for (int lane = 0; lane < LANES; lane++) begin
      first_marker[lane] = armed[lane] && !started[lane] && is_marker_exact(words[lane]);
      if (words[lane] == IDLE && edges > 8)
        armed[lane] = 1'b1;
    end
    if (first_marker != '0) begin
      starts++;
      compared("start_same_edge");
    end

    // every gearbox starts on the same tx_clk edge
    start_same_edge: assert (first_marker == 4'b0000 || first_marker == 4'b1111)
      else begin
        fail($sformatf("first markers on lanes %b only", first_marker));
        $error("the four lanes send their first marker on different tx_clk edges");
      end
    started |= first_marker;
  end

endmodule
