{
  "top": "txe",
  "files": [
    "rtl/txe_pkg.sv",
    "rtl/txe_sync.sv",
    "rtl/txe_reset_sync.sv",
    "rtl/txe_clock_gate.sv",
    "rtl/txe_clock_latch.sv",
    "rtl/txe_clock_nand.sv",
    "rtl/txe_clock_merge.sv",
    "rtl/txe_occ.sv",
    "rtl/txe_sram_256x32.sv",
    "rtl/txe_sram_512x32.sv",
    "rtl/txe_cdc_fifo.sv",
    "rtl/txe_fetch.sv",
    "rtl/txe_regs.sv",
    "rtl/txe_desc.sv",
    "rtl/txe_gate.sv",
    "rtl/txe_heads.sv",
    "rtl/txe_select.sv",
    "rtl/txe_release.sv",
    "rtl/txe_prefetch.sv",
    "rtl/txe_stream.sv",
    "rtl/txe_status.sv",
    "rtl/txe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_sys",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_tx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txe_tb",
    "files": [
      "tb/txe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gates",
      "+test=config",
      "+test=reset_tx",
      "+test=reset_sys",
      "+test=status_backpressure",
      "+test=axi_errors",
      "+test=backpressure",
      "+test=desc_errors",
      "+test=single_queue",
      "+test=slots",
      "+test=long_after_short"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txe_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
