// ============================================================================
// pcs_tb_apb.sv : APB master with fixed-time response checks
// ============================================================================

module pcs_tb_apb (
  input  logic        apb_clk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import pcs_tb_pkg::*;

  localparam int HANG_LIMIT = 16;

  // Inputs change 1 ns after the apb_clk edge, because a task called from an
  // initial block cannot use nonblocking assignments in every simulator.
  localparam realtime DRIVE_DELAY = 1.0;

  realtime completed_at;
  int      waits;
  bit      monitor_on;
  bit      reset_wait;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    completed_at = 0.0;
    waits = 0;
    monitor_on = 0;
    reset_wait = 0;
  end

  // apb_prdata and apb_pslverr are zero except in the cycle that completes an access
  always @(posedge apb_clk) begin
    if (monitor_on && !(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1)) begin
      compared_often(CHECK_APB_QUIET_OUTPUTS);
      if (apb_prdata !== '0 || apb_pslverr !== 1'b0)
        fail($sformatf("apb_prdata 0x%08h, apb_pslverr %b outside a completing access", apb_prdata, apb_pslverr));
    end
  end

  // One access: setup in the next apb_clk cycle, then the access phase, which
  // must complete in its second cycle. With reset_wait set the access meets a
  // reset of the register block and may be held longer.
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit error);
    waits = 0;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits == HANG_LIMIT)
        break;
    end
    if (!reset_wait) begin
      compared("apb_timing");
      if (waits != 1)
        fail($sformatf("APB %s of 0x%03h took %0d wait states%s, not one", write ? "write" : "read", address, waits,
                       waits == HANG_LIMIT ? " and never completed" : ""));
    end else if (waits == HANG_LIMIT) begin
      fail($sformatf("APB %s of 0x%03h never completed after an APB reset", write ? "write" : "read", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (apb_pslverr !== 1'b1 && apb_pslverr !== 1'b0)
      fail($sformatf("apb_pslverr is unknown at 0x%03h", address));
    if (!write && ^apb_prdata === 1'bx)
      fail($sformatf("apb_prdata is unknown at 0x%03h", address));
    completed_at = $realtime;
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit error);
    access(1'b0, address, '0, data, error);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    access(1'b1, address, data, unused, error);
  endtask

  // A read that must return `expected` under `mask` with the given pslverr.
  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                             input bit expected_error, input string what);
    bit [31:0] data;
    bit error;
    read(address, data, error);
    compared("apb_reads");
    if (error != expected_error)
      fail($sformatf("read of %s (0x%03h): pslverr %b, expected %b", what, address, error, expected_error));
    else if (expected_error && data != '0)
      fail($sformatf("read of %s (0x%03h) with pslverr returns 0x%08h, not zero", what, address, data));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("read of %s (0x%03h) returns 0x%08h, expected 0x%08h under 0x%08h", what, address, data,
                     expected, mask));
  endtask

  task automatic expect_write(input bit [11:0] address, input bit [31:0] data, input bit expected_error,
                              input string what);
    bit error;
    write(address, data, error);
    compared("apb_writes");
    if (error != expected_error)
      fail($sformatf("write of 0x%08h to %s (0x%03h): pslverr %b, expected %b", data, what, address, error,
                     expected_error));
  endtask

endmodule
