{
  "top": "desync_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sram_64x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/part/adder_level.sv",
    "rtl/part/adder_tree.sv",
    "rtl/part/config_field.sv",
    "rtl/part/desync_part.sv",
    "rtl/part/loop_filter.sv",
    "rtl/part/loop_sequencer.sv",
    "rtl/part/loop_snapshot.sv",
    "rtl/part/loop_state.sv",
    "rtl/part/part_regs.sv",
    "rtl/part/payload_buffer.sv",
    "rtl/part/phase_detector.sv",
    "rtl/part/playout_pacer.sv",
    "rtl/part/prefilter.sv",
    "rtl/part/prefilter_mult.sv",
    "rtl/top/axil_regs.sv",
    "rtl/top/bmap_queue.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/desync_top.sv",
    "rtl/top/distributor.sv",
    "rtl/top/egress_merge.sv",
    "rtl/top/flow_table.sv",
    "rtl/top/grant_tracker.sv",
    "rtl/top/hec_check.sv",
    "rtl/top/ref_counter.sv",
    "rtl/top/reset_pipe.sv",
    "rtl/top/xgem_parser.sv",
    "rtl/top/xgem_realign.sv"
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
      "tb/desync_tb_pkg.sv",
      "tb/desync_scoreboard_pkg.sv",
      "tb/desync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=reset_core +then=reset_axi,references",
      "+test=reset_all +then=ref_samples +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_xfer +then=tributaries,aresetn_cut",
      "+test=errors +then=buffers",
      "+test=egress +then=flowtable",
      "+test=snapshot +then=multi_commit,ref_events",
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
