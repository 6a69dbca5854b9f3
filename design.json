{
  "top": "wpc",
  "files": [
    "rtl/wpc_sync.sv",
    "rtl/wpc_reset_sync.sv",
    "rtl/wpc_clock_gate.sv",
    "rtl/wpc_clock_mux.sv",
    "rtl/wpc_clock_ctrl.sv",
    "rtl/wpc_format_port.sv",
    "rtl/wpc_window.sv",
    "rtl/wpc_sram.sv",
    "rtl/wpc_shaper.sv",
    "rtl/wpc_drive_port.sv",
    "rtl/wpc_adapt.sv",
    "rtl/wpc_wr_control.sv",
    "rtl/wpc_readback_port.sv",
    "rtl/wpc_measure.sv",
    "rtl/wpc_meas_fifo.sv",
    "rtl/wpc_cfg_to_rww.sv",
    "rtl/wpc_status_to_cfg.sv",
    "rtl/wpc_host.sv",
    "rtl/wpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wr",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "clk_cfg",
      "period_ns": 24.242,
      "target_ns": 24.242
    },
    {
      "port": "clk_rww",
      "period_ns": 12.004,
      "target_ns": 12.004
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_wr_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rww_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wpc_tb",
    "files": [
      "model/wpc_model.sv",
      "tb/wpc_sram_model.sv",
      "tb/wpc_bench_pkg.sv",
      "tb/wpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=saturation +seed=3",
      "+test=adapt +seed=4",
      "+test=resets +seed=5",
      "+test=rww_stop +seed=6",
      "+test=lock +seed=7",
      "+test=collide +seed=8",
      "+test=setcount +seed=9",
      "+test=registers +seed=10",
      "+test=resets_shift +seed=11",
      "+test=capture +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wpc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/wpc_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_per_track_mbps",
    "claimed": 82.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}