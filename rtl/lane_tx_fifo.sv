// ============================================================================
// lane_tx_fifo.sv : even and odd beat FIFOs into tx_clk
// ============================================================================

module lane_tx_fifo (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [199:0] core_beat_data,
  input  logic         core_beat_valid,
  input  logic         core_beat_last,
  input  logic         core_beat_marker,
  input  logic         core_beat_fill,
  input  logic [1:0]   core_beat_lane_id,
  output logic [3:0]   core_level,

  input  logic         tx_clk,
  input  logic         tx_rst,
  output logic         first_valid,
  output logic [199:0] first_data,
  output logic         first_last,
  output logic         first_marker,
  output logic         first_fill,
  output logic [1:0]   first_lane_id,
  output logic         second_valid,
  output logic [199:0] second_data,
  output logic         second_last,
  output logic         second_marker,
  output logic         second_fill,
  input  logic         take_first,
  input  logic         take_second
);

  // beat fields
  localparam int LAST    = 200;
  localparam int MARKER  = 201;
  localparam int FILL    = 202;
  localparam int LANE_ID = 203;
  localparam int WIDTH   = 205;
  localparam int DEPTH   = 8;

  logic [WIDTH-1:0] write_beat;
  logic             write_odd_q;
  logic [1:0]       write_en;
  logic [3:0]       used [2];
  logic [4:0]       level;
  logic [3:0]       level_q;
  logic [1:0]       read_en;
  logic [1:0]       head_valid;
  logic [WIDTH-1:0] head [2];
  logic             read_odd_q;
  logic [WIDTH-1:0] first_beat;
  logic [WIDTH-1:0] second_beat;

  // ------------------------------------------------------------------ write side
  // The top's band register drives the beat straight into an entry, so the
  // write is the fourth core_clk stage of the transmit latency.
  assign write_beat  = {core_beat_lane_id, core_beat_fill, core_beat_marker, core_beat_last, core_beat_data};
  assign write_en[0] = core_beat_valid & ~write_odd_q;
  assign write_en[1] = core_beat_valid & write_odd_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_odd_q <= 1'b0;
    end else if (core_beat_valid) begin
      write_odd_q <= ~write_odd_q;
    end
  end

  // The striper keeps writing while the level is below its threshold, and
  // beats already on their way land above it, so each FIFO holds eight.
  // The level stops at 15, above anything that threshold allows.
  assign level = {1'b0, used[0]} + {1'b0, used[1]};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      level_q <= '0;
    end else if (level[4]) begin
      level_q <= 4'd15;
    end else begin
      level_q <= level[3:0];
    end
  end

  assign core_level = level_q;

  // ------------------------------------------------------------------ beat FIFOs
  for (genvar i = 0; i < 2; i++) begin : g_fifo
    lane_beat_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_fifo (
      .write_clk  (core_clk),
      .write_rst  (core_rst),
      .write_en   (write_en[i]),
      .write_data (write_beat),
      .write_used (used[i]),
      .read_clk   (tx_clk),
      .read_rst   (tx_rst),
      .read_en    (read_en[i]),
      .read_valid (head_valid[i]),
      .read_data  (head[i])
    );
  end

  // ------------------------------------------------------------------ read order
  assign read_en[0] = read_odd_q ? take_second : take_first;
  assign read_en[1] = read_odd_q ? take_first : take_second;

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      read_odd_q <= 1'b0;
    end else if (take_first & ~take_second) begin
      read_odd_q <= ~read_odd_q;
    end
  end

  assign first_valid  = read_odd_q ? head_valid[1] : head_valid[0];
  assign second_valid = read_odd_q ? head_valid[0] : head_valid[1];
  assign first_beat   = read_odd_q ? head[1] : head[0];
  assign second_beat  = read_odd_q ? head[0] : head[1];

  assign first_data    = first_beat[199:0];
  assign first_last    = first_beat[LAST];
  assign first_marker  = first_beat[MARKER];
  assign first_fill    = first_beat[FILL];
  assign first_lane_id = first_beat[LANE_ID +: 2];
  assign second_data   = second_beat[199:0];
  assign second_last   = second_beat[LAST];
  assign second_marker = second_beat[MARKER];
  assign second_fill   = second_beat[FILL];

endmodule
