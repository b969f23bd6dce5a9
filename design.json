{
  "top": "raq_top",
  "files": [
    "rtl/raq_pkg.sv",
    "rtl/lib/raq_clock_gate.sv",
    "rtl/lib/raq_sram_256x128.sv",
    "rtl/lib/raq_sram_256x34.sv",
    "rtl/lib/raq_sram_128x64.sv",
    "rtl/lib/raq_sync.sv",
    "rtl/lib/raq_reset_sync.sv",
    "rtl/lib/raq_sram_256x64.sv",
    "rtl/lib/raq_sram_64x256.sv",
    "rtl/slice/raq_slice_pkg.sv",
    "rtl/slice/raq_slice_in.sv",
    "rtl/slice/raq_flow_ctx.sv",
    "rtl/slice/raq_hole_tracker.sv",
    "rtl/slice/raq_line_alloc.sv",
    "rtl/slice/raq_seg_index.sv",
    "rtl/slice/raq_drain.sv",
    "rtl/slice/raq_slice_regs.sv",
    "rtl/slice/raq_slice.sv",
    "rtl/top/raq_ingress.sv",
    "rtl/top/raq_egress_merge.sv",
    "rtl/top/raq_spill_index.sv",
    "rtl/top/raq_spill_engine.sv",
    "rtl/top/raq_refill_engine.sv",
    "rtl/top/raq_ahb_slave.sv",
    "rtl/top/raq_reg_bridge.sv",
    "rtl/top/raq_regs.sv",
    "rtl/top/raq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "raq_tb",
    "files": [
      "tb/raq_tb_pkg.sv",
      "tb/raq_tb_axi_slave.sv",
      "tb/raq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=window",
      "+test=spill,victim_age",
      "+test=host_idle,refill,spill_carry",
      "+test=axi_faults",
      "+test=flow_cmd",
      "+test=regs",
      "+test=full,spill_clear",
      "+test=bridge_reset,reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/raq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "raq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/raq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
