// ============================================================================
// pcs_deskew_lane.sv : deskew store and pointers of one lane
// ============================================================================

module pcs_deskew_lane #(
  parameter int DESKEW_DEPTH  = 128,
  parameter int DESKEW_GUARD  = 6,
  parameter int ADDR_BITS     = $clog2(DESKEW_DEPTH)
) (
  input  logic           core_clk,
  input  logic           lane_rst,
  input  logic           align_clear,

  // words of the partition
  input  logic [255:0]   word_data,
  input  logic           word_valid,
  input  logic           word_marker,
  input  logic           word_fill,

  // alignment control
  input  logic           capture_enable,
  input  logic           issue,
  output logic           captured,
  output logic           capture_now,
  output logic           has_word,
  output logic           limit_hit,
  output logic           full_hit,

  // deskew output register
  output logic [255:0]   out_data,
  output logic           out_marker,
  output logic           out_fill
);

  localparam int COUNT_BITS = ADDR_BITS + 1;
  localparam logic [COUNT_BITS-1:0] LIMIT = COUNT_BITS'(DESKEW_DEPTH - DESKEW_GUARD);
  localparam logic [COUNT_BITS-1:0] FULL  = COUNT_BITS'(DESKEW_DEPTH - 2);

  // ==========================================================================
  // Band register, which drives the write port
  // ==========================================================================
  logic [255:0]          write_data_q;
  logic                  write_valid_q;
  logic                  count_write_q;
  logic                  write_marker_q;
  logic [ADDR_BITS-1:0]  write_address_q;
  logic                  ram_write_q;
  logic [ADDR_BITS-1:0]  ram_write_address_q;

  always_ff @(posedge core_clk) begin
    write_data_q <= word_data;
  end

  // Each macro input pin loads like ten gates, so the macros have their own
  // copies of the enable and address registers. The unread count has its
  // own copy of the write flag as well, because it sits on the lockstep
  // decision.
  always_ff @(posedge core_clk) begin
    if (lane_rst) begin
      ram_write_q         <= 1'b0;
      ram_write_address_q <= '0;
    end else begin
      ram_write_q         <= word_valid;
      ram_write_address_q <= write_address_q + ADDR_BITS'(write_valid_q);
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_rst) begin
      write_valid_q   <= 1'b0;
      count_write_q   <= 1'b0;
      write_marker_q  <= 1'b0;
      write_address_q <= '0;
    end else begin
      write_valid_q   <= word_valid;
      count_write_q   <= word_valid;
      write_marker_q  <= word_marker;
      write_address_q <= write_address_q + ADDR_BITS'(write_valid_q);
    end
  end

  // Markers stand more than twice the depth apart, so each lane keeps the
  // address of its one marker in the store. Fill tags can come every pair
  // and are kept as a flag a word.
  logic                 marker_pending_q;
  logic [ADDR_BITS-1:0] marker_address_q;
  logic                 marker_read;

  always_ff @(posedge core_clk) begin
    if (lane_rst) begin
      marker_pending_q <= 1'b0;
      marker_address_q <= '0;
    end else if (write_valid_q & write_marker_q) begin
      marker_pending_q <= ~marker_read;
      marker_address_q <= write_address_q;
    end else if (marker_read | (write_valid_q & (write_address_q == marker_address_q))) begin
      marker_pending_q <= 1'b0;
    end
  end

  // The fill tags stand in rows of 16. The write column and row are kept
  // one-hot beside the write address, and the read takes two cycles, a row
  // word first and then the row, to keep the store's decode short.
  localparam int ROWS = DESKEW_DEPTH / 16;

  logic                  write_fill_q;
  logic [15:0]           write_column_q;
  logic [ROWS-1:0]       write_row_q;
  logic [ROWS-1:0][15:0] fill_store;

  always_ff @(posedge core_clk) begin
    if (lane_rst) begin
      write_fill_q   <= 1'b0;
      write_column_q <= 16'd1;
      write_row_q    <= ROWS'(1);
    end else begin
      write_fill_q <= word_fill;
      if (write_valid_q) begin
        write_column_q <= {write_column_q[14:0], write_column_q[15]};
        if (write_column_q[15]) begin
          write_row_q <= {write_row_q[ROWS-2:0], write_row_q[ROWS-1]};
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 16; column++) begin
        if (write_valid_q & write_row_q[row] & write_column_q[column]) begin
          fill_store[row][column] <= write_fill_q;
        end
      end
    end
  end

  // ==========================================================================
  // Marker capture and unread count
  // ==========================================================================
  logic                  captured_q;
  logic [COUNT_BITS-1:0] unread_q;
  logic                  unread_any_q;
  logic                  limit_q;
  logic                  full_q;
  logic [COUNT_BITS-1:0] unread_written;
  logic [ADDR_BITS-1:0]  read_pointer_q;
  logic                  next_is_marker;

  logic                  read_enable_q;
  logic                  read_marker_q;
  logic                  ram_read_q;
  logic [ADDR_BITS-1:0]  ram_read_address_q;

  assign capture_now    = capture_enable & ~captured_q & write_valid_q & write_marker_q;
  assign captured       = captured_q;
  assign unread_written = unread_q + COUNT_BITS'(write_valid_q);
  assign has_word       = unread_any_q | count_write_q;
  assign limit_hit      = limit_q;
  assign full_hit       = full_q;

  // The next word to read is a marker if it is being written now as one, or
  // if its address is the kept one.
  assign next_is_marker = (write_valid_q & write_marker_q & (read_pointer_q == write_address_q)) | (marker_pending_q & (read_pointer_q == marker_address_q));
  assign marker_read    = issue & next_is_marker;

  // The read of a word is issued no earlier than the edge that writes it, so
  // the macro never reads the address that it writes in the same cycle. The
  // guard flags are registered and leave the read out, so they act one word
  // early at most and stay off the lockstep decision.
  always_ff @(posedge core_clk) begin
    if (lane_rst | align_clear) begin
      captured_q     <= 1'b0;
      unread_q       <= '0;
      unread_any_q   <= 1'b0;
      limit_q        <= 1'b0;
      full_q         <= 1'b0;
      read_pointer_q <= '0;
      read_enable_q  <= 1'b0;
      ram_read_q     <= 1'b0;
    end else begin
      captured_q    <= captured_q | capture_now;
      read_enable_q <= issue;
      ram_read_q    <= issue;
      limit_q       <= captured_q & (unread_written > LIMIT);
      full_q        <= captured_q & (unread_written >= FULL);
      if (capture_now) begin
        unread_q     <= COUNT_BITS'(1);
        unread_any_q <= 1'b1;
      end else if (captured_q & count_write_q & ~issue) begin
        unread_q     <= unread_q + 1'b1;
        unread_any_q <= 1'b1;
      end else if (captured_q & ~count_write_q & issue) begin
        unread_q     <= unread_q - 1'b1;
        unread_any_q <= unread_q[COUNT_BITS-1:1] != '0;
      end
      if (issue) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end else if (capture_now) begin
        read_pointer_q <= write_address_q;
      end
    end
  end

  // The read address and the marker flag follow the next word every cycle
  // and count only with a read, which keeps the read decision's load small.
  always_ff @(posedge core_clk) begin
    ram_read_address_q <= read_pointer_q;
    read_marker_q      <= next_is_marker;
  end

  // ==========================================================================
  // Store
  // ==========================================================================
  logic [255:0] read_data;

  pcs_deskew_ram #(
    .DEPTH (DESKEW_DEPTH)
  ) u_ram (
    .clk           (core_clk),
    .write_enable  (ram_write_q),
    .write_address (ram_write_address_q),
    .write_data    (write_data_q),
    .read_enable   (ram_read_q),
    .read_address  (ram_read_address_q),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Read flags and output register
  // ==========================================================================
  logic read_valid_q;
  logic read_kind_marker_q;

  always_ff @(posedge core_clk) begin
    out_data <= read_data;
  end

  always_ff @(posedge core_clk) begin
    if (lane_rst | align_clear) begin
      read_valid_q       <= 1'b0;
      read_kind_marker_q <= 1'b0;
      out_marker         <= 1'b0;
    end else begin
      read_valid_q       <= read_enable_q;
      read_kind_marker_q <= read_marker_q;
      out_marker         <= read_valid_q & read_kind_marker_q;
    end
  end

  logic [ADDR_BITS-1:0] fill_read_address_q;
  logic [ROWS-1:0]      read_row_word_q;
  logic [ADDR_BITS-5:0] read_row_q;

  always_ff @(posedge core_clk) begin
    fill_read_address_q <= read_pointer_q;
  end

  always_ff @(posedge core_clk) begin
    if (read_enable_q) begin
      for (int row = 0; row < ROWS; row++) begin
        read_row_word_q[row] <= fill_store[row][fill_read_address_q[3:0]];
      end
      read_row_q <= fill_read_address_q[ADDR_BITS-1:4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_rst | align_clear) begin
      out_fill <= 1'b0;
    end else begin
      out_fill <= read_valid_q & read_row_word_q[read_row_q];
    end
  end

endmodule
