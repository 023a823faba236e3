{
  "top": "tca_tile",
  "files": ["rtl/tca_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/tca_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/tca_tile_func.sdc"]},
  "goal": {"figure": "bench_tile_probes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
