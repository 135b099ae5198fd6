{
  "top": "dazaifu_mac",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "aresetn",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dazaifu_mac_tb",
    "files": [
      "tb/dazaifu_mac_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes +seed=1",
      "+test=short +seed=11",
      "+test=orders +seed=2",
      "+test=stalls +seed=3",
      "+test=resets +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=crossings +seed=6",
      "+test=registers +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=unknown_lane +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dazaifu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_product_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
