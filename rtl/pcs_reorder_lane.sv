// ============================================================================
// pcs_reorder_lane.sv : lane map and receive gearbox of one logical lane
// ============================================================================

module pcs_reorder_lane (
  input  logic              core_clk,
  input  logic              rst,

  // deskew output registers of the four physical lanes
  input  logic [3:0][255:0] lane_data,

  // physical lane that carries this logical lane, one-hot
  input  logic              select_load,
  input  logic [3:0]        select_next,

  // gearbox control: slot for the word now in the deskew output register,
  // and for the next beat, whether it uses up the oldest slot and its offset
  input  logic [2:0]        append,
  input  logic              consumed,
  input  logic [4:0]        offset,

  output logic [199:0]      beat
);

  // ==========================================================================
  // Lane map
  // ==========================================================================
  logic [3:0]   select_q;
  logic [255:0] mapped;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      select_q <= 4'b0000;
    end else if (select_load) begin
      select_q <= select_next;
    end
  end

  always_comb begin
    mapped = '0;
    for (int phys = 0; phys < 4; phys++) begin
      mapped = mapped | (lane_data[phys] & {256{select_q[phys]}});
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================
  // The slots are the lane map's registers in this band. A word is appended
  // behind the words kept, and the oldest slot moves out once a beat has
  // used it up. Two slots hold what is kept between beats, and the third
  // takes the word that arrives meanwhile. The move has a copy for every
  // quarter of the word, to keep its load at 64 bits.
  logic [3:0]   consumed_q;
  logic [4:0]   offset_q;
  logic [255:0] slot0_q;
  logic [255:0] slot1_q;
  logic [255:0] slot2_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      consumed_q <= 4'd0;
      offset_q   <= 5'd0;
    end else begin
      consumed_q <= {4{consumed}};
      offset_q   <= offset;
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    always_ff @(posedge core_clk) begin
      if (append[0]) begin
        slot0_q[64*quarter +: 64] <= mapped[64*quarter +: 64];
      end else if (consumed_q[quarter]) begin
        slot0_q[64*quarter +: 64] <= slot1_q[64*quarter +: 64];
      end
      if (append[1]) begin
        slot1_q[64*quarter +: 64] <= mapped[64*quarter +: 64];
      end else if (consumed_q[quarter]) begin
        slot1_q[64*quarter +: 64] <= slot2_q[64*quarter +: 64];
      end
      if (append[2]) begin
        slot2_q[64*quarter +: 64] <= mapped[64*quarter +: 64];
      end
    end
  end

  // ==========================================================================
  // Gearbox, 256 to 200 bits
  // ==========================================================================
  // A beat starts at byte offset_q of the oldest slot and never reaches past
  // the next one, because 31 + 25 bytes fit in 64.
  logic [511:0] window;
  logic [199:0] shifted;

  assign window  = {slot1_q, slot0_q};
  assign shifted = 200'(window >> {offset_q, 3'b000});

  always_ff @(posedge core_clk) begin
    beat <= shifted;
  end

endmodule
