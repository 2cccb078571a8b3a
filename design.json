{
  "top": "cpc",
  "files": [
    "rtl/cpc_clock_gate.sv",
    "rtl/cpc_revision.sv",
    "rtl/cpc_sram_256x128.sv",
    "rtl/cpc_sram_256x64.sv",
    "rtl/cpc_regs.sv",
    "rtl/cpc_ingest.sv",
    "rtl/cpc_mac_column.sv",
    "rtl/cpc_mac_array.sv",
    "rtl/cpc_window.sv",
    "rtl/cpc_sequencer.sv",
    "rtl/cpc_head.sv",
    "rtl/cpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cpc_tb",
    "files": [
      "tb/cpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=axi +seed=2",
      "+test=framing +seed=3",
      "+test=enable +seed=4",
      "+test=enable_race +seed=8",
      "+test=core_reset +seed=5",
      "+test=last_pass +seed=9",
      "+test=cfg_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=halt +seed=10",
      "+test=halt_resets +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
