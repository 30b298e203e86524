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

  // gearbox control for the word now in the deskew output register
  input  logic              first_from_slot,
  input  logic              second_from_slot,
  input  logic [4:0]        offset,
  input  logic              slot0_load,
  input  logic              slot0_from_slot1,
  input  logic              slot1_load,

  output logic [199:0]      beat
);

  // ==========================================================================
  // Lane map
  // ==========================================================================
  logic [3:0]   select_q;
  logic [255:0] mapped;
  logic [255:0] map_q;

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

  always_ff @(posedge core_clk) begin
    map_q <= mapped;
  end

  // control registers in this lane's band
  logic       first_from_slot_q;
  logic       second_from_slot_q;
  logic [4:0] offset_q;
  logic       slot0_load_q;
  logic       slot0_from_slot1_q;
  logic       slot1_load_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      first_from_slot_q  <= 1'b0;
      second_from_slot_q <= 1'b0;
      offset_q           <= 5'd0;
      slot0_load_q       <= 1'b0;
      slot0_from_slot1_q <= 1'b0;
      slot1_load_q       <= 1'b0;
    end else begin
      first_from_slot_q  <= first_from_slot;
      second_from_slot_q <= second_from_slot;
      offset_q           <= offset;
      slot0_load_q       <= slot0_load;
      slot0_from_slot1_q <= slot0_from_slot1;
      slot1_load_q       <= slot1_load;
    end
  end

  // ==========================================================================
  // Gearbox, 256 to 200 bits
  // ==========================================================================
  // A beat starts at byte offset_q of the older of two words and never
  // reaches past the younger one, because 31 + 25 bytes fit in 64.
  logic [255:0] slot0_q;
  logic [255:0] slot1_q;
  logic [255:0] first_word;
  logic [255:0] second_word;
  logic [511:0] window;
  logic [199:0] shifted;

  assign first_word  = first_from_slot_q ? slot0_q : map_q;
  assign second_word = second_from_slot_q ? slot1_q : map_q;
  assign window      = {second_word, first_word};
  assign shifted     = 200'(window >> {offset_q, 3'b000});

  always_ff @(posedge core_clk) begin
    beat <= shifted;
    if (slot0_load_q) begin
      slot0_q <= slot0_from_slot1_q ? slot1_q : map_q;
    end
    if (slot1_load_q) begin
      slot1_q <= map_q;
    end
  end

endmodule
