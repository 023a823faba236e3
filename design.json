{
  "top": "tca_cluster",
  "files": ["rtl/tca_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/tca_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cluster/config.mk", "sdc": ["constraints/tca_cluster_func.sdc"]},
  "goal": {"figure": "bench_tile_probes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
