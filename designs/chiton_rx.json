{
  "top": "chiton_rx",
  "files": [
    "rtl/cell_sync.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/rx_mbist.sv",
    "rtl/rx_input.sv",
    "rtl/rx_deskew.sv",
    "rtl/rx_gate.sv",
    "rtl/rx_sine_table.sv",
    "rtl/rx_nco.sv",
    "rtl/rx_mixer.sv",
    "rtl/rx_halfband.sv",
    "rtl/rx_accum.sv",
    "rtl/rx_boxcar.sv",
    "rtl/chiton_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chiton_tb",
    "files": [
      "rtl/top_reset.sv",
      "rtl/top_axil.sv",
      "rtl/top_regs.sv",
      "rtl/top_timing.sv",
      "rtl/top_merge.sv",
      "rtl/top_pass_bus.sv",
      "rtl/top_mbist.sv",
      "rtl/top_tap.sv",
      "rtl/chiton_top.sv",
      "model/chiton_model_pkg.sv",
      "tb/chiton_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "instance": "dut.u_rx3",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=mbist",
      "+test=longest",
      "+test=shortest",
      "+test=windows",
      "+test=triggers",
      "+test=stall",
      "+test=deskew",
      "+test=reenable",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chiton_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chiton_rx/config.mk",
    "sdc": [
      "constraints/chiton_rx/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}