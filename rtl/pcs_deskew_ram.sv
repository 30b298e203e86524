// ============================================================================
// pcs_deskew_ram.sv : deskew store of one lane, 256-bit words
// ============================================================================

module pcs_deskew_ram #(
  parameter int DEPTH      = 128,
  parameter int ADDR_BITS  = $clog2(DEPTH)
) (
  input  logic                 clk,

  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [255:0]         write_data,

  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [255:0]         read_data
);

  // Each bank is four 128 x 64 macros side by side. A depth of 64 leaves the
  // upper half of one bank unused, and a depth of 256 takes two banks.
  localparam int BANKS = (DEPTH + 127) / 128;

  logic [BANKS-1:0][255:0] bank_data;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0]        bank_read;
  logic [6:0]              macro_write_address;
  logic [6:0]              macro_read_address;

  if (ADDR_BITS >= 7) begin : g_full
    assign macro_write_address = write_address[6:0];
    assign macro_read_address  = read_address[6:0];
  end else begin : g_short
    assign macro_write_address = {{(7 - ADDR_BITS){1'b0}}, write_address};
    assign macro_read_address  = {{(7 - ADDR_BITS){1'b0}}, read_address};
  end

  if (BANKS == 1) begin : g_one_bank
    assign bank_write = write_enable;
    assign bank_read  = read_enable;
    assign read_data  = bank_data[0];
  end else begin : g_two_banks
    logic read_bank_q;

    assign bank_write = {write_enable & write_address[7], write_enable & ~write_address[7]};
    assign bank_read  = {read_enable & read_address[7], read_enable & ~read_address[7]};

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_bank_q <= read_address[7];
      end
    end

    assign read_data = bank_data[read_bank_q];
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  // Both ports run on one clock, and the write mask is tied high because
  // every write stores a whole word.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (bank_read[bank]),
        .raddr_in  (macro_read_address),
        .rdata_out (bank_data[bank][64*slice +: 64]),
        .wclk      (clk),
        .wen_in    (bank_write[bank]),
        .waddr_in  (macro_write_address),
        .wdata_in  (write_data[64*slice +: 64]),
        .wmask_in  ({64{1'b1}})
      );
    end
  end

endmodule
