{
  "top": "sched_tile",
  "files": [
    "rtl/sched_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_arrival.sv",
    "rtl/tile_count_segment.sv",
    "rtl/tile_cross.sv",
    "rtl/tile_pick.sv",
    "rtl/tile_place.sv",
    "rtl/tile_rank_step.sv",
    "rtl/tile_ready_segment.sv",
    "rtl/tile_ready_table.sv",
    "rtl/tile_select.sv",
    "rtl/tile_source_check.sv",
    "rtl/tile_tag_match.sv",
    "rtl/sched_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "sched_tb",
    "files": [
      "rtl/sched_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/reset_sync.sv",
      "rtl/top_broadcast.sv",
      "rtl/top_count.sv",
      "rtl/top_credit.sv",
      "rtl/top_ctrl.sv",
      "rtl/top_dispatch.sv",
      "rtl/top_resolve.sv",
      "rtl/top_scoreboard.sv",
      "rtl/top_steer.sv",
      "rtl/top_steer_queue.sv",
      "rtl/top_wake_dist.sv",
      "rtl/sched_top.sv",
      "model/sched_model.sv",
      "tb/axi_master.sv",
      "tb/sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=admission",
      "+test=control",
      "+test=resets",
      "+test=cmpl_race",
      "+test=old_op",
      "+test=tag_reuse",
      "+test=group_chain",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/sched_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sched_tile.sdc",
      "constraints/sched_tile_scan.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}