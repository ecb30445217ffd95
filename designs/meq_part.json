{
  "top": "meq_part",
  "files": [
    "rtl/common/meq_pkg.sv",
    "rtl/common/meq_clock_gate.sv",
    "rtl/common/meq_sram_64x256.sv",
    "rtl/common/meq_sram_128x64.sv",
    "rtl/common/meq_march.sv",
    "rtl/common/meq_march_check.sv",
    "rtl/part/meq_apply.sv",
    "rtl/part/meq_capture.sv",
    "rtl/part/meq_cmac.sv",
    "rtl/part/meq_fadd.sv",
    "rtl/part/meq_fmul.sv",
    "rtl/part/meq_format.sv",
    "rtl/part/meq_gram.sv",
    "rtl/part/meq_inv.sv",
    "rtl/part/meq_inv_add.sv",
    "rtl/part/meq_inv_lane.sv",
    "rtl/part/meq_inv_mul.sv",
    "rtl/part/meq_inv_recip.sv",
    "rtl/part/meq_part.sv",
    "rtl/part/meq_part_bist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/settings.tcl",
    "sdc": [
      "constraints/meq_part_func.sdc"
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
