{
  "top": "pcs_lane",
  "files": [
    "build/eco1/src/rtl/pcs_pkg.sv",
    "build/eco1/src/rtl/pcs_sync_bit.sv",
    "build/eco1/src/rtl/pcs_reset_sync.sv",
    "build/eco1/src/rtl/lane_toggle_sync.sv",
    "build/eco1/src/rtl/lane_stat_counter.sv",
    "build/eco1/src/rtl/lane_beat_fifo.sv",
    "build/eco1/src/rtl/lane_tx_fifo.sv",
    "build/eco1/src/rtl/lane_gearbox.sv",
    "build/eco1/src/rtl/lane_rx_align.sv",
    "build/eco1/src/rtl/lane_rx_monitor.sv",
    "build/eco1/src/rtl/lane_rx_fifo.sv",
    "build/eco1/src/rtl/pcs_lane.sv"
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
      "build/eco1/src/rtl/pcs_deskew_ram.sv",
      "build/eco1/src/rtl/pcs_deskew_lane.sv",
      "build/eco1/src/rtl/pcs_deskew.sv",
      "build/eco1/src/rtl/pcs_reorder_lane.sv",
      "build/eco1/src/rtl/pcs_reorder.sv",
      "build/eco1/src/rtl/pcs_striper.sv",
      "build/eco1/src/rtl/pcs_tx_start.sv",
      "build/eco1/src/rtl/pcs_regs.sv",
      "build/eco1/src/rtl/gaillardia_pcs.sv",
      "build/eco1/src/rtl/models/fakeregfile_128x64.sv",
      "build/eco1/src/tb/pcs_tb_pkg.sv",
      "build/eco1/src/tb/pcs_tb_encoder.sv",
      "build/eco1/src/tb/pcs_tb_apb.sv",
      "build/eco1/src/tb/pcs_tb_lanes.sv",
      "build/eco1/src/tb/pcs_tb_tx_check.sv",
      "build/eco1/src/tb/pcs_tb_rx_check.sv",
      "build/eco1/src/tb/pcs_tb_start_check.sv",
      "build/eco1/src/tb/pcs_tb_vectors.sv",
      "build/eco1/src/tb/gaillardia_pcs_tb.sv"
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
      "+test=reset_core +seed=3",
      "+test=reset_tx +seed=4",
      "+test=reset_rx +seed=5",
      "+test=reset_held +seed=6",
      "+test=gaps +seed=7",
      "+test=skew +seed=8",
      "+test=start_phase +seed=9",
      "+test=ppm +seed=10",
      "+test=errors +seed=11",
      "+test=review +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/pcs_model.py",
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
