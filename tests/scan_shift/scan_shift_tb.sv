// ============================================================================
// scan_shift_tb.sv : random bits through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Test clock and the stitched netlist
  // ==========================================================================
  logic scan_clk = 1'b0;

  always #5 scan_clk = ~scan_clk;

  // The level, its chains' recorded lengths and inversions, and the netlist
  // in shift: scan_clk on every clock pin, scan_en and test_mode high.
  `include "scan_dut.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================
  // A bit driven before edge c leaves a chain of length L after edge c + L,
  // so it is seen at cycle c + L. The window compares that many bits.
  localparam int WINDOW = 256;
  localparam int CYCLES = LONGEST + WINDOW + 4;

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];

  initial begin
    chain_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      received[cycle] = chain_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = $urandom_range(1);
      end
      chain_in = sent[cycle];
    end
    report();
    $finish;
  end

  // ==========================================================================
  // Lengths and inversions
  // ==========================================================================
  // The length seen is the first delay at which one polarity of the window
  // comes out whole. A wrong bit or a wrong length shows as bad bits at the
  // recorded length.
  function automatic int bad_bits(int chain, int delay, bit inverted);
    int count = 0;
    for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
      if (received[bit_index + delay][chain] !== (sent[bit_index][chain] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen_length = -1;
      int seen_inversion = -1;
      int bad;
      for (int delay = 0; delay <= LONGEST + 4 && seen_length < 0; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (seen_length < 0 && bad_bits(chain, delay, inverted) == 0) begin
            seen_length = delay;
            seen_inversion = inverted;
          end
        end
      end
      bad = bad_bits(chain, LENGTH[chain], INVERTS[chain]);
      $display("FIGURE scan.%s.chain%0d.length %0d flops expect=%0d", LEVEL, chain, seen_length, LENGTH[chain]);
      $display("FIGURE scan.%s.chain%0d.inversion %0d expect=%0d", LEVEL, chain, seen_inversion, INVERTS[chain]);
      $display("FIGURE scan.%s.chain%0d.bad_bits %0d bits", LEVEL, chain, bad);
      if (seen_length != LENGTH[chain] || seen_inversion != INVERTS[chain] || bad != 0) begin
        failed++;
      end
    end
    $display("FIGURE scan.%s.chains %0d expect=%0d", LEVEL, CHAINS - failed, CHAINS);
    if (failed > 0) begin
      $error("%0d of %0d chains of %s lose, flip or delay bits", failed, CHAINS, LEVEL);
    end
  endtask

endmodule
