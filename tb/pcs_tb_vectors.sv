// ============================================================================
// pcs_tb_vectors.sv : transmit lanes against the model's vectors
// ============================================================================

module pcs_tb_vectors (
  input  logic         tx_clk,
  input  logic [255:0] lane0_tx_data,
  input  logic [255:0] lane1_tx_data,
  input  logic [255:0] lane2_tx_data,
  input  logic [255:0] lane3_tx_data
);

  import pcs_tb_pkg::*;

  // tests/cases/lanes.hex: interval 32, identity lane map, payload seed 1
  localparam int WORDS = 683;

  word_t vectors [LANES * WORDS];
  bit    enabled;
  bit    done;
  bit    started [LANES];
  bit    idle_seen [LANES];
  int    compared_words [LANES];

  initial begin
    enabled = 0;
    done = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      started[lane] = 0;
      idle_seen[lane] = 0;
      compared_words[lane] = 0;
    end
    $readmemh("tests/cases/lanes.hex", vectors);
  end

  always @(posedge tx_clk) begin
    word_t words [LANES];
    bit finished;
    finished = 1;
    words[0] = lane0_tx_data;
    words[1] = lane1_tx_data;
    words[2] = lane2_tx_data;
    words[3] = lane3_tx_data;
    // A lane's output is unspecified until it reaches IDLE in reset, up to
    // eight edges after the reset pin falls, so the comparison begins with
    // the first marker after an IDLE word.
    if (enabled && !done) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (words[lane] == IDLE)
          idle_seen[lane] = 1;
        if (words[lane] != IDLE && (started[lane] || (idle_seen[lane] && is_marker_exact(words[lane])))
            && compared_words[lane] < WORDS) begin
          started[lane] = 1;
          compared_often(CHECK_VECTOR_WORDS);
          if (words[lane] != vectors[lane * WORDS + compared_words[lane]])
            fail($sformatf("lane %0d word %0d differs from the model's vector in bits %h", lane,
                           compared_words[lane], words[lane] ^ vectors[lane * WORDS + compared_words[lane]]));
          compared_words[lane]++;
        end
        finished &= compared_words[lane] == WORDS;
      end
      done = finished;
    end
  end

endmodule
