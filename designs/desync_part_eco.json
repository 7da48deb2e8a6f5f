{
  "top": "desync_part",
  "files": [
    "build/release21/build/rel21/src/rtl/common/clock_gate.sv",
    "build/release21/build/rel21/src/rtl/common/sram_512x64.sv",
    "build/release21/build/rel21/src/rtl/common/sram_64x64.sv",
    "build/release21/build/rel21/src/rtl/part/adder_level.sv",
    "build/release21/build/rel21/src/rtl/part/adder_tree.sv",
    "build/release21/build/rel21/src/rtl/part/config_field.sv",
    "build/release21/build/rel21/src/rtl/part/desync_part.sv",
    "build/release21/build/rel21/src/rtl/part/loop_filter.sv",
    "build/release21/build/rel21/src/rtl/part/loop_sequencer.sv",
    "build/release21/build/rel21/src/rtl/part/loop_snapshot.sv",
    "build/release21/build/rel21/src/rtl/part/loop_state.sv",
    "build/release21/build/rel21/src/rtl/part/part_regs.sv",
    "build/release21/build/rel21/src/rtl/part/payload_buffer.sv",
    "build/release21/build/rel21/src/rtl/part/phase_detector.sv",
    "build/release21/build/rel21/src/rtl/part/playout_pacer.sv",
    "build/release21/build/rel21/src/rtl/part/prefilter.sv",
    "build/release21/build/rel21/src/rtl/part/prefilter_mult.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "desync_tb",
    "files": [
      "build/release21/build/rel21/src/rtl/common/reset_sync.sv",
      "build/release21/build/rel21/src/rtl/common/sram_256x32.sv",
      "build/release21/build/rel21/src/rtl/common/sync_2ff.sv",
      "build/release21/build/rel21/src/rtl/top/axil_regs.sv",
      "build/release21/build/rel21/src/rtl/top/bmap_queue.sv",
      "build/release21/build/rel21/src/rtl/top/core_regs.sv",
      "build/release21/build/rel21/src/rtl/top/desync_top.sv",
      "build/release21/build/rel21/src/rtl/top/distributor.sv",
      "build/release21/build/rel21/src/rtl/top/egress_merge.sv",
      "build/release21/build/rel21/src/rtl/top/flow_table.sv",
      "build/release21/build/rel21/src/rtl/top/grant_tracker.sv",
      "build/release21/build/rel21/src/rtl/top/hec_check.sv",
      "build/release21/build/rel21/src/rtl/top/ref_counter.sv",
      "build/release21/build/rel21/src/rtl/top/reset_pipe.sv",
      "build/release21/build/rel21/src/rtl/top/xgem_parser.sv",
      "build/release21/build/rel21/src/rtl/top/xgem_realign.sv",
      "build/release21/build/rel21/src/tb/desync_tb_pkg.sv",
      "build/release21/build/rel21/src/tb/desync_scoreboard_pkg.sv",
      "build/release21/build/rel21/src/tb/desync_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release21/build/rel21/src/tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=tributaries",
      "+test=references"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/desync/partition.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/desync_part.cfg.tcl",
    "sdc": [
      "constraints/desync_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Declarative programming language simplifies hardware design, sections 4 to 6.2"
    ]
  }
}
