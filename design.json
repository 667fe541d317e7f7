{
  "top": "quercus_utx",
  "files": [
    "rtl/utx_sync.sv",
    "rtl/utx_reset_sync.sv",
    "rtl/utx_clock_gate.sv",
    "rtl/utx_sram_256x64.sv",
    "rtl/utx_sram_256x32.sv",
    "rtl/utx_sram_64x28.sv",
    "rtl/utx_cdc.sv",
    "rtl/utx_regs.sv",
    "rtl/utx_payload_fifo.sv",
    "rtl/utx_mapper.sv",
    "rtl/utx_framer.sv",
    "rtl/utx_nco.sv",
    "rtl/utx_rrc_filter.sv",
    "rtl/utx_rotator.sv",
    "rtl/utx_formatter.sv",
    "rtl/utx_lane_slice.sv",
    "rtl/quercus_utx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_cfg", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "quercus_utx_tb",
    "files": ["tb/quercus_utx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=owed_words"
    ],
    "defines": {"UTX_LANES": "6", "UTX_TOP": "quercus_utx", "UTX_CASES": "\"tests/cases\""}
  },
  "spec": "doc/specification.rst",
  "model": "model/quercus_utx_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/quercus_utx/setup.tcl", "sdc": ["flow/constraints/quercus_utx_func.sdc"]},
  "goal": {"figure": "symbol_rate_margin_mbd", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
