{
  "top": "tdi_slice",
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
    "rtl/tdi_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6666,
      "target_ns": 0.6666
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
      "rtl/heather_tdi.sv",
      "tb/models/fakeram_256x64.v",
      "tb/tdi_bench_pkg.sv",
      "tb/heather_tdi_tb.sv"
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
  "model": "model/tdi_model.py",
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
