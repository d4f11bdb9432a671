{
  "top": "murre_tfp",
  "files": [
    "rtl/tfp_reset_sync.sv",
    "rtl/tfp_clock_gate.sv",
    "rtl/tfp_sram_64x64.sv",
    "rtl/tfp_sram_256x64.sv",
    "rtl/tfp_hit_input.sv",
    "rtl/tfp_finder_block.sv",
    "rtl/tfp_finder_merge.sv",
    "rtl/tfp_finder_select.sv",
    "rtl/tfp_cluster_finder.sv",
    "rtl/tfp_cluster_store.sv",
    "rtl/tfp_stereo_matcher.sv",
    "rtl/tfp_builder_resolver.sv",
    "rtl/tfp_track_builder.sv",
    "rtl/tfp_track_output.sv",
    "rtl/tfp_axi_engine.sv",
    "rtl/tfp_axi_regs.sv",
    "rtl/murre_tfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "axi_aclk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "murre_tfp_tb",
    "files": [
      "tb/murre_tfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=normal +seed=1",
      "+test=ghost +seed=2",
      "+test=gates +seed=3",
      "+test=random +seed=4",
      "+test=framing +seed=5",
      "+test=overflow +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=mask +seed=9",
      "+test=store_full +seed=10",
      "+test=config +seed=11",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/murre_tfp.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
