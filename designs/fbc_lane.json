{
  "top": "fbc_lane",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_sram_64x64.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_lane.sv"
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
      "rtl/fbc_pkg.sv",
      "rtl/fbc_sram_256x48.sv",
      "rtl/fbc_sram_512x32.sv",
      "rtl/fbc_clock_mux.sv",
      "rtl/fbc_clock_inv.sv",
      "rtl/fbc_sync.sv",
      "rtl/fbc_reset_sync.sv",
      "rtl/fbc_delay.sv",
      "rtl/fbc_pad_in.sv",
      "rtl/fbc_pad_out.sv",
      "rtl/fbc_pad_supply.sv",
      "rtl/fbc_rx_if.sv",
      "rtl/fbc_rx_fifo.sv",
      "rtl/fbc_cancel.sv",
      "rtl/fbc_tx_fifo.sv",
      "rtl/fbc_tx_if.sv",
      "rtl/fbc_symsync.sv",
      "rtl/fbc_estimator.sv",
      "rtl/fbc_spi.sv",
      "rtl/fbc_regs.sv",
      "rtl/fbc_core.sv",
      "rtl/doune_fbc.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_core.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fbc_model.py",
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
