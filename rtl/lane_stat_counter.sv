// ============================================================================
// lane_stat_counter.sv : 32-bit saturating event counter
// ============================================================================

// The count is kept in bytes, each with a register that holds whether it is
// all ones, so the carry into a byte is one gate deep whatever the width.
// An event in the cycle of a clear is counted after the clear.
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
  logic [8:0]  low_sum;
  logic [3:1]  carry;
  logic        overflow;
  logic [31:0] count_next;
  logic [3:1]  ones_q;

  assign low_sum = {1'b0, count_q[7:0]} + {{(9 - ADD_BITS){1'b0}}, add};

  assign carry[1] = low_sum[8];
  assign carry[2] = carry[1] & ones_q[1];
  assign carry[3] = carry[2] & ones_q[2];
  assign overflow = carry[3] & ones_q[3];

  assign count_next[7:0]   = low_sum[7:0];
  assign count_next[15:8]  = count_q[15:8] + {7'd0, carry[1]};
  assign count_next[23:16] = count_q[23:16] + {7'd0, carry[2]};
  assign count_next[31:24] = count_q[31:24] + {7'd0, carry[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      ones_q  <= '0;
    end else if (clear) begin
      count_q <= {{(32 - ADD_BITS){1'b0}}, add};
      ones_q  <= '0;
    end else if (overflow) begin
      count_q <= '1;
      ones_q  <= '1;
    end else begin
      count_q <= count_next;
      for (int i = 1; i < 4; i++) begin
        ones_q[i] <= &count_next[8*i +: 8];
      end
    end
  end

  assign count = count_q;

endmodule
