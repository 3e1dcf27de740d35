{
  "top": "classifier",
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
    "rtl/field_tree.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x256.sv",
    "rtl/rule_hash.sv",
    "rtl/key_input.sv",
    "rtl/lookup_delay.sv",
    "rtl/payload_stages.sv",
    "rtl/ring_node.sv",
    "rtl/command_core.sv",
    "rtl/rule_unit.sv",
    "rtl/classifier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "classifier_tb",
    "files": [
      "model/classifier_model.sv",
      "tb/classifier_tb.sv"
    ],
    "inc": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lookup",
      "+test=writes",
      "+test=ecc",
      "+test=bist +bist_fault=u_field_2.u_level3_bank0.u_sram_low,u_field_0.u_level2,u_field_0.u_level3_bank0.u_sram_low +bist_coupling=u_field_1.u_level2 +bist_disturb=u_level2,u_sram_low,u_sram_high,u_rule_ram0,u_rule_ram1,u_rule_ram2,u_rule_ram3",
      "+test=edges",
      "+test=core_reset",
      "+test=core_reset_snapshot",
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
    "field_tree",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/classifier_1g2/config.mk",
    "sdc": [
      "constraints/classifier_1g2/func.sdc"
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
