{
  "top": "xbar",
  "files": [
    "rtl/clock_gate.v",
    "rtl/bank_ram.v",
    "rtl/phase_counter.v",
    "rtl/rotator.v",
    "rtl/input_switch.v",
    "rtl/output_stage.v",
    "rtl/bank_allocator.v",
    "rtl/prefetch_fifo.v",
    "rtl/bank_channel.v",
    "rtl/port_group.v",
    "rtl/middle_switch.v",
    "rtl/middle_stage.v",
    "rtl/free_queue.v",
    "rtl/report_lanes.v",
    "rtl/config_decoder.v",
    "rtl/xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_tb",
    "files": [
      "model/xbar_model.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=read_four",
      "+test=back_to_back",
      "+test=reset",
      "+test=framing",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=turnaround"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_model.sv",
  "macros": [
    "fakeram_256x128",
    "port_group",
    "middle_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar/setup.tcl",
    "sdc": [
      "constraints/xbar_func.sdc"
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
