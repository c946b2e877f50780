{
  "top": "celestite_gsu",
  "files": [
    "rtl/gsu_pkg.sv",
    "rtl/gsu_clock_gate.sv",
    "rtl/gsu_sync.sv",
    "rtl/gsu_reset_sync.sv",
    "rtl/gsu_sram_addr.sv",
    "rtl/gsu_sram_data.sv",
    "rtl/gsu_addr_lane.sv",
    "rtl/gsu_addr_gen.sv",
    "rtl/gsu_apb_slave.sv",
    "rtl/gsu_revision_tie.sv",
    "rtl/gsu_apb_regs.sv",
    "rtl/gsu_apb.sv",
    "rtl/gsu_intake.sv",
    "rtl/gsu_context.sv",
    "rtl/gsu_replay.sv",
    "rtl/gsu_issue_queue.sv",
    "rtl/gsu_issue.sv",
    "rtl/gsu_merge.sv",
    "rtl/gsu_writeback.sv",
    "rtl/celestite_gsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gsu_tb",
    "files": [
      "rtl/models/gsu_sim_pkg.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "tb/gsu_tb_pkg.sv",
      "tb/gsu_op.sv",
      "tb/gsu_lsu_model.sv",
      "tb/gsu_ref_model.sv",
      "tb/gsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=1",
      "+test=idle +seed=1",
      "+test=partial +seed=1",
      "+test=faults +seed=1",
      "+test=crossing +seed=1",
      "+test=qfull +seed=1",
      "+test=mixed +seed=1",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=fills +seed=1",
      "+test=registers +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gsu_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/celestite_gsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gather_issue_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}