// ============================================================================
// lane_stat_counter.sv : 32-bit saturating event counter
// ============================================================================

// The count is kept in bytes, and a byte steps when all bytes below it carry,
// so no carry ripples through all 32 bits in one cycle. An event in the
// cycle of a clear is counted after the clear.
module lane_stat_counter #(
  parameter int ADD_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,
  input  logic [ADD_BITS-1:0] add,
  output logic [31:0]         count
);

  logic [31:0] count_q;
  logic [31:0] base;
  logic [8:0]  low_sum;
  logic [3:1]  carry;
  logic        overflow;
  logic [31:0] count_next;

  assign base    = clear ? 32'd0 : count_q;
  assign low_sum = {1'b0, base[7:0]} + {{(9 - ADD_BITS){1'b0}}, add};

  assign carry[1] = low_sum[8];
  assign carry[2] = carry[1] & (&base[15:8]);
  assign carry[3] = carry[2] & (&base[23:16]);
  assign overflow = carry[3] & (&base[31:24]);

  assign count_next[7:0]   = low_sum[7:0];
  assign count_next[15:8]  = base[15:8] + {7'd0, carry[1]};
  assign count_next[23:16] = base[23:16] + {7'd0, carry[2]};
  assign count_next[31:24] = base[31:24] + {7'd0, carry[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (overflow) begin
      count_q <= '1;
    end else begin
      count_q <= count_next;
    end
  end

  assign count = count_q;

endmodule
