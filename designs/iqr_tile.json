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
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "iqr_node_tb",
    "files": [
      "rtl/common/sram_256x128.sv",
      "rtl/common/synchronizer.sv",
      "rtl/node/apb_registers.sv",
      "rtl/node/buffer_memory.sv",
      "rtl/node/chain_receiver.sv",
      "rtl/node/chain_transmitter.sv",
      "rtl/node/channel_row_buffer.sv",
      "rtl/node/factor_buffer.sv",
      "rtl/node/gather.sv",
      "rtl/node/iqr_node.sv",
      "rtl/node/pass_through.sv",
      "rtl/node/register_fifo.sv",
      "rtl/node/rotation_unit.sv",
      "rtl/node/rsqrt.sv",
      "rtl/node/seed_unit.sv",
      "rtl/node/sequencer.sv",
      "rtl/model/fakeram_256x128.v",
      "tb/row_source.sv",
      "tb/chain_source.sv",
      "tb/chain_sink.sv",
      "tb/apb_master.sv",
      "tb/pass_through_check.sv",
      "tb/iqr_node_tb.sv"
    ],
    "inc": [
      "rtl/node"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_5",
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
      "+test=stalls +seed=5"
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
