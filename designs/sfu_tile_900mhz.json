{
  "top": "sfu_tile",
  "files": [
    "rtl/sfu_pkg.sv",
    "rtl/lib/sfu_clock_gate.sv",
    "rtl/tile/sfu_tile_accumulator.sv",
    "rtl/tile/sfu_tile_affine.sv",
    "rtl/tile/sfu_tile_coef.sv",
    "rtl/tile/sfu_tile_exp2.sv",
    "rtl/tile/sfu_tile_normalize.sv",
    "rtl/tile/sfu_tile_operand.sv",
    "rtl/tile/sfu_tile_round.sv",
    "rtl/tile/sfu_tile_scale.sv",
    "rtl/tile/sfu_tile_scaler.sv",
    "rtl/tile/sfu_tile_pass1.sv",
    "rtl/tile/sfu_tile_pass2.sv",
    "rtl/tile/sfu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cashel_sfu_tb",
    "files": [
      "rtl/lib/sfu_read_hold.sv",
      "rtl/lib/sfu_reset_sync.sv",
      "rtl/lib/sfu_sram_128x64.sv",
      "rtl/lib/sfu_sram_256x128.sv",
      "rtl/lib/sfu_sync.sv",
      "rtl/top/sfu_advance.sv",
      "rtl/top/sfu_coef_loader.sv",
      "rtl/top/sfu_coef_port.sv",
      "rtl/top/sfu_collector.sv",
      "rtl/top/sfu_feeder.sv",
      "rtl/top/sfu_in_fifo.sv",
      "rtl/top/sfu_moments.sv",
      "rtl/top/sfu_newton.sv",
      "rtl/top/sfu_param_store.sv",
      "rtl/top/sfu_recip_divider.sv",
      "rtl/top/sfu_reduce_node.sv",
      "rtl/top/sfu_reduction.sv",
      "rtl/top/sfu_regfile.sv",
      "rtl/top/sfu_replay.sv",
      "rtl/top/sfu_row_register.sv",
      "rtl/top/sfu_scalar.sv",
      "rtl/top/sfu_settings.sv",
      "rtl/top/sfu_status_sync.sv",
      "rtl/cashel_sfu.sv",
      "tb/cashel_sfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=credits +seed=2",
      "+test=settings +seed=3",
      "+test=coef_reload +seed=4",
      "+test=gamma_beta +seed=5",
      "+test=short_rows +seed=6",
      "+test=special +seed=7",
      "+test=registers +seed=8",
      "+test=reset_compute +seed=9",
      "+test=reset_config +seed=10",
      "+test=reset_both +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sfu_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
