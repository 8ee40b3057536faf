// Cashel-SFU testbench file list
rtl/sfu_pkg.sv
rtl/lib/sfu_clock_gate.sv
rtl/lib/sfu_read_hold.sv
rtl/lib/sfu_reset_sync.sv
rtl/lib/sfu_sram_128x64.sv
rtl/lib/sfu_sram_256x128.sv
rtl/lib/sfu_sync.sv
rtl/tile/sfu_tile.sv
rtl/tile/sfu_tile_accumulator.sv
rtl/tile/sfu_tile_affine.sv
rtl/tile/sfu_tile_coef.sv
rtl/tile/sfu_tile_exp2.sv
rtl/tile/sfu_tile_normalize.sv
rtl/tile/sfu_tile_operand.sv
rtl/tile/sfu_tile_pass1.sv
rtl/tile/sfu_tile_pass2.sv
rtl/tile/sfu_tile_round.sv
rtl/tile/sfu_tile_scale.sv
rtl/tile/sfu_tile_scaler.sv
rtl/top/sfu_advance.sv
rtl/top/sfu_coef_loader.sv
rtl/top/sfu_coef_port.sv
rtl/top/sfu_collector.sv
rtl/top/sfu_feeder.sv
rtl/top/sfu_in_fifo.sv
rtl/top/sfu_moments.sv
rtl/top/sfu_newton.sv
rtl/top/sfu_param_store.sv
rtl/top/sfu_recip_divider.sv
rtl/top/sfu_reduce_node.sv
rtl/top/sfu_reduction.sv
rtl/top/sfu_regfile.sv
rtl/top/sfu_replay.sv
rtl/top/sfu_row_register.sv
rtl/top/sfu_scalar.sv
rtl/top/sfu_settings.sv
rtl/top/sfu_status_sync.sv
sim/models/ICGx1_ASAP7_75t_L.sv
sim/models/fakeram7_128x64.sv
sim/models/fakeram_256x128.sv
rtl/cashel_sfu.sv
tb/cashel_sfu_tb.sv
