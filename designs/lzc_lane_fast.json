{
  "top": "lzc_lane",
  "files": [
    "rtl/common/lzc_clock_gate.sv",
    "rtl/common/lzc_reset_sync.sv",
    "rtl/common/lzc_sram_1r1w_128x64.sv",
    "rtl/common/lzc_sram_sp_256x64.sv",
    "rtl/common/lzc_sync.sv",
    "rtl/lane/lzc_byte_rotator.sv",
    "rtl/lane/lzc_hash_table.sv",
    "rtl/lane/lzc_hasher.sv",
    "rtl/lane/lzc_lane.sv",
    "rtl/lane/lzc_match_extender.sv",
    "rtl/lane/lzc_output_memory.sv",
    "rtl/lane/lzc_port_arbiter.sv",
    "rtl/lane/lzc_sequence_encoder.sv",
    "rtl/lane/lzc_window_memory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    }
  ],
  "reset": {
    "port": "ctl_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "lzc_tb",
    "files": [
      "rtl/top/lzc_ahb_regs.sv",
      "rtl/top/lzc_config_cdc.sv",
      "rtl/top/lzc_counter_cdc.sv",
      "rtl/top/lzc_counters.sv",
      "rtl/top/lzc_crossbar.sv",
      "rtl/top/lzc_field_bytes.sv",
      "rtl/top/lzc_field_setup.sv",
      "rtl/top/lzc_handoff.sv",
      "rtl/top/lzc_packer.sv",
      "rtl/top/lzc_reset.sv",
      "rtl/top/lzc_splitter.sv",
      "rtl/top/lzc_stitch_plan.sv",
      "rtl/top/lzc_stitch_read.sv",
      "rtl/top/lzc_stitch_sequencer.sv",
      "rtl/top/lzc_stitcher.sv",
      "rtl/top/lzc_top.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/lzc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=random_lanes",
      "+test=literal_runs",
      "+test=stale_hash",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=config",
      "+test=framing",
      "+test=stored",
      "+test=backpressure",
      "+test=contention"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/lzc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lzc_lane_fast.func.sdc"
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
