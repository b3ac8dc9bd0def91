{
  "top": "asyut_l2",
  "files": [
    "rtl/asyut_pkg.sv",
    "rtl/asyut_secded_pkg.sv",
    "rtl/asyut_bank_pipe.sv",
    "rtl/asyut_cfg_regs.sv",
    "rtl/asyut_ckpt_ctrl.sv",
    "rtl/asyut_clock_control.sv",
    "rtl/asyut_clock_gate.sv",
    "rtl/asyut_clock_mux.sv",
    "rtl/asyut_l2.sv",
    "rtl/asyut_line_state.sv",
    "rtl/asyut_mbist.sv",
    "rtl/asyut_mem_if.sv",
    "rtl/asyut_miss_engine.sv",
    "rtl/asyut_miss_queue.sv",
    "rtl/asyut_port.sv",
    "rtl/asyut_request_xbar.sv",
    "rtl/asyut_reset_sync.sv",
    "rtl/asyut_response_xbar.sv",
    "rtl/asyut_sram_512x16.sv",
    "rtl/asyut_sram_512x64.sv",
    "rtl/asyut_sram_64x64.sv",
    "rtl/asyut_sync.sv",
    "rtl/asyut_tap.sv",
    "rtl/asyut_victim_buffer.sv"
  ],
  "inc": [],
  "defines": [
    "ASYUT_PIPELINES=4"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "cfg_clk",
      "period_ns": 16,
      "target_ns": 16
    },
    {
      "port": "jtag_tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asyut_l2_tb",
    "files": [
      "tb/asyut_tb_pkg.sv",
      "tb/asyut_axi_memory.sv",
      "tb/asyut_axil_master.sv",
      "tb/asyut_jtag_driver.sv",
      "tb/asyut_l2_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=one_port",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=ecc",
      "+test=axi",
      "+test=reset",
      "+test=bist",
      "+test=models"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/asyut_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
