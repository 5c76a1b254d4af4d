{
  "top": "ecmp_lane",
  "files": [
    "rtl/ecmp_clock_gate.sv",
    "rtl/ecmp_sram_256x128.sv",
    "rtl/ecmp_lane_normalize.sv",
    "rtl/ecmp_lane_crc.sv",
    "rtl/ecmp_lane_index.sv",
    "rtl/ecmp_lane_select.sv",
    "rtl/ecmp_lane_update.sv",
    "rtl/ecmp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ecmp_tb",
    "files": [
      "rtl/ecmp_sync.sv",
      "rtl/ecmp_sram_256x64.sv",
      "rtl/ecmp_maint_link_queue.sv",
      "rtl/ecmp_maint_command.sv",
      "rtl/ecmp_maint_response.sv",
      "rtl/ecmp_maint_broadcast.sv",
      "rtl/ecmp_maint_buddy.sv",
      "rtl/ecmp_maint_sequencer.sv",
      "rtl/ecmp_maint.sv",
      "rtl/ecmp_top_delay.sv",
      "rtl/ecmp_top_fifo.sv",
      "rtl/ecmp_top_ring.sv",
      "rtl/ecmp_top_dispatch.sv",
      "rtl/ecmp_top_counters.sv",
      "rtl/ecmp_top_slot.sv",
      "rtl/ecmp_top_request.sv",
      "rtl/ecmp_top_result.sv",
      "rtl/ecmp_top.sv",
      "tb/ecmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=status",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=replace",
      "+test=defrag",
      "+test=ring_enum",
      "+test=groups",
      "+test=events",
      "+test=bucket_order",
      "+test=create_order",
      "+test=reset_phase"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ecmp_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ecmp_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
