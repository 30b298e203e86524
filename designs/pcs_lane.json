{
  "top": "pcs_lane",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/pcs_sync_bit.sv",
    "rtl/pcs_reset_sync.sv",
    "rtl/lane_toggle_sync.sv",
    "rtl/lane_stat_counter.sv",
    "rtl/lane_beat_fifo.sv",
    "rtl/lane_tx_fifo.sv",
    "rtl/lane_gearbox.sv",
    "rtl/lane_rx_align.sv",
    "rtl/lane_rx_monitor.sv",
    "rtl/lane_rx_fifo.sv",
    "rtl/pcs_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_tx_rst",
      "active": "high",
      "sync": true
    },
    {
      "port": "tx_rst",
      "active": "high",
      "sync": true
    },
    {
      "port": "core_rx_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "gaillardia_pcs_tb",
    "files": [
      "rtl/pcs_deskew_ram.sv",
      "rtl/pcs_deskew_lane.sv",
      "rtl/pcs_deskew.sv",
      "rtl/pcs_reorder_lane.sv",
      "rtl/pcs_reorder.sv",
      "rtl/pcs_striper.sv",
      "rtl/pcs_tx_start.sv",
      "rtl/pcs_regs.sv",
      "rtl/gaillardia_pcs.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "tb/pcs_tb_pkg.sv",
      "tb/pcs_tb_encoder.sv",
      "tb/pcs_tb_apb.sv",
      "tb/pcs_tb_lanes.sv",
      "tb/pcs_tb_tx_check.sv",
      "tb/pcs_tb_rx_check.sv",
      "tb/pcs_tb_start_check.sv",
      "tb/pcs_tb_vectors.sv",
      "tb/gaillardia_pcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=offsets +seed=2",
      "+test=reset_core +seed=3 +then=start_phase",
      "+test=reset_tx +seed=4",
      "+test=reset_rx +seed=5",
      "+test=reset_held +seed=6",
      "+test=gaps +seed=7",
      "+test=skew +seed=8",
      "+test=errors +seed=11 +then=ppm",
      "+test=review +seed=1",
      "+test=lane_id_copies +seed=12",
      "+test=tx_restart_latency +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcs_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_lane/config.mk",
    "sdc": [
      "constraints/pcs_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
