{
  "top": "rybnikon_trk",
  "files": [
    "rtl/trk_sram_1024x64.sv",
    "rtl/trk_sram_512x32.sv",
    "rtl/trk_sram_256x32.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_reset_sample.sv",
    "rtl/trk_async_fifo.sv",
    "rtl/trk_band_queue.sv",
    "rtl/trk_band_state.sv",
    "rtl/trk_band_writer.sv",
    "rtl/trk_fetch.sv",
    "rtl/trk_fetch_pair.sv",
    "rtl/trk_fetch_rowbase.sv",
    "rtl/trk_fetch_rowslot.sv",
    "rtl/trk_pixel_in.sv",
    "rtl/trk_pyramid.sv",
    "rtl/trk_pyramid_column.sv",
    "rtl/trk_pyramid_queue.sv",
    "rtl/trk_sequencer.sv",
    "rtl/trk_sequencer_results.sv",
    "rtl/trk_sequencer_search.sv",
    "rtl/trk_solve.sv",
    "rtl/trk_solve_scale.sv",
    "rtl/trk_solve_srt.sv",
    "rtl/trk_template.sv",
    "rtl/trk_template_slots.sv",
    "rtl/rybnikon_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "pix_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rybnikon_trk_tb",
    "files": [
      "tb/rybnikon_scene_pkg.sv",
      "tb/rybnikon_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 45,
    "plusargs": [
      "+test=dense",
      "+test=converge",
      "+test=statuses",
      "+test=withheld",
      "+test=bottom",
      "+test=level2",
      "+test=offsets",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_pixel",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5",
      "+test=frames"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rybnikon_trk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dense_tracks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
