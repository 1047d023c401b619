{
  "top": "lzc_top",
  "files": [
    "build/lanes8/eco/src/rtl/common/lzc_clock_gate.sv",
    "build/lanes8/eco/src/rtl/common/lzc_reset_sync.sv",
    "build/lanes8/eco/src/rtl/common/lzc_sram_1r1w_128x64.sv",
    "build/lanes8/eco/src/rtl/common/lzc_sram_sp_256x64.sv",
    "build/lanes8/eco/src/rtl/common/lzc_sync.sv",
    "build/lanes8/eco/src/rtl/lane/lzc_byte_rotator.sv",
    "build/lanes8/eco/src/rtl/lane/lzc_hash_table.sv",
    "build/lanes8/eco/src/rtl/lane/lzc_hasher.sv",
    "build/lanes8/eco/src/rtl/lane/lzc_lane.sv",
    "build/lanes8/eco/src/rtl/lane/lzc_match_extender.sv",
    "build/lanes8/eco/src/rtl/lane/lzc_output_memory.sv",
    "build/lanes8/eco/src/rtl/lane/lzc_port_arbiter.sv",
    "build/lanes8/eco/src/rtl/lane/lzc_sequence_encoder.sv",
    "build/lanes8/eco/src/rtl/lane/lzc_window_memory.sv",
    "build/lanes8/eco/src/rtl/top/lzc_ahb_regs.sv",
    "build/lanes8/eco/src/rtl/top/lzc_config_cdc.sv",
    "build/lanes8/eco/src/rtl/top/lzc_counter_cdc.sv",
    "build/lanes8/eco/src/rtl/top/lzc_counters.sv",
    "build/lanes8/eco/src/rtl/top/lzc_crossbar.sv",
    "build/lanes8/eco/src/rtl/top/lzc_field_bytes.sv",
    "build/lanes8/eco/src/rtl/top/lzc_field_setup.sv",
    "build/lanes8/eco/src/rtl/top/lzc_handoff.sv",
    "build/lanes8/eco/src/rtl/top/lzc_packer.sv",
    "build/lanes8/eco/src/rtl/top/lzc_reset.sv",
    "build/lanes8/eco/src/rtl/top/lzc_splitter.sv",
    "build/lanes8/eco/src/rtl/top/lzc_stitch_plan.sv",
    "build/lanes8/eco/src/rtl/top/lzc_stitch_read.sv",
    "build/lanes8/eco/src/rtl/top/lzc_stitch_sequencer.sv",
    "build/lanes8/eco/src/rtl/top/lzc_stitcher.sv",
    "build/lanes8/eco/src/rtl/top/lzc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lzc_tb",
    "files": [
      "build/lanes8/eco/src/tb/models/fakeram_256x64.v",
      "build/lanes8/eco/src/tb/models/fakeregfile_128x64.v",
      "build/lanes8/eco/src/tb/models/ICGx1_ASAP7_75t_R.v",
      "build/lanes8/eco/src/tb/lzc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lanes8/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back,lane_max",
      "+test=random_lanes,lane_first",
      "+test=literal_runs,lane_last",
      "+test=stale_hash,lane_tie",
      "+test=core_reset,lane_core_reset",
      "+test=ahb_reset,lane_ahb_reset",
      "+test=config",
      "+test=framing,lane_clear",
      "+test=stored,lane_deadline",
      "+test=backpressure",
      "+test=contention"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lanes8/eco/src/model/lzc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "lzc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/lzc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
