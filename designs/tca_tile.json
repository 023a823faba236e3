{
  "top": "tca_tile",
  "files": ["rtl/tca_pkg.sv", "rtl/tca_clock_gate.sv", "rtl/tca_tile_hash.sv", "rtl/tca_tile_input.sv", "rtl/tca_tile_lane_fifo.sv", "rtl/tca_tile_arbiter.sv", "rtl/tca_tile_crossbar.sv", "rtl/tca_tile_bank.sv", "rtl/tca_tile_count.sv", "rtl/tca_tile_spill_buffer.sv", "rtl/tca_tile_edge_ctrl.sv", "rtl/tca_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {"top": "tca_tile_tb", "files": ["tb/tca_tile_tb.sv"], "inc": [], "data": [], "seconds": 5, "plusargs": ["+test=workload", "+test=latency", "+test=reset", "+test=backpressure", "+test=lists", "+test=spill", "+test=reuse", "+test=seed", "+test=stale", "+test=clear"]},
  "spec": "doc/specification.rst",
  "model": "model/tca_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/tca_tile_func.sdc"]},
  "goal": {"figure": "bench_tile_probes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
