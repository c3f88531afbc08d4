{
  "top": "roe_analyzer",
  "files": [
    "rtl/roe_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_regfile_64x64.sv",
    "rtl/ingress_mac.sv",
    "rtl/ingress_fifo.sv",
    "rtl/ingress_parser.sv",
    "rtl/reorder_manager.sv",
    "rtl/payload_store.sv",
    "rtl/control_word_store.sv",
    "rtl/playout.sv",
    "rtl/egress_fifo.sv",
    "rtl/egress_port.sv",
    "rtl/timebase.sv",
    "rtl/timing_checker.sv",
    "rtl/power_lanes.sv",
    "rtl/power_squarer.sv",
    "rtl/power_bins.sv",
    "rtl/fabric_registers.sv",
    "rtl/core_register_read.sv",
    "rtl/fabric_bridge.sv",
    "rtl/roe_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "mac_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "cpri_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cpri_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roe_analyzer_tb",
    "files": [
      "tb/packet_pkg.sv",
      "tb/roe_model_pkg.sv",
      "tb/roe_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reorder +seed=2",
      "+test=reorder +seed=12",
      "+test=ahead +seed=3",
      "+test=timing +seed=4",
      "+test=lock +seed=5",
      "+test=resets +seed=6",
      "+test=reset_phase +seed=7",
      "+test=ahb +seed=8",
      "+test=control +seed=9",
      "+test=latency +seed=10",
      "+test=latency +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/roe_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/roe_analyzer_func.sdc",
      "constraints/roe_analyzer_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
