{
  "top": "fabric_router",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_revision.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_clock_mux.sv",
    "rtl/rtr_reset_pipe.sv",
    "rtl/rtr_sram_2p.sv",
    "rtl/rtr_input_unit.sv",
    "rtl/rtr_admission.sv",
    "rtl/rtr_buffer_manager.sv",
    "rtl/rtr_switch_age.sv",
    "rtl/rtr_switch_allocator.sv",
    "rtl/rtr_output_unit.sv",
    "rtl/rtr_crossbar.sv",
    "rtl/rtr_switch.sv",
    "rtl/rtr_ahb_regs.sv",
    "rtl/fabric_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fabric_router_tb",
    "files": [
      "tb/fabric_router_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=dwrr",
      "+test=age",
      "+test=admission",
      "+test=discard",
      "+test=ahb",
      "+test=reset",
      "+test=random",
      "+test=single",
      "+test=twin_loop",
      "+test=route_lock"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rtr_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fabric_router.sdc"
    ]
  },
  "goal": {
    "figure": "port_slots_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
