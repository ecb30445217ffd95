#!/bin/sh
# Partition bench: build with the simulator and run. Arguments are plusargs, for example
# +corrupt=5, or +bist_only +sram_fault=u_hmem +bist_fail=1.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/part/sim

mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build" \
  --top-module part_tb -o part_tb \
  "$root/rtl/common/meq_pkg.sv" \
  "$root/rtl/common/meq_clock_gate.sv" \
  "$root/rtl/common/meq_sram_64x256.sv" \
  "$root/rtl/common/meq_sram_128x64.sv" \
  "$root/rtl/common/meq_march.sv" \
  "$root/rtl/common/meq_march_check.sv" \
  "$root/macros/meq_sram_model.sv" \
  "$root/macros/fakeram7_64x256.sv" \
  "$root/macros/fakeram7_128x64.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/part/meq_fmul.sv" \
  "$root/rtl/part/meq_fadd.sv" \
  "$root/rtl/part/meq_cmac.sv" \
  "$root/rtl/part/meq_capture.sv" \
  "$root/rtl/part/meq_gram.sv" \
  "$root/rtl/part/meq_apply.sv" \
  "$root/rtl/part/meq_format.sv" \
  "$root/rtl/part/meq_part_bist.sv" \
  "$root/rtl/part/meq_part.sv" \
  "$root/rtl/part/meq_inv.sv" \
  "$root/rtl/part/meq_inv_lane.sv" \
  "$root/rtl/part/meq_inv_recip.sv" \
  "$root/tests/unit/part/part_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
cd "$root"
"$build/part_tb" +trace="$root/tests/cases/re_trace" "$@"
