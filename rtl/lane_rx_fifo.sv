// ============================================================================
// lane_rx_fifo.sv : elastic FIFO of aligned words into core_clk
// ============================================================================

// The write side has no full check, because the reader takes every word in
// the first core_clk cycle that it is visible. An entry is read at most
// 3.6 ns after it is written and is not written again for 4.8 ns.
module lane_rx_fifo (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_marker,
  input  logic         write_fill,

  input  logic         core_clk,
  input  logic         core_rst,
  output logic         core_word_valid,
  output logic [255:0] core_word_data,
  output logic         core_word_marker,
  output logic         core_word_fill
);

  logic [257:0] entry_q [4];
  logic [2:0]   write_bin_q;
  logic [2:0]   write_gray_q;
  logic [2:0]   write_bin_next;
  logic [2:0]   write_gray_sync;
  logic [2:0]   read_bin_q;
  logic [2:0]   read_bin_next;
  logic [2:0]   read_gray_q;
  logic         read_ready;
  logic [257:0] read_entry;
  logic         valid_q;
  logic [255:0] data_q;
  logic         marker_q;
  logic         fill_q;

  // ------------------------------------------------------------------ write side
  // The entry and its pointer step on the same edge, so the word is stable
  // two core_clk cycles before the pointer can be seen.
  assign write_bin_next = write_bin_q + 3'd1;

  always_ff @(posedge rx_clk) begin
    if (write_valid) begin
      entry_q[write_bin_q[1:0]] <= {write_fill, write_marker, write_data};
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (write_valid) begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // ------------------------------------------------------------------ read side
  // Two synchronizer stages and the output register: 3 core_clk.
  for (genvar i = 0; i < 3; i++) begin : g_write_sync
    pcs_sync_bit u_sync (
      .clk      (core_clk),
      .rst      (core_rst),
      .data_in  (write_gray_q[i]),
      .data_out (write_gray_sync[i])
    );
  end

  assign read_ready    = write_gray_sync != read_gray_q;
  assign read_entry    = entry_q[read_bin_q[1:0]];
  assign read_bin_next = read_bin_q + 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
      valid_q     <= 1'b0;
      marker_q    <= 1'b0;
      fill_q      <= 1'b0;
    end else begin
      valid_q  <= read_ready;
      marker_q <= read_ready & read_entry[256];
      fill_q   <= read_ready & read_entry[257];
      if (read_ready) begin
        read_bin_q  <= read_bin_next;
        read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_ready) begin
      data_q <= read_entry[255:0];
    end
  end

  assign core_word_valid  = valid_q;
  assign core_word_data   = data_q;
  assign core_word_marker = marker_q;
  assign core_word_fill   = fill_q;

endmodule
