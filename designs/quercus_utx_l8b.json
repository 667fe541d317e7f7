{
  "top": "quercus_utx_l8",
  "files": [
    "build/quercus_utx_l8b/src/rtl/utx_sync.sv",
    "build/quercus_utx_l8b/src/rtl/utx_reset_sync.sv",
    "build/quercus_utx_l8b/src/rtl/utx_clock_gate.sv",
    "build/quercus_utx_l8b/src/rtl/utx_sram_256x64.sv",
    "build/quercus_utx_l8b/src/rtl/utx_sram_256x32.sv",
    "build/quercus_utx_l8b/src/rtl/utx_sram_64x28.sv",
    "build/quercus_utx_l8b/src/rtl/utx_cdc.sv",
    "build/quercus_utx_l8b/src/rtl/utx_regs.sv",
    "build/quercus_utx_l8b/src/rtl/utx_payload_fifo.sv",
    "build/quercus_utx_l8b/src/rtl/utx_mapper.sv",
    "build/quercus_utx_l8b/src/rtl/utx_framer.sv",
    "build/quercus_utx_l8b/src/rtl/utx_nco.sv",
    "build/quercus_utx_l8b/src/rtl/utx_rrc_filter.sv",
    "build/quercus_utx_l8b/src/rtl/utx_rotator.sv",
    "build/quercus_utx_l8b/src/rtl/utx_formatter.sv",
    "build/quercus_utx_l8b/src/rtl/utx_lane_slice.sv",
    "build/quercus_utx_l8b/src/rtl/quercus_utx.sv",
    "build/quercus_utx_l8b/src/rtl/quercus_utx_l8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_cfg",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "quercus_utx_tb",
    "files": [
      "build/quercus_utx_l8b/src/tb/quercus_utx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/quercus_utx_l8b/src/tests/cases/lanes8"
    ],
    "seconds": 40,
    "timescale": "1ps/100fs",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=coefficients",
      "+test=grants",
      "+test=underrun",
      "+test=frequency",
      "+test=sign",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=sync_grants",
      "+test=owed_words",
      "+test=invert"
    ],
    "defines": {
      "UTX_LANES": "8",
      "UTX_TOP": "quercus_utx_l8",
      "UTX_CASES": "\"build/quercus_utx_l8b/src/tests/cases/lanes8\""
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/quercus_utx_l8b/src/model/quercus_utx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/quercus_utx_l8b/setup.tcl",
    "sdc": [
      "flow/constraints/quercus_utx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_rate_mbd",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
