{
  "top": "d2c_lane",
  "files": [
    "rtl/d2c_sync.sv",
    "rtl/d2c_reset_sync.sv",
    "rtl/d2c_clock_gate.sv",
    "rtl/d2c_sram_256x64.sv",
    "rtl/d2c_multiplier.sv",
    "rtl/d2c_core_handshake.sv",
    "rtl/d2c_ring_node.sv",
    "rtl/d2c_lane_regs.sv",
    "rtl/d2c_ingress.sv",
    "rtl/d2c_ray.sv",
    "rtl/d2c_scale.sv",
    "rtl/d2c_reciprocal.sv",
    "rtl/d2c_project.sv",
    "rtl/d2c_strip.sv",
    "rtl/d2c_valid_bitmap.sv",
    "rtl/d2c_splat.sv",
    "rtl/d2c_retire.sv",
    "rtl/d2c_skid.sv",
    "rtl/d2c_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "d2c_lane_tb",
    "files": ["tb/d2c_tb_pkg.sv", "tb/d2c_tb_source.sv", "tb/d2c_tb_ring.sv", "tb/d2c_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress+window+window_gaps +seed=1",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=backpressure +seed=1",
      "+test=blanking+seams",
      "+test=commit+withdrawn+voff",
      "+test=grid_enabled+midframe",
      "+test=core_reset+status_in_reset",
      "+test=ring_reset",
      "+test=ring_frames",
      "+test=geometry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/d2c_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/d2c_lane/config.mk", "sdc": ["flow/constraints/d2c_lane.func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
