{
  "top": "xbar_port",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/crc32_step.sv",
    "rtl/port_egress.sv",
    "rtl/port_lane_arbiter.sv",
    "rtl/port_lane_buffer.sv",
    "rtl/port_ring_node.sv",
    "rtl/port_rx_frame.sv",
    "rtl/port_turn_pool.sv",
    "rtl/reset_sync.sv",
    "rtl/row_stage.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/xbar_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bannock_xbar_tb",
    "files": [
      "rtl/bannock_xbar.sv",
      "rtl/xbar_spine.sv",
      "rtl/spine_allocator.sv",
      "rtl/spine_crossbar.sv",
      "rtl/spine_ring_stop.sv",
      "model/xbar_ref_pkg.sv",
      "tb/xbar_tb_pkg.sv",
      "tb/xbar_link_partner.sv",
      "tb/xbar_ring_controller.sv",
      "tb/xbar_row_checker.sv",
      "tb/bannock_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_port0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=permutation",
      "+test=rowbus",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=route",
      "+test=ring",
      "+test=lanes",
      "+test=partner",
      "+test=closing",
      "+test=wide_credit,overrun_order,owed_tail_lane,overrun_count,head_hold,credit_order,owed_tail_drop,count_after_clear,reset_access"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xbar_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "sim/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_port.mk",
    "sdc": [
      "constraints/xbar_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
