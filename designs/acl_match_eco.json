{
  "top": "acl_match",
  "files": [
    "build/eco/source/rtl/acl_clock_gate.sv",
    "build/eco/source/rtl/acl_slice_ram.sv",
    "build/eco/source/rtl/acl_match_engine.sv",
    "build/eco/source/rtl/acl_match_write.sv",
    "build/eco/source/rtl/acl_match_encoder.sv",
    "build/eco/source/rtl/acl_match_priority16.sv",
    "build/eco/source/rtl/acl_match_valid.sv",
    "build/eco/source/rtl/acl_match.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bosna_acl_tb",
    "files": [
      "build/eco/source/rtl/acl_sync.sv",
      "build/eco/source/rtl/acl_range_entry.sv",
      "build/eco/source/rtl/acl_range_table.sv",
      "build/eco/source/rtl/acl_renc.sv",
      "build/eco/source/rtl/acl_action_ram.sv",
      "build/eco/source/rtl/acl_apb_slave.sv",
      "build/eco/source/rtl/acl_bridge.sv",
      "build/eco/source/rtl/acl_action_engine.sv",
      "build/eco/source/rtl/acl_rank_merge.sv",
      "build/eco/source/rtl/bosna_acl.sv",
      "build/eco/source/sim/fakeram_256x128.sv",
      "build/eco/source/tb/bosna_acl_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle_updates",
      "+test=busy_start",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=range_edges",
      "+test=range_tables",
      "+test=ranks",
      "+test=rule_fill",
      "+test=core_reset +pclk_ns=10.03",
      "+test=apb_reset +pclk_ns=9.97"
    ],
    "instance": "dut.u_match0"
  },
  "spec": "build/eco/source/doc/interface.rst",
  "model": "build/eco/source/model/acl_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "sim/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_match/config.mk",
    "sdc": [
      "constraints/acl_match.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Ingredients to enhance the performance of two-stage TCAM-based packet classifiers in internet of things: greedy layering, bit auctioning and range encoding"
    ]
  }
}
