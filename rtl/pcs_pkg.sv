// ============================================================================
// pcs_pkg.sv : lane word patterns and PRBS31 helpers
// ============================================================================

package pcs_pkg;

  // ------------------------------------------------------------------ sizes
  localparam int WORD_BITS    = 256;
  localparam int BEAT_BITS    = 200;
  localparam int LAST_BITS    = 120;
  localparam int GROUPS       = 26;
  localparam int PRBS_BITS    = 31;

  // ------------------------------------------------------------------ fixed words
  localparam logic [255:0] MARKER = 256'h3c2df8400000000000000000000000010630377b8acfaeec29c96baf9a5fae06;
  localparam logic [255:0] IDLE   = 256'h630c5b09ffdde0524a3d391c1852180ff450609e890f6f4816fb68039b8b425a;
  localparam logic [255:0] FILL   = 256'h03fa615be475825f9b0046545a8c9e969048a33f39f5dc3a4b38a5a68e7a84d2;

  // marker fields
  localparam int SEARCH_BITS  = 64;
  localparam int LANE_ID_LSB  = 130;
  localparam int LANE_ID2_LSB = 140;
  localparam int STATE_LSB    = 150;
  localparam int STATE2_LSB   = 190;
  localparam logic [25:0] MARKER_FIXED_GROUPS = 26'b11_1000_0000_0001_1111_1111_1111;

  localparam logic [30:0] SCRAMBLER_SEED = 31'h7fff_ffff;

  // ------------------------------------------------------------------ PRBS31
  // Returns {state after, keystream}: the keystream is the next 256 bits of
  // k[n] = k[n-31] ^ k[n-28], with state[i] = k[n-31+i].
  function automatic logic [PRBS_BITS+WORD_BITS-1:0] prbs31_advance(input logic [PRBS_BITS-1:0] state);
    logic [PRBS_BITS+WORD_BITS-1:0] bits;
    bits[PRBS_BITS-1:0] = state;
    for (int n = PRBS_BITS; n < PRBS_BITS + WORD_BITS; n++) begin
      bits[n] = bits[n-31] ^ bits[n-28];
    end
    return {bits[PRBS_BITS+WORD_BITS-1 -: PRBS_BITS], bits[PRBS_BITS+WORD_BITS-1:PRBS_BITS]};
  endfunction

  // ------------------------------------------------------------------ group compare
  // One bit a ten-bit group (group 25 holds bits 255:250) that differs.
  function automatic logic [GROUPS-1:0] group_differs(input logic [255:0] word, input logic [255:0] pattern);
    logic [255:0] diff;
    logic [GROUPS-1:0] result;
    diff = word ^ pattern;
    for (int g = 0; g < GROUPS - 1; g++) begin
      result[g] = |diff[10*g +: 10];
    end
    result[GROUPS-1] = |diff[255:250];
    return result;
  endfunction

endpackage
