{
  "top": "meq_top",
  "files": [
    "rtl/common/meq_pkg.sv",
    "rtl/top/meq_regs_pkg.sv",
    "rtl/common/meq_clock_gate.sv",
    "rtl/common/meq_sync.sv",
    "rtl/common/meq_sram_256x256.sv",
    "rtl/common/meq_sram_256x64.sv",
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
    "rtl/part/meq_inv_lane.sv",
    "rtl/part/meq_inv_recip.sv",
    "rtl/part/meq_part.sv",
    "rtl/part/meq_part_bist.sv",
    "rtl/top/meq_bist_ctrl.sv",
    "rtl/top/meq_dispatch.sv",
    "rtl/top/meq_east_merge.sv",
    "rtl/top/meq_est_mem.sv",
    "rtl/top/meq_interp.sv",
    "rtl/top/meq_job_queue.sv",
    "rtl/top/meq_loader.sv",
    "rtl/top/meq_noise_mem.sv",
    "rtl/top/meq_regs.sv",
    "rtl/top/meq_reset_sync.sv",
    "rtl/top/meq_root_gates.sv",
    "rtl/top/meq_spine.sv",
    "rtl/top/meq_top.sv",
    "rtl/top/meq_west_in.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "meq_tb",
    "files": [
      "tb/meq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_part,mask_zero,mask_zero_running",
      "+test=core_reset,done_before_reset",
      "+test=fabric_reset,halt_after_jobs",
      "+test=bus,error_pair",
      "+test=stalls,short_job +seed=7",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_hmem +fail_bits=aa0",
      "+test=exponents +seed=3",
      "+test=weights,config_traffic",
      "+test=bist_fault +sram_fault=u_s +fail_bits=155f"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "meq_part",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/meq_top_func.sdc"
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
