{
  "top": "mdp",
  "files": [
    "rtl/mdp_async_fifo.sv",
    "rtl/mdp_clock_gate.sv",
    "rtl/mdp_issue.sv",
    "rtl/mdp_lfst.sv",
    "rtl/mdp_link_state.sv",
    "rtl/mdp_lq.sv",
    "rtl/mdp_lq_entry.sv",
    "rtl/mdp_lq_ram.sv",
    "rtl/mdp_predict.sv",
    "rtl/mdp_ram_1p_256x64.sv",
    "rtl/mdp_ram_1r1w_128x64.sv",
    "rtl/mdp_region.sv",
    "rtl/mdp_reset_sync.sv",
    "rtl/mdp_ssit.sv",
    "rtl/mdp_sync.sv",
    "rtl/mdp_train.sv",
    "rtl/mdp_uncore.sv",
    "rtl/mdp_violation.sv",
    "rtl/mdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9372,
      "target_ns": 0.9372
    },
    {
      "port": "clk_uncore",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_uncore_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdp_tb",
    "files": [
      "tb/mdp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=smoke",
      "+case=random_1",
      "+case=random_2",
      "+case=workload",
      "+case=violations",
      "+case=lqfull",
      "+case=flush",
      "+case=predict",
      "+case=config",
      "+case=core_reset",
      "+case=uncore_reset",
      "+case=hoist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/reference/mdp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mdp_func.sdc"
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
