{
  "top": "dedisp_tile",
  "files": [
    "rtl/dedisp_pkg.sv",
    "rtl/dedisp_clock_gate.sv",
    "rtl/dedisp_reset_sync.sv",
    "rtl/dedisp_reset_sync_clocked.sv",
    "rtl/dedisp_sync.sv",
    "rtl/dedisp_sram_512x32.sv",
    "rtl/dedisp_sram_256x48.sv",
    "rtl/part_pass.sv",
    "rtl/part_tree.sv",
    "rtl/part_words.sv",
    "rtl/part_subband.sv",
    "rtl/part_control.sv",
    "rtl/dedisp_part.sv",
    "rtl/tile_counter.sv",
    "rtl/tile_reset.sv",
    "rtl/tile_framer.sv",
    "rtl/tile_sequencer.sv",
    "rtl/tile_tables.sv",
    "rtl/tile_adder.sv",
    "rtl/tile_ahb.sv",
    "rtl/tile_command.sv",
    "rtl/dedisp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.84,
      "target_ns": 7.84
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dedisp_tile_tb",
    "files": [
      "tb/dedisp_tile_tb_pkg.sv",
      "tb/dedisp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=jitter",
      "+test=jitter +credits=4",
      "+test=resets",
      "+test=framing",
      "+test=tables",
      "+test=reload",
      "+test=vectors",
      "+test=credit_check",
      "+test=status_clear",
      "+test=clear_timing",
      "+test=clear_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dedisp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "dedisp_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dedisp_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
