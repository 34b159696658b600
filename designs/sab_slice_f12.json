{
  "top": "sab_slice",
  "files": [
    "build/f12/source/rtl/common/sab_pkg.sv",
    "build/f12/source/rtl/common/sab_clock_gate.sv",
    "build/f12/source/rtl/common/sab_reset_sync.sv",
    "build/f12/source/rtl/common/sab_sram_128x64.sv",
    "build/f12/source/rtl/common/sab_sram_256x128.sv",
    "build/f12/source/rtl/common/sab_sram_256x64.sv",
    "build/f12/source/rtl/common/sab_sync.sv",
    "build/f12/source/rtl/slice/sab_buffer_bank.sv",
    "build/f12/source/rtl/slice/sab_descriptor_queue.sv",
    "build/f12/source/rtl/slice/sab_egress.sv",
    "build/f12/source/rtl/slice/sab_flow_context.sv",
    "build/f12/source/rtl/slice/sab_packet_buffer.sv",
    "build/f12/source/rtl/slice/sab_read_engine.sv",
    "build/f12/source/rtl/slice/sab_release_scheduler.sv",
    "build/f12/source/rtl/slice/sab_slice.sv",
    "build/f12/source/rtl/slice/sab_slice_regs.sv",
    "build/f12/source/rtl/slice/sab_write_side.sv"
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
      "build/f12/source/rtl/top/sab_const_mod.sv",
      "build/f12/source/rtl/top/sab_flow_table.sv",
      "build/f12/source/rtl/top/sab_ingress.sv",
      "build/f12/source/rtl/top/sab_offset_filter.sv",
      "build/f12/source/rtl/top/sab_reg_bus.sv",
      "build/f12/source/rtl/top/sab_ring_cdc.sv",
      "build/f12/source/rtl/top/sab_ring_node.sv",
      "build/f12/source/rtl/top/sab_slice_port.sv",
      "build/f12/source/rtl/top/sab_steer.sv",
      "build/f12/source/rtl/top/sab_timestamp.sv",
      "build/f12/source/rtl/top/sab_top.sv",
      "build/f12/source/model/sab_model.sv",
      "build/f12/source/tb/sab_bench_pkg.sv",
      "build/f12/source/tb/sab_axis_check.sv",
      "build/f12/source/tb/sab_ring_master.sv",
      "build/f12/source/tb/sab_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +then=every_flow",
      "+test=latency",
      "+test=ready +then=empty_last",
      "+test=release +then=ring_full",
      "+test=small +then=past_behind",
      "+test=large +then=max_packet",
      "+test=unwrap +then=table_bits",
      "+test=tags +then=far_past",
      "+test=registers +then=last_registers",
      "+test=core_reset",
      "+test=ring_reset +then=ring_slots",
      "+test=flows +then=high_flows"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "build/f12/source/model/sab_model.sv",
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
