{
  "top": "bfe_top",
  "files": [
    "build/revb/rtl/bfe_pkg.sv",
    "build/revb/rtl/bfe_clock_gate.sv",
    "build/revb/rtl/bfe_tie_low.sv",
    "build/revb/rtl/bfe_secded_dec64.sv",
    "build/revb/rtl/bfe_secded_dec128.sv",
    "build/revb/rtl/bfe_sram_256x64.sv",
    "build/revb/rtl/bfe_sram_256x128.sv",
    "build/revb/rtl/bfe_part_hash.sv",
    "build/revb/rtl/bfe_isid_way.sv",
    "build/revb/rtl/bfe_isid_select.sv",
    "build/revb/rtl/bfe_bmac_way.sv",
    "build/revb/rtl/bfe_bmac_select.sv",
    "build/revb/rtl/bfe_ect.sv",
    "build/revb/rtl/bfe_table_port.sv",
    "build/revb/rtl/bfe_result.sv",
    "build/revb/rtl/bfe_part.sv",
    "build/revb/rtl/bfe_sync.sv",
    "build/revb/rtl/bfe_reset_dist.sv",
    "build/revb/rtl/bfe_pipe_port.sv",
    "build/revb/rtl/bfe_spine.sv",
    "build/revb/rtl/bfe_secded_enc64.sv",
    "build/revb/rtl/bfe_secded_enc128.sv",
    "build/revb/rtl/bfe_cfg_decoder.sv",
    "build/revb/rtl/bfe_readback_merge.sv",
    "build/revb/rtl/bfe_counters.sv",
    "build/revb/rtl/bfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bfe_tb",
    "files": [
      "model/bfe_model.sv",
      "tb/bfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=lookup +revision_b",
      "+test=readback +revision_b",
      "+test=ecc +revision_b",
      "+test=workload +revision_b",
      "+test=busy +revision_b",
      "+test=ordering +revision_b",
      "+test=drain +revision_b",
      "+test=reset +seed=1 +revision_b",
      "+test=reset +seed=2 +revision_b",
      "+test=random +seed=1 +revision_b",
      "+test=random +seed=2 +revision_b",
      "+test=failover +revision_b"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/bfe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "bfe_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
