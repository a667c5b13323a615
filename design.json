{
  "top": "heather_tdi",
  "files": [
    "rtl/tdi_pkg.sv",
    "rtl/tdi_clock_gate.sv",
    "rtl/tdi_rf_128x64.sv",
    "rtl/tdi_steering.sv",
    "rtl/tdi_sum_port.sv",
    "rtl/tdi_forward.sv",
    "rtl/tdi_merge.sv",
    "rtl/tdi_compander.sv",
    "rtl/tdi_knee_config.sv",
    "rtl/tdi_line_control.sv",
    "rtl/tdi_slice.sv",
    "rtl/tdi_sync.sv",
    "rtl/tdi_reset_sync.sv",
    "rtl/tdi_delay_line.sv",
    "rtl/tdi_ram_256x64.sv",
    "rtl/tdi_calibration.sv",
    "rtl/tdi_decoder.sv",
    "rtl/tdi_line_timing.sv",
    "rtl/tdi_gather.sv",
    "rtl/tdi_link_fifo.sv",
    "rtl/tdi_reset_control.sv",
    "rtl/tdi_status.sv",
    "rtl/heather_tdi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "heather_tdi_tb",
    "files": [
      "tb/tdi_bench_pkg.sv",
      "tb/heather_tdi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=mask",
      "+test=orders",
      "+test=knees",
      "+test=calibration",
      "+test=strobe",
      "+test=lines",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_both",
      "+test=clip"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tdi_model.py",
  "macros": [
    "tdi_slice",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/heather_tdi/config.mk",
    "sdc": [
      "constraints/heather_tdi_func.sdc"
    ]
  },
  "goal": {
    "figure": "line_time_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
