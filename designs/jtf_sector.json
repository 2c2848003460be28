{
  "top": "jtf_sector",
  "files": [
    "rtl/jtf_pkg.sv",
    "rtl/jtf_reset_retime.sv",
    "rtl/jtf_load_rules.sv",
    "rtl/jtf_load_port.sv",
    "rtl/jtf_sector_input.sv",
    "rtl/jtf_table.sv",
    "rtl/jtf_bist_collar.sv",
    "rtl/jtf_road_array.sv",
    "rtl/jtf_map_output.sv",
    "rtl/jtf_sector.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3166,
      "target_ns": 8.3166
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jtf_tb",
    "files": [
      "rtl/jtf_sync2.sv",
      "rtl/jtf_reset_sync.sv",
      "rtl/jtf_ahb_slave.sv",
      "rtl/jtf_link_receiver.sv",
      "rtl/jtf_load_distributor.sv",
      "rtl/jtf_tap.sv",
      "rtl/jtf_bist_controller.sv",
      "rtl/jtf_top_control.sv",
      "rtl/jtf_segment_input.sv",
      "rtl/jtf_pass_through.sv",
      "rtl/jtf_map_receive.sv",
      "rtl/jtf_cluster_count.sv",
      "rtl/jtf_cluster_select.sv",
      "rtl/jtf_cluster_finder.sv",
      "rtl/jtf_candidate_output.sv",
      "rtl/jtf_top.sv",
      "model/jtf_model_pkg.sv",
      "tb/jtf_tb_pkg.sv",
      "tb/jtf_ahb_check.sv",
      "tb/jtf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_sector0",
    "plusargs": [
      "+test=workload",
      "+test=tracks",
      "+test=ahb +load_rules",
      "+test=loads +load_rules",
      "+test=bist",
      "+test=tap_reset",
      "+test=core_reset +load_rules",
      "+test=fab_reset",
      "+test=min_resets +verilator+rand+reset+2",
      "+test=bypass",
      "+test=roads",
      "+test=first_frame"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jtf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jtf_sector/config.mk",
    "sdc": [
      "constraints/jtf_sector.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
