{
  "top": "rsb",
  "files": [
    "rtl/rsb_sync.sv",
    "rtl/rsb_reset_sync.sv",
    "rtl/rsb_clock_gate.sv",
    "rtl/rsb_clock_mux.sv",
    "rtl/rsb_sram_2048x39.sv",
    "rtl/rsb_sram_256x64.sv",
    "rtl/rsb_bank_port.sv",
    "rtl/rsb_read_xbar.sv",
    "rtl/rsb_ingest.sv",
    "rtl/rsb_coeff_bank.sv",
    "rtl/rsb_realign_filter.sv",
    "rtl/rsb_realign.sv",
    "rtl/rsb_detector_port.sv",
    "rtl/rsb_slot_manager.sv",
    "rtl/rsb_bist.sv",
    "rtl/rsb_ring_node.sv",
    "rtl/rsb_regs.sv",
    "rtl/rsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsb_tb",
    "files": [
      "tb/rsb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commands +seed=1",
      "+test=commands +seed=2",
      "+test=offsets",
      "+test=phase",
      "+test=zone",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=bist",
      "+test=parity",
      "+test=abandon"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsb_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rsb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_align_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}