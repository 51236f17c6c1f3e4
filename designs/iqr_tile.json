{
  "top": "iqr_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/tile/iqr_tile.sv",
    "rtl/tile/iqr_tile_reg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "iqr_tile_tb",
    "files": [
      "tb/iqr_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=schedule",
      "+case=random +seed=2",
      "+case=stalls +seed=3",
      "+case=resets +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/iqr_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_group",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
