{
  "top": "meshlet_decoder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/revision_byte.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/fetch_unit.sv",
    "rtl/fill_unit.sv",
    "rtl/connectivity_buffer.sv",
    "rtl/decode_plan.sv",
    "rtl/decode_window.sv",
    "rtl/decode_lane.sv",
    "rtl/decode_unit.sv",
    "rtl/issue_unit.sv",
    "rtl/position_banks.sv",
    "rtl/return_crossbar.sv",
    "rtl/gather_unit.sv",
    "rtl/output_unit.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/control_registers.sv",
    "rtl/meshlet_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axi_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meshlet_decoder_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeregfile_128x64.v",
      "model/meshlet_model_pkg.sv",
      "tb/meshlet_bench_pkg.sv",
      "tb/l2_model.sv",
      "tb/primitive_setup_model.sv",
      "tb/axi_lite_master.sv",
      "tb/descriptor_driver.sv",
      "tb/meshlet_decoder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gather_latency",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=idle_reset",
      "+test=conflicts",
      "+test=credits",
      "+test=codes",
      "+test=slot_reuse",
      "+test=random +seed=1",
      "+test=malformed",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/meshlet_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangles_per_lane_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Heterogeneous Multi-Processor for the Management of Real-Time Video & Graphics Streams",
      "Low-Cost Heterogeneous Embedded Multiprocessor Architecture for Real-Time Stream Processing Applications"
    ]
  }
}
