{
  "top": "iqr_node",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/synchronizer.sv",
    "rtl/tile/iqr_tile.sv",
    "rtl/tile/iqr_tile_reg.sv",
    "rtl/node/apb_registers.sv",
    "rtl/node/buffer_memory.sv",
    "rtl/node/chain_receiver.sv",
    "rtl/node/chain_transmitter.sv",
    "rtl/node/channel_row_buffer.sv",
    "rtl/node/factor_buffer.sv",
    "rtl/node/gather.sv",
    "rtl/node/group_counter.sv",
    "rtl/node/iqr_node.sv",
    "rtl/node/pass_through.sv",
    "rtl/node/register_fifo.sv",
    "rtl/node/rotation_unit.sv",
    "rtl/node/rsqrt.sv",
    "rtl/node/seed_unit.sv",
    "rtl/node/sequencer.sv"
  ],
  "inc": [
    "rtl/node"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "iqr_node_tb",
    "files": [
      "tb/row_source.sv",
      "tb/chain_source.sv",
      "tb/chain_sink.sv",
      "tb/apb_master.sv",
      "tb/pass_through_check.sv",
      "tb/group_count_check.sv",
      "tb/iqr_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=seeding",
      "+test=stalls +seed=1",
      "+test=drain",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=reset_sweep",
      "+test=framing",
      "+test=credits",
      "+test=extreme",
      "+test=privilege"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqr_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/model/fakeram_256x128.v"
    },
    {
      "name": "iqr_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/node/config.mk",
    "sdc": [
      "constraints/iqr_node.func.sdc"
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
