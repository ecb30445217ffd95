rtl/common/meq_sync.sv
rtl/top/meq_regs_pkg.sv
rtl/top/meq_job_queue.sv
rtl/top/meq_regs.sv
rtl/top/meq_reset_sync.sv
tests/unit/regs/regs_tb.sv
