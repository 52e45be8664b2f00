{
  "top": "doune_fbc",
  "files": [
    "build/fbc_part/src/rtl/fbc_pkg.sv",
    "build/fbc_part/src/rtl/fbc_sram_64x64.sv",
    "build/fbc_part/src/rtl/fbc_sram_256x48.sv",
    "build/fbc_part/src/rtl/fbc_sram_512x32.sv",
    "build/fbc_part/src/rtl/fbc_clock_gate.sv",
    "build/fbc_part/src/rtl/fbc_clock_mux.sv",
    "build/fbc_part/src/rtl/fbc_clock_inv.sv",
    "build/fbc_part/src/rtl/fbc_sync.sv",
    "build/fbc_part/src/rtl/fbc_reset_sync.sv",
    "build/fbc_part/src/rtl/fbc_delay.sv",
    "build/fbc_part/src/rtl/fbc_pad_in.sv",
    "build/fbc_part/src/rtl/fbc_pad_out.sv",
    "build/fbc_part/src/rtl/fbc_pad_supply.sv",
    "build/fbc_part/src/rtl/fbc_rx_if.sv",
    "build/fbc_part/src/rtl/fbc_rx_fifo.sv",
    "build/fbc_part/src/rtl/fbc_cancel.sv",
    "build/fbc_part/src/rtl/fbc_tx_fifo.sv",
    "build/fbc_part/src/rtl/fbc_tx_if.sv",
    "build/fbc_part/src/rtl/fbc_lane.sv",
    "build/fbc_part/src/rtl/fbc_symsync.sv",
    "build/fbc_part/src/rtl/fbc_estimator.sv",
    "build/fbc_part/src/rtl/fbc_spi.sv",
    "build/fbc_part/src/rtl/fbc_regs.sv",
    "build/fbc_part/src/rtl/fbc_restart.sv",
    "build/fbc_part/src/rtl/fbc_core.sv",
    "build/fbc_part/src/rtl/doune_fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "RX_CLK",
      "period_ns": 170.0,
      "target_ns": 170.0
    },
    {
      "port": "SCK",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbc_tb",
    "files": [
      "build/fbc_part/src/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow",
      "+test=phase",
      "+test=rst",
      "+test=dp_reset",
      "+test=spi",
      "+test=symsync",
      "+test=fullscale",
      "+test=drift",
      "+test=silence",
      "+test=underrun",
      "+test=overrun"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "fbc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/doune_fbc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
