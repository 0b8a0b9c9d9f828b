{
  "top": "glb",
  "files": [
    "rtl/glb_pkg.sv",
    "rtl/glb_reset_sync.sv",
    "rtl/glb_reset_copy.sv",
    "rtl/glb_resets.sv",
    "rtl/glb_sync.sv",
    "rtl/glb_clock_gate.sv",
    "rtl/glb_tag_ram.sv",
    "rtl/glb_data_ram.sv",
    "rtl/glb_link_ram.sv",
    "rtl/glb_async_fifo.sv",
    "rtl/glb_axi_fabric.sv",
    "rtl/glb_axi.sv",
    "rtl/glb_input.sv",
    "rtl/glb_config.sv",
    "rtl/glb_addr.sv",
    "rtl/glb_alloc.sv",
    "rtl/glb_inflight.sv",
    "rtl/glb_bank.sv",
    "rtl/glb_tag_clear.sv",
    "rtl/glb_link.sv",
    "rtl/glb_walk.sv",
    "rtl/glb_fill.sv",
    "rtl/glb_miss_request.sv",
    "rtl/glb_xbar.sv",
    "rtl/glb_result.sv",
    "rtl/glb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fabric_clk", "period_ns": 1.333, "target_ns": 1.333}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "glb_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/glb_tb_pkg.sv",
      "tb/glb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=merge",
      "+test=exhaust",
      "+test=backpressure +seed=1",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=axi_error",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=walk_stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/glb_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/glb_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
