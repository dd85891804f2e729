{
  "top": "wdp",
  "files": [
    "build/eco3/src/rtl/wdp.sv",
    "build/eco3/src/rtl/wdp_channel.sv",
    "build/eco3/src/rtl/wdp_ingress.sv",
    "build/eco3/src/rtl/wdp_queue.sv",
    "build/eco3/src/rtl/wdp_read_tracker.sv",
    "build/eco3/src/rtl/wdp_merge.sv",
    "build/eco3/src/rtl/wdp_transcode.sv",
    "build/eco3/src/rtl/wdp_read_return.sv",
    "build/eco3/src/rtl/wdp_regs.sv",
    "build/eco3/src/rtl/secded_72_64_enc.sv",
    "build/eco3/src/rtl/secded_72_64_dec.sv",
    "build/eco3/src/rtl/link_136_128_enc.sv",
    "build/eco3/src/rtl/link_136_128_dec.sv",
    "build/eco3/src/rtl/sram_2c_128x64.sv",
    "build/eco3/src/rtl/sram_2c_64x64.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/phy_dfi_dp.sv"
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
      "build/eco3/src/tb/wdp_tb.sv"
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
      "+test=regs",
      "+test=poison_failed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/src/model/channel.py",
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
