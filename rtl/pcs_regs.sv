// ============================================================================
// pcs_regs.sv : APB registers and their clock-domain crossings
// ============================================================================

module pcs_regs #(
  parameter int DESKEW_DEPTH = 128
) (
  input  logic              apb_clk,
  input  logic              apb_rst,

  // APB
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // raw reset pins
  input  logic              core_rst_n,
  input  logic              tx_rst_n,
  input  logic [3:0]        rx_rst_n,

  // configuration and clears, held in apb_clk
  output logic [12:0]       cfg_interval,
  output logic [7:0]        cfg_lane_map,
  output logic [3:0]        cfg_prbs_tx,
  output logic [3:0]        cfg_prbs_rx,
  output logic              cfg_toggle,
  output logic              cfg_in_reset,
  output logic [3:0][4:0]   clr_toggle,
  output logic              deskew_clear_toggle,

  // partition status, published with toggles
  input  logic [3:0]        tx_stat_toggle,
  input  logic [3:0][31:0]  tx_stat_idle_count,
  input  logic [3:0]        tx_in_reset,
  input  logic [3:0]        rx_stat_toggle,
  input  logic [3:0]        rx_stat_locked,
  input  logic [3:0][1:0]   rx_stat_lane_id,
  input  logic [3:0][31:0]  rx_stat_symbol_errors,
  input  logic [3:0][31:0]  rx_stat_prbs_errors,
  input  logic [3:0][31:0]  rx_stat_idle_count,
  input  logic [3:0][31:0]  rx_stat_lock_losses,
  input  logic [3:0]        rx_in_reset,

  // core_clk status
  input  logic              deskew_stat_toggle,
  input  logic [31:0]       deskew_stat_errors,
  input  logic              aligned
);

  localparam logic [31:0] ID_VALUE = 32'h4750_0100;

  // An interval of 85v words must exceed twice the deskew depth.
  localparam logic [12:0] SMALLEST_INTERVAL = 13'((2 * DESKEW_DEPTH) / 85 + 1);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic       core_pin_sync;
  logic       tx_pin_sync;
  logic [3:0] rx_pin_sync;
  logic [3:0] tx_in_reset_sync;
  logic [3:0] rx_in_reset_sync;
  logic [3:0] tx_toggle_sync;
  logic [3:0] rx_toggle_sync;
  logic       deskew_toggle_sync;
  logic       aligned_sync;

  pcs_sync_bit u_core_pin_sync (
    .clk      (apb_clk),
    .rst      (apb_rst),
    .data_in  (core_rst_n),
    .data_out (core_pin_sync)
  );

  pcs_sync_bit u_tx_pin_sync (
    .clk      (apb_clk),
    .rst      (apb_rst),
    .data_in  (tx_rst_n),
    .data_out (tx_pin_sync)
  );

  pcs_sync_bit u_deskew_toggle_sync (
    .clk      (apb_clk),
    .rst      (apb_rst),
    .data_in  (deskew_stat_toggle),
    .data_out (deskew_toggle_sync)
  );

  pcs_sync_bit u_aligned_sync (
    .clk      (apb_clk),
    .rst      (apb_rst),
    .data_in  (aligned),
    .data_out (aligned_sync)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_sync
    pcs_sync_bit u_rx_pin_sync (
      .clk      (apb_clk),
      .rst      (apb_rst),
      .data_in  (rx_rst_n[lane]),
      .data_out (rx_pin_sync[lane])
    );

    pcs_sync_bit u_tx_in_reset_sync (
      .clk      (apb_clk),
      .rst      (apb_rst),
      .data_in  (tx_in_reset[lane]),
      .data_out (tx_in_reset_sync[lane])
    );

    pcs_sync_bit u_rx_in_reset_sync (
      .clk      (apb_clk),
      .rst      (apb_rst),
      .data_in  (rx_in_reset[lane]),
      .data_out (rx_in_reset_sync[lane])
    );

    pcs_sync_bit u_tx_toggle_sync (
      .clk      (apb_clk),
      .rst      (apb_rst),
      .data_in  (tx_stat_toggle[lane]),
      .data_out (tx_toggle_sync[lane])
    );

    pcs_sync_bit u_rx_toggle_sync (
      .clk      (apb_clk),
      .rst      (apb_rst),
      .data_in  (rx_stat_toggle[lane]),
      .data_out (rx_toggle_sync[lane])
    );
  end

  // reset state of each domain
  logic       core_in_reset;
  logic       tx_unit_in_reset;
  logic [3:0] rx_unit_in_reset;

  assign core_in_reset    = ~core_pin_sync;
  assign tx_unit_in_reset = ~core_pin_sync | ~tx_pin_sync | (|tx_in_reset_sync);
  assign rx_unit_in_reset = {4{~core_pin_sync}} | ~rx_pin_sync | rx_in_reset_sync;

  // ==========================================================================
  // Snapshots
  // ==========================================================================
  // Each snapshot is taken one cycle after its toggle has been synchronised,
  // while the source still holds the data.
  logic [3:0]        tx_toggle_seen_q;
  logic [3:0]        rx_toggle_seen_q;
  logic              deskew_toggle_seen_q;
  logic [3:0][31:0]  tx_idle_q;
  logic [3:0]        rx_locked_q;
  logic [3:0][1:0]   rx_lane_id_q;
  logic [3:0][31:0]  rx_symbol_errors_q;
  logic [3:0][31:0]  rx_prbs_errors_q;
  logic [3:0][31:0]  rx_idle_q;
  logic [3:0][31:0]  rx_lock_losses_q;
  logic [31:0]       deskew_errors_q;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      tx_toggle_seen_q     <= 4'd0;
      rx_toggle_seen_q     <= 4'd0;
      deskew_toggle_seen_q <= 1'b0;
      tx_idle_q            <= '0;
      rx_locked_q          <= 4'd0;
      rx_lane_id_q         <= '0;
      rx_symbol_errors_q   <= '0;
      rx_prbs_errors_q     <= '0;
      rx_idle_q            <= '0;
      rx_lock_losses_q     <= '0;
      deskew_errors_q      <= 32'd0;
    end else begin
      tx_toggle_seen_q     <= tx_toggle_sync;
      rx_toggle_seen_q     <= rx_toggle_sync;
      deskew_toggle_seen_q <= deskew_toggle_sync;
      for (int lane = 0; lane < 4; lane++) begin
        if (tx_toggle_sync[lane] != tx_toggle_seen_q[lane]) begin
          tx_idle_q[lane] <= tx_stat_idle_count[lane];
        end
        if (rx_toggle_sync[lane] != rx_toggle_seen_q[lane]) begin
          rx_locked_q[lane]        <= rx_stat_locked[lane];
          rx_lane_id_q[lane]       <= rx_stat_lane_id[lane];
          rx_symbol_errors_q[lane] <= rx_stat_symbol_errors[lane];
          rx_prbs_errors_q[lane]   <= rx_stat_prbs_errors[lane];
          rx_idle_q[lane]          <= rx_stat_idle_count[lane];
          rx_lock_losses_q[lane]   <= rx_stat_lock_losses[lane];
        end
      end
      if (deskew_toggle_sync != deskew_toggle_seen_q) begin
        deskew_errors_q <= deskew_stat_errors;
      end
    end
  end

  // A snapshot taken before a reset of its domain reads as zero until the
  // first renewal after that reset. Each flag is cleared while the register
  // block sees the domain in reset, so no count or status from before the
  // reset is returned once the domain runs again.
  logic [3:0] tx_renewed_q;
  logic [3:0] rx_renewed_q;
  logic       deskew_renewed_q;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      tx_renewed_q     <= 4'd0;
      rx_renewed_q     <= 4'd0;
      deskew_renewed_q <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (tx_unit_in_reset) begin
          tx_renewed_q[lane] <= 1'b0;
        end else if (tx_toggle_sync[lane] != tx_toggle_seen_q[lane]) begin
          tx_renewed_q[lane] <= 1'b1;
        end
        if (rx_unit_in_reset[lane]) begin
          rx_renewed_q[lane] <= 1'b0;
        end else if (rx_toggle_sync[lane] != rx_toggle_seen_q[lane]) begin
          rx_renewed_q[lane] <= 1'b1;
        end
      end
      if (core_in_reset) begin
        deskew_renewed_q <= 1'b0;
      end else if (deskew_toggle_sync != deskew_toggle_seen_q) begin
        deskew_renewed_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic        access_start;
  logic        word_address;
  logic        select_id;
  logic        select_interval;
  logic        select_lane_map;
  logic        select_prbs;
  logic        select_status;
  logic        select_reset_status;
  logic        select_deskew;
  logic        select_counter;
  logic [1:0]  counter_lane;
  logic [2:0]  counter_index;
  logic        lane_map_valid;
  logic        refused;
  logic        counter_renewed;
  logic [31:0] read_value;
  logic [31:0] read_fresh;

  assign access_start = apb_psel & apb_penable & ~apb_pready;
  assign word_address = apb_paddr[1:0] == 2'b00;

  assign select_id           = word_address & (apb_paddr[11:2] == 10'h000);
  assign select_interval     = word_address & (apb_paddr[11:2] == 10'h001);
  assign select_lane_map     = word_address & (apb_paddr[11:2] == 10'h002);
  assign select_prbs         = word_address & (apb_paddr[11:2] == 10'h003);
  assign select_status       = word_address & (apb_paddr[11:2] == 10'h004);
  assign select_reset_status = word_address & (apb_paddr[11:2] == 10'h005);
  assign select_deskew       = word_address & (apb_paddr[11:2] == 10'h006);
  assign select_counter      = word_address & (apb_paddr[11:7] == 5'b00010) & (apb_paddr[4:2] <= 3'd4);

  assign counter_lane  = apb_paddr[6:5];
  assign counter_index = apb_paddr[4:2];

  assign counter_renewed = (counter_index == 3'd4) ? tx_renewed_q[counter_lane] : rx_renewed_q[counter_lane];

  // A lane map is a permutation when every logical lane appears once.
  always_comb begin
    logic [3:0] seen;
    seen = 4'd0;
    for (int phys = 0; phys < 4; phys++) begin
      seen[apb_pwdata[2*phys +: 2]] = 1'b1;
    end
    lane_map_valid = &seen;
  end

  always_comb begin
    refused = 1'b1;
    if (select_id | select_status | select_reset_status) begin
      refused = apb_pwrite;
    end else if (select_interval) begin
      refused = apb_pwrite & (apb_pwdata[12:0] < SMALLEST_INTERVAL);
    end else if (select_lane_map) begin
      refused = apb_pwrite & ~lane_map_valid;
    end else if (select_prbs) begin
      refused = 1'b0;
    end else if (select_deskew) begin
      refused = core_in_reset;
    end else if (select_counter) begin
      refused = (counter_index == 3'd4) ? tx_unit_in_reset : rx_unit_in_reset[counter_lane];
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = ID_VALUE;
    end else if (select_interval) begin
      read_value = {19'd0, cfg_interval};
    end else if (select_lane_map) begin
      read_value = {24'd0, cfg_lane_map};
    end else if (select_prbs) begin
      read_value = {24'd0, cfg_prbs_rx, cfg_prbs_tx};
    end else if (select_status) begin
      read_value[3:0] = rx_locked_q & ~rx_unit_in_reset;
      read_value[4]   = aligned_sync;
      for (int lane = 0; lane < 4; lane++) begin
        read_value[8 + 2*lane +: 2] = rx_lane_id_q[lane] & {2{~rx_unit_in_reset[lane]}};
      end
    end else if (select_reset_status) begin
      read_value[0]   = core_in_reset;
      read_value[1]   = tx_unit_in_reset;
      read_value[5:2] = rx_unit_in_reset;
    end else if (select_deskew) begin
      read_value = deskew_errors_q;
    end else if (select_counter) begin
      case (counter_index)
        3'd0:    read_value = rx_symbol_errors_q[counter_lane];
        3'd1:    read_value = rx_prbs_errors_q[counter_lane];
        3'd2:    read_value = rx_idle_q[counter_lane];
        3'd3:    read_value = rx_lock_losses_q[counter_lane];
        default: read_value = tx_idle_q[counter_lane];
      endcase
    end
  end

  // Bits of a snapshot that its domain's reset has made stale, found from
  // the renewal flags above. The read data register takes them as zero.
  always_comb begin
    read_fresh = '1;
    if (select_status) begin
      read_fresh[3:0] = rx_renewed_q;
      for (int lane = 0; lane < 4; lane++) begin
        read_fresh[8 + 2*lane +: 2] = {2{rx_renewed_q[lane]}};
      end
    end else if (select_deskew) begin
      read_fresh = {32{deskew_renewed_q}};
    end else if (select_counter) begin
      read_fresh = {32{counter_renewed}};
    end
  end

  // ==========================================================================
  // Access, one wait state
  // ==========================================================================
  logic write_now;

  // The read data register's next value, and the stale bits masked behind
  // it.
  logic [31:0] read_next;

  assign write_now = access_start & apb_pwrite & ~refused;
  assign read_next = apb_rst ? 32'd0 : (access_start & ~apb_pwrite & ~refused) ? read_value : 32'd0;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= access_start;
      apb_pslverr <= access_start & refused;
      apb_prdata  <= read_next & read_fresh;
    end
  end

  // ==========================================================================
  // Configuration and counter clears
  // ==========================================================================
  // cfg_toggle flips every cycle, and the held values change only on the
  // edges that write them, so a domain that leaves reset takes the held
  // configuration within two cycles. In reset every toggle flips once on
  // entry, so every domain takes the reset configuration and clears its
  // counters, and then rests at zero. The entry is found from the reset
  // itself, one cycle late, which also gives the toggles a value after
  // power-up.
  logic apb_rst_q;
  logic reset_entry;

  always_ff @(posedge apb_clk) begin
    apb_rst_q <= apb_rst;
  end

  assign reset_entry = apb_rst & ~apb_rst_q;

  // The striper, which needs a configuration to start, takes the reset
  // values as constants while this level is high. No toggle runs in reset.
  assign cfg_in_reset = apb_rst_q;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      cfg_toggle          <= reset_entry & ~cfg_toggle;
      clr_toggle          <= reset_entry ? ~clr_toggle : '0;
      deskew_clear_toggle <= reset_entry & ~deskew_clear_toggle;
    end else begin
      cfg_toggle <= ~cfg_toggle;
      if (write_now & select_deskew) begin
        deskew_clear_toggle <= ~deskew_clear_toggle;
      end
      if (write_now & select_counter) begin
        clr_toggle[counter_lane] <= clr_toggle[counter_lane] ^ 5'(5'd1 << counter_index);
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      cfg_interval <= 13'd512;
      cfg_lane_map <= 8'he4;
      cfg_prbs_tx  <= 4'd0;
      cfg_prbs_rx  <= 4'd0;
    end else begin
      if (write_now & select_interval) begin
        cfg_interval <= apb_pwdata[12:0];
      end
      if (write_now & select_lane_map) begin
        cfg_lane_map <= apb_pwdata[7:0];
      end
      if (write_now & select_prbs) begin
        cfg_prbs_tx <= apb_pwdata[3:0];
        cfg_prbs_rx <= apb_pwdata[7:4];
      end
    end
  end

endmodule
