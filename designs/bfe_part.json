{
  "top": "bfe_part",
  "files": [
    "rtl/bfe_pkg.sv",
    "rtl/bfe_clock_gate.sv",
    "rtl/bfe_tie_low.sv",
    "rtl/bfe_secded_dec64.sv",
    "rtl/bfe_secded_dec128.sv",
    "rtl/bfe_sram_256x64.sv",
    "rtl/bfe_sram_256x128.sv",
    "rtl/bfe_part_hash.sv",
    "rtl/bfe_isid_way.sv",
    "rtl/bfe_isid_select.sv",
    "rtl/bfe_bmac_way.sv",
    "rtl/bfe_bmac_select.sv",
    "rtl/bfe_ect.sv",
    "rtl/bfe_table_port.sv",
    "rtl/bfe_result.sv",
    "rtl/bfe_part.sv"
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
    "sync": true
  },
  "bench": {
    "top": "bfe_tb",
    "files": [
      "rtl/bfe_sync.sv",
      "rtl/bfe_reset_dist.sv",
      "rtl/bfe_pipe_port.sv",
      "rtl/bfe_spine.sv",
      "rtl/bfe_secded_enc64.sv",
      "rtl/bfe_secded_enc128.sv",
      "rtl/bfe_cfg_decoder.sv",
      "rtl/bfe_readback_merge.sv",
      "rtl/bfe_counters.sv",
      "rtl/bfe_top.sv",
      "model/bfe_model.sv",
      "tb/bfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 3,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=lookup",
      "+test=readback",
      "+test=ecc",
      "+test=workload",
      "+test=busy",
      "+test=ordering",
      "+test=drain",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=failover"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/bfe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfe_part_func.sdc"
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
