{
  "top": "fbc_lane10",
  "files": [
    "build/fbc10/src/rtl/fbc_pkg.sv",
    "build/fbc10/src/rtl/fbc_sram_64x64_mask.sv",
    "build/fbc10/src/rtl/fbc_clock_gate.sv",
    "build/fbc10/src/rtl/fbc_lane10.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbc_tb",
    "files": [
      "build/fbc10/src/rtl/fbc_sram_64x64.sv",
      "build/fbc10/src/rtl/fbc_sram_512x32.sv",
      "build/fbc10/src/rtl/fbc_sram_256x64.sv",
      "build/fbc10/src/rtl/fbc_sram_2p_64x64.sv",
      "build/fbc10/src/rtl/fbc_clock_mux.sv",
      "build/fbc10/src/rtl/fbc_clock_inv.sv",
      "build/fbc10/src/rtl/fbc_sync.sv",
      "build/fbc10/src/rtl/fbc_sync_fall.sv",
      "build/fbc10/src/rtl/fbc_reset_sync.sv",
      "build/fbc10/src/rtl/fbc_delay.sv",
      "build/fbc10/src/rtl/fbc_pad_in.sv",
      "build/fbc10/src/rtl/fbc_pad_out.sv",
      "build/fbc10/src/rtl/fbc_pad_supply.sv",
      "build/fbc10/src/rtl/fbc_rx_if.sv",
      "build/fbc10/src/rtl/fbc_rx_fifo.sv",
      "build/fbc10/src/rtl/fbc_cancel.sv",
      "build/fbc10/src/rtl/fbc_tx_fifo.sv",
      "build/fbc10/src/rtl/fbc_tx_if.sv",
      "build/fbc10/src/rtl/fbc_symsync.sv",
      "build/fbc10/src/rtl/fbc_estimator.sv",
      "build/fbc10/src/rtl/fbc_spi.sv",
      "build/fbc10/src/rtl/fbc_regs.sv",
      "build/fbc10/src/rtl/fbc_restart.sv",
      "build/fbc10/src/rtl/fbc_core.sv",
      "build/fbc10/src/rtl/doune_fbc.sv",
      "build/fbc10/src/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lanes10"
    ],
    "seconds": 40,
    "instance": "dut.u_core.g_lane[0].u_lane",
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
  "model": "build/fbc10/model/fbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fbc_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
