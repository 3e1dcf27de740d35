{
  "top": "field_tree",
  "files": [
    "rtl/classifier_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/mem_bist.sv",
    "rtl/field_child.sv",
    "rtl/field_level3_bank.sv",
    "rtl/field_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "classifier_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/sram_256x256.sv",
      "rtl/rule_hash.sv",
      "rtl/key_input.sv",
      "rtl/lookup_delay.sv",
      "rtl/payload_stages.sv",
      "rtl/ring_node.sv",
      "rtl/command_core.sv",
      "rtl/rule_unit.sv",
      "rtl/classifier.sv",
      "model/classifier_model.sv",
      "tb/classifier_tb.sv"
    ],
    "inc": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "instance": "dut.u_field_0",
    "plusargs": [
      "+test=lookup",
      "+test=writes",
      "+test=ecc",
      "+test=bist +bist_fault=u_field_2.u_level3_bank0.u_sram_low,u_field_0.u_level2,u_field_0.u_level3_bank0.u_sram_low +bist_coupling=u_field_1.u_level2 +bist_disturb=u_level2,u_sram_low,u_sram_high,u_rule_ram0,u_rule_ram1,u_rule_ram2,u_rule_ram3",
      "+test=edges",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=handshake",
      "+test=workload",
      "+test=lookup +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/classifier_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/field_tree_1g2/config.mk",
    "sdc": [
      "constraints/field_tree_1g2/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
