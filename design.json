{
  "top": "normanby_arb",
  "files": [
    "rtl/arb_pkg.sv",
    "rtl/arb_sync.sv",
    "rtl/arb_reset_sync.sv",
    "rtl/arb_ram_32x46.sv",
    "rtl/arb_clock_gate.sv",
    "rtl/arb_clock_switch.sv",
    "rtl/arb_clock_mux.sv",
    "rtl/arb_clock_controller.sv",
    "rtl/arb_port_enable.sv",
    "rtl/arb_fifo_write.sv",
    "rtl/arb_fifo_read.sv",
    "rtl/arb_lane.sv",
    "rtl/arb_age_picker.sv",
    "rtl/arb_queue.sv",
    "rtl/arb_direction.sv",
    "rtl/arb_egress.sv",
    "rtl/arb_refresh.sv",
    "rtl/arb_pc.sv",
    "rtl/arb_regs.sv",
    "rtl/normanby_arb.sv"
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
      "tb/arb_ref_model.sv",
      "tb/normanby_arb_tb.sv"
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
  "model": "tb/arb_ref_model.sv",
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
