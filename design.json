{
  "top": "dazaifu_mac",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "aresetn", "active": "low", "sync": false},
  "more_resets": [{"port": "lite_aresetn", "active": "low", "sync": false}],
  "bench": {"top": "dazaifu_mac_tb", "files": ["tb/dazaifu_mac_tb.sv"], "inc": ["tb"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/dazaifu_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_product_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
