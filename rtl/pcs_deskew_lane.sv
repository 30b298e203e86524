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
  logic                  write_marker_q;
  logic                  write_fill_q;
  logic [ADDR_BITS-1:0]  write_address_q;

  always_ff @(posedge core_clk) begin
    write_data_q <= word_data;
  end

  always_ff @(posedge core_clk) begin
    if (lane_rst) begin
      write_valid_q   <= 1'b0;
      write_marker_q  <= 1'b0;
      write_fill_q    <= 1'b0;
      write_address_q <= '0;
    end else begin
      write_valid_q   <= word_valid;
      write_marker_q  <= word_marker;
      write_fill_q    <= word_fill;
      write_address_q <= write_address_q + ADDR_BITS'(write_valid_q);
    end
  end

  // word kind flags beside the macros
  logic [1:0] kind_store [DESKEW_DEPTH];

  always_ff @(posedge core_clk) begin
    if (write_valid_q) begin
      kind_store[write_address_q] <= {write_fill_q, write_marker_q};
    end
  end

  // ==========================================================================
  // Marker capture and unread count
  // ==========================================================================
  logic                  captured_q;
  logic [COUNT_BITS-1:0] unread_q;
  logic [COUNT_BITS-1:0] unread_written;
  logic [ADDR_BITS-1:0]  read_pointer_q;
  logic [ADDR_BITS-1:0]  next_address;

  logic                  read_enable_q;
  logic [ADDR_BITS-1:0]  read_address_q;

  assign capture_now    = capture_enable & ~captured_q & write_valid_q & write_marker_q;
  assign captured       = captured_q;
  assign unread_written = unread_q + COUNT_BITS'(write_valid_q);
  assign has_word       = capture_now | (captured_q & (unread_written != '0));
  assign limit_hit      = captured_q & (unread_written > LIMIT);
  assign full_hit       = captured_q & (unread_written >= FULL);
  assign next_address   = capture_now ? write_address_q : read_pointer_q;

  // The read of a word is issued no earlier than the edge that writes it, so
  // the macro never reads the address that it writes in the same cycle.
  always_ff @(posedge core_clk) begin
    if (lane_rst | align_clear) begin
      captured_q     <= 1'b0;
      unread_q       <= '0;
      read_pointer_q <= '0;
      read_enable_q  <= 1'b0;
      read_address_q <= '0;
    end else begin
      captured_q    <= captured_q | capture_now;
      read_enable_q <= issue;
      if (capture_now) begin
        unread_q <= COUNT_BITS'(~issue);
      end else if (captured_q) begin
        unread_q <= unread_written - COUNT_BITS'(issue);
      end
      if (issue) begin
        read_address_q <= next_address;
        read_pointer_q <= next_address + 1'b1;
      end else if (capture_now) begin
        read_pointer_q <= write_address_q;
      end
    end
  end

  // ==========================================================================
  // Store
  // ==========================================================================
  logic [255:0] read_data;

  pcs_deskew_ram #(
    .DEPTH (DESKEW_DEPTH)
  ) u_ram (
    .clk           (core_clk),
    .write_enable  (write_valid_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Read flags and output register
  // ==========================================================================
  logic [1:0] read_kind_q;
  logic       read_valid_q;

  always_ff @(posedge core_clk) begin
    if (read_enable_q) begin
      read_kind_q <= kind_store[read_address_q];
    end
  end

  always_ff @(posedge core_clk) begin
    out_data <= read_data;
  end

  always_ff @(posedge core_clk) begin
    if (lane_rst | align_clear) begin
      read_valid_q <= 1'b0;
      out_marker   <= 1'b0;
      out_fill     <= 1'b0;
    end else begin
      read_valid_q <= read_enable_q;
      out_marker   <= read_valid_q & read_kind_q[0];
      out_fill     <= read_valid_q & read_kind_q[1];
    end
  end

endmodule
