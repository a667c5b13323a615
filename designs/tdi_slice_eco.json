{
  "top": "tdi_slice",
  "files": [
    "build/eco/src/rtl/tdi_pkg.sv",
    "build/eco/src/rtl/tdi_clock_gate.sv",
    "build/eco/src/rtl/tdi_rf_128x64.sv",
    "build/eco/src/rtl/tdi_steering.sv",
    "build/eco/src/rtl/tdi_sum_port.sv",
    "build/eco/src/rtl/tdi_forward.sv",
    "build/eco/src/rtl/tdi_merge.sv",
    "build/eco/src/rtl/tdi_compander.sv",
    "build/eco/src/rtl/tdi_knee_config.sv",
    "build/eco/src/rtl/tdi_line_control.sv",
    "build/eco/src/rtl/tdi_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "heather_tdi_tb",
    "files": [
      "build/eco/src/rtl/tdi_sync.sv",
      "build/eco/src/rtl/tdi_reset_sync.sv",
      "build/eco/src/rtl/tdi_delay_line.sv",
      "build/eco/src/rtl/tdi_ram_256x64.sv",
      "build/eco/src/rtl/tdi_calibration.sv",
      "build/eco/src/rtl/tdi_decoder.sv",
      "build/eco/src/rtl/tdi_line_timing.sv",
      "build/eco/src/rtl/tdi_gather.sv",
      "build/eco/src/rtl/tdi_link_fifo.sv",
      "build/eco/src/rtl/tdi_reset_control.sv",
      "build/eco/src/rtl/tdi_status.sv",
      "build/eco/src/rtl/heather_tdi.sv",
      "build/eco/src/tb/models/fakeram_256x64.v",
      "build/eco/src/tb/tdi_bench_pkg.sv",
      "build/eco/src/tb/heather_tdi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "instance": "dut.u_slice0",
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
  "model": "build/eco/src/model/tdi_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdi_slice/config.mk",
    "sdc": [
      "constraints/tdi_slice_func.sdc"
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
