+incdir+tests/cases/lockstep_base/rtl/node
tests/cases/lockstep_base/rtl/common/clock_gate_base.sv
tests/cases/lockstep_base/rtl/common/sram_256x128_base.sv
tests/cases/lockstep_base/rtl/common/synchronizer_base.sv
tests/cases/lockstep_base/rtl/node/apb_registers_base.sv
tests/cases/lockstep_base/rtl/node/buffer_memory_base.sv
tests/cases/lockstep_base/rtl/node/chain_receiver_base.sv
tests/cases/lockstep_base/rtl/node/chain_transmitter_base.sv
tests/cases/lockstep_base/rtl/node/channel_row_buffer_base.sv
tests/cases/lockstep_base/rtl/node/factor_buffer_base.sv
tests/cases/lockstep_base/rtl/node/gather_base.sv
tests/cases/lockstep_base/rtl/node/group_counter_base.sv
tests/cases/lockstep_base/rtl/node/iqr_node_base.sv
tests/cases/lockstep_base/rtl/node/pass_through_base.sv
tests/cases/lockstep_base/rtl/node/register_fifo_base.sv
tests/cases/lockstep_base/rtl/node/rotation_unit_base.sv
tests/cases/lockstep_base/rtl/node/rsqrt_base.sv
tests/cases/lockstep_base/rtl/node/seed_unit_base.sv
tests/cases/lockstep_base/rtl/node/sequencer_base.sv
tests/cases/lockstep_base/rtl/tile/iqr_tile_base.sv
tests/cases/lockstep_base/rtl/tile/iqr_tile_reg_base.sv
