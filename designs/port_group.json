{
  "top": "port_group",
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
    "rtl/port_group.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/middle_switch.v",
      "rtl/middle_stage.v",
      "rtl/free_queue.v",
      "rtl/report_lanes.v",
      "rtl/config_decoder.v",
      "rtl/xbar.v",
      "model/xbar_model.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=read_four",
      "+test=back_to_back",
      "+test=reset",
      "+test=framing",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/port_group/setup.tcl", "sdc": ["constraints/port_group_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
