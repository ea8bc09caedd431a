{
  "top": "scoter_port",
  "files": [
    "rtl/scoter_pkg.sv",
    "rtl/scoter_clock_gate.sv",
    "rtl/scoter_bank.sv",
    "rtl/scoter_write_queue.sv",
    "rtl/scoter_head_window.sv",
    "rtl/scoter_credit_return.sv",
    "rtl/scoter_lane_select.sv",
    "rtl/scoter_refill_arbiter.sv",
    "rtl/scoter_input_unit.sv",
    "rtl/scoter_route.sv",
    "rtl/scoter_request_unit.sv",
    "rtl/scoter_output_unit.sv",
    "rtl/scoter_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "reset_in",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scoter_rtr_tb",
    "files": [
      "rtl/scoter_sync.sv",
      "rtl/scoter_alloc_candidate.sv",
      "rtl/scoter_alloc_input.sv",
      "rtl/scoter_alloc_output.sv",
      "rtl/scoter_alloc_rank.sv",
      "rtl/scoter_alloc_share.sv",
      "rtl/scoter_alloc_xbar.sv",
      "rtl/scoter_alloc.sv",
      "rtl/scoter_ahb_hclk.sv",
      "rtl/scoter_ahb_rclk.sv",
      "rtl/scoter_ahb.sv",
      "rtl/scoter_rtr.sv",
      "tb/scoter_tb_pkg.sv",
      "tb/scoter_rtr_tb.sv"
    ],
    "instance": "dut.u_port_n",
    "plusargs": [
      "+test=routes",
      "+test=random +seed=1",
      "+test=rrst +seed=1",
      "+test=hrst +seed=1",
      "+test=ahb +seed=1",
      "+test=latency",
      "+test=workload",
      "+test=bank",
      "+test=packets +seed=1",
      "+test=onevc +seed=1",
      "+test=blocking +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "model/scoter_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scoter_port/port.mk",
    "sdc": [
      "constraints/scoter_port.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}