{
  "top": "normanby_arb",
  "files": [
    "build/eco/src/rtl/arb_pkg.sv",
    "build/eco/src/rtl/arb_sync.sv",
    "build/eco/src/rtl/arb_reset_sync.sv",
    "build/eco/src/rtl/arb_ram_32x46.sv",
    "build/eco/src/rtl/arb_clock_gate.sv",
    "build/eco/src/rtl/arb_clock_switch.sv",
    "build/eco/src/rtl/arb_clock_mux.sv",
    "build/eco/src/rtl/arb_clock_controller.sv",
    "build/eco/src/rtl/arb_fifo_write.sv",
    "build/eco/src/rtl/arb_fifo_read.sv",
    "build/eco/src/rtl/arb_lane.sv",
    "build/eco/src/rtl/arb_age_picker.sv",
    "build/eco/src/rtl/arb_queue.sv",
    "build/eco/src/rtl/arb_direction.sv",
    "build/eco/src/rtl/arb_egress.sv",
    "build/eco/src/rtl/arb_refresh.sv",
    "build/eco/src/rtl/arb_pc.sv",
    "build/eco/src/rtl/arb_regs.sv",
    "build/eco/src/rtl/normanby_arb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dfi",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dfi_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "normanby_arb_tb",
    "files": [
      "build/eco/src/tb/arb_ref_model.sv",
      "build/eco/src/tb/normanby_arb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=stalls",
      "+test=starvation",
      "+test=refresh",
      "+test=fullqueue",
      "+test=parity",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=random +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/arb_ref_model.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
