{
  "top": "sab_slice",
  "files": [
    "rtl/common/sab_pkg.sv",
    "rtl/common/sab_clock_gate.sv",
    "rtl/common/sab_reset_sync.sv",
    "rtl/common/sab_sram_128x64.sv",
    "rtl/common/sab_sram_256x128.sv",
    "rtl/common/sab_sram_256x64.sv",
    "rtl/common/sab_sync.sv",
    "rtl/slice/sab_buffer_bank.sv",
    "rtl/slice/sab_descriptor_queue.sv",
    "rtl/slice/sab_egress.sv",
    "rtl/slice/sab_flow_context.sv",
    "rtl/slice/sab_packet_buffer.sv",
    "rtl/slice/sab_read_engine.sv",
    "rtl/slice/sab_release_scheduler.sv",
    "rtl/slice/sab_slice.sv",
    "rtl/slice/sab_slice_regs.sv",
    "rtl/slice/sab_write_side.sv"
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
    "sync": true
  },
  "bench": {
    "top": "sab_tb",
    "files": [
      "rtl/top/sab_const_mod.sv",
      "rtl/top/sab_flow_table.sv",
      "rtl/top/sab_ingress.sv",
      "rtl/top/sab_offset_filter.sv",
      "rtl/top/sab_reg_bus.sv",
      "rtl/top/sab_ring_cdc.sv",
      "rtl/top/sab_ring_node.sv",
      "rtl/top/sab_slice_port.sv",
      "rtl/top/sab_steer.sv",
      "rtl/top/sab_timestamp.sv",
      "rtl/top/sab_top.sv",
      "model/sab_model.sv",
      "tb/sab_bench_pkg.sv",
      "tb/sab_axis_check.sv",
      "tb/sab_ring_master.sv",
      "tb/sab_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ready",
      "+test=release",
      "+test=small",
      "+test=large",
      "+test=unwrap",
      "+test=tags",
      "+test=registers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=flows"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/sab_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sab_slice/setup.tcl",
    "sdc": [
      "constraints/sab_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
