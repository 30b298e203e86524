// ============================================================================
// lane_beat_fifo.sv : two-clock beat FIFO with Gray pointers
// ============================================================================

module lane_beat_fifo #(
  parameter int WIDTH = 205,
  parameter int DEPTH = 8,
  localparam int ADDR = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDR:0]    write_used,

  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_en,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entry_q [DEPTH];

  logic [ADDR:0] write_bin_q;
  logic [ADDR:0] write_gray_q;
  logic [ADDR:0] write_bin_next;
  logic [ADDR:0] read_bin_q;
  logic [ADDR:0] read_gray_q;
  logic [ADDR:0] read_bin_next;
  logic [ADDR:0] write_gray_sync;
  logic [ADDR:0] read_gray_sync;
  logic [ADDR:0] read_bin_sync;

  // ------------------------------------------------------------------ write side
  // A write into a full FIFO is not refused. The striper's threshold on the
  // level keeps every write clear of that.
  assign write_bin_next = write_bin_q + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_en) begin
      entry_q[write_bin_q[ADDR-1:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (write_en) begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  for (genvar i = 0; i <= ADDR; i++) begin : g_read_sync
    pcs_sync_bit u_sync (
      .clk      (write_clk),
      .rst      (write_rst),
      .data_in  (read_gray_q[i]),
      .data_out (read_gray_sync[i])
    );
  end

  always_comb begin
    read_bin_sync[ADDR] = read_gray_sync[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      read_bin_sync[i] = read_bin_sync[i+1] ^ read_gray_sync[i];
    end
  end

  assign write_used = write_bin_q - read_bin_sync;

  // ------------------------------------------------------------------ read side
  for (genvar i = 0; i <= ADDR; i++) begin : g_write_sync
    pcs_sync_bit u_sync (
      .clk      (read_clk),
      .rst      (read_rst),
      .data_in  (write_gray_q[i]),
      .data_out (write_gray_sync[i])
    );
  end

  assign read_bin_next = read_bin_q + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
    end else if (read_en) begin
      read_bin_q  <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign read_valid = read_gray_q != write_gray_sync;
  assign read_data  = entry_q[read_bin_q[ADDR-1:0]];

endmodule
