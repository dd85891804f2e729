{
  "top": "wdp",
  "files": [
    "rtl/wdp.sv",
    "rtl/wdp_channel.sv",
    "rtl/wdp_ingress.sv",
    "rtl/wdp_queue.sv",
    "rtl/wdp_read_tracker.sv",
    "rtl/wdp_merge.sv",
    "rtl/wdp_transcode.sv",
    "rtl/wdp_read_return.sv",
    "rtl/wdp_regs.sv",
    "rtl/secded_72_64_enc.sv",
    "rtl/secded_72_64_dec.sv",
    "rtl/link_136_128_enc.sv",
    "rtl/link_136_128_dec.sv",
    "rtl/sram_2c_128x64.sv",
    "rtl/sram_2c_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/phy_dfi_dp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wdp_tb",
    "files": [
      "tb/wdp_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge_stress",
      "+test=errors",
      "+test=codes",
      "+test=reset",
      "+test=full",
      "+test=protocol",
      "+test=merge_pulse",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/channel.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "phy_dfi_dp"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wdp_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
