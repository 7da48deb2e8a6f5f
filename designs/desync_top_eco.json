{
  "top": "desync_top",
  "files": [
    "build/release21/build/rel21/src/rtl/common/clock_gate.sv",
    "build/release21/build/rel21/src/rtl/common/reset_sync.sv",
    "build/release21/build/rel21/src/rtl/common/sram_256x32.sv",
    "build/release21/build/rel21/src/rtl/common/sram_512x64.sv",
    "build/release21/build/rel21/src/rtl/common/sram_64x64.sv",
    "build/release21/build/rel21/src/rtl/common/sync_2ff.sv",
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
    "build/release21/build/rel21/src/rtl/part/prefilter_mult.sv",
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
    "build/release21/build/rel21/src/rtl/top/xgem_realign.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "aclk",
      "period_ns": 15.384,
      "target_ns": 15.384
    },
    {
      "port": "ref_clk",
      "period_ns": 51.44,
      "target_ns": 51.44
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "desync_tb",
    "files": [
      "build/release21/build/rel21/src/tb/desync_tb_pkg.sv",
      "build/release21/build/rel21/src/tb/desync_scoreboard_pkg.sv",
      "build/release21/build/rel21/src/tb/desync_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release21/build/rel21/src/tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=reset_core +then=reset_axi,references",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_xfer +then=tributaries",
      "+test=errors +then=buffers",
      "+test=egress +then=flowtable",
      "+test=snapshot +then=multi_commit",
      "+test=grants +then=egress_hold,gap_hold",
      "+test=cold_start +seeds=1,2,3",
      "+test=loop_gap +seeds=1,2,3",
      "+test=cold_start +seeds=4,8,9",
      "+test=reset_ref"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/desync/top.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "desync_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/desync_top.cfg.tcl",
    "sdc": [
      "constraints/desync_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Declarative programming language simplifies hardware design, sections 4 to 6.2"
    ]
  }
}
