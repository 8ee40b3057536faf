{
  "top": "cashel_sfu",
  "files": [
    "build/cashel_sfu_900mhz_eco5/rtl/sfu_pkg.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/lib/sfu_clock_gate.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/lib/sfu_read_hold.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/lib/sfu_reset_sync.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/lib/sfu_sram_128x64.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/lib/sfu_sram_256x128.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/lib/sfu_sync.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_accumulator.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_affine.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_coef.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_exp2.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_normalize.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_operand.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_round.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_scale.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_scaler.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_pass1.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile_pass2.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/tile/sfu_tile.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_advance.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_coef_loader.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_coef_port.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_collector.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_feeder.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_in_fifo.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_moments.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_newton.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_param_copy.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_param_store.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_recip_divider.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_reduce_node.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_reduction.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_regfile.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_replay.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_row_register.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_scalar.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_settings.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/top/sfu_status_sync.sv",
    "build/cashel_sfu_900mhz_eco5/rtl/cashel_sfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_cfg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cashel_sfu_tb",
    "files": [
      "build/cashel_sfu_900mhz_eco5/tb/cashel_sfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cashel_sfu_900mhz_eco5/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=credits+rms_credits +seed=2 +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=settings+mode_switch +seed=3 +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=coef_reload +seed=4 +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=gamma_beta+port_faults+parameter_stream +seed=5 +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=short_rows +seed=6 +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=special+rms_rows +seed=7 +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=registers+mode_resets+mode_refusal +seed=8 +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=reset_compute +seed=9 +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=reset_config +seed=10 +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=reset_both +seed=11 +cases=build/cashel_sfu_900mhz_eco5/tests/cases",
      "+test=reset_transfers +seed=12 +period_ns=1.111 +cases=build/cashel_sfu_900mhz_eco5/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/cashel_sfu_900mhz_eco5/model/sfu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "sfu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cashel_sfu.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
