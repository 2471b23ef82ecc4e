{
  "top": "yee_tile",
  "files": [
    "rtl/yee_sync.sv",
    "rtl/yee_clock_gate.sv",
    "rtl/yee_ram_256x128.sv",
    "rtl/yee_rf_32x46.sv",
    "rtl/yee_apb_bridge.sv",
    "rtl/yee_registers.sv",
    "rtl/yee_update_lane.sv",
    "rtl/yee_queue.sv",
    "rtl/yee_sequencer.sv",
    "rtl/yee_memory_control.sv",
    "rtl/yee_stencil.sv",
    "rtl/yee_halo_in.sv",
    "rtl/yee_halo_out.sv",
    "rtl/yee_current_buffer.sv",
    "rtl/yee_fields_buffer.sv",
    "rtl/yee_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yee_tile_tb",
    "files": [
      "tb/yee_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slabs",
      "+test=port_stalls +seed=1",
      "+test=link_stalls +seed=2",
      "+test=slab_stalls +seed=5",
      "+test=router +seed=3",
      "+test=router +seed=6",
      "+test=router_ahead",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=abort,run_end",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/yee_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/yee_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
