#!/bin/sh
# Top test: cases through the whole of meq_top, set up over the bus. bad_last gives one wrong
# west_est_last, which must count exactly one stream error, and the BIST runs with a stuck bit must
# report exactly that SRAM. The runs named must_fail spoil one expected beat or east word or expect
# no BIST fault, and must fail.
# Usage: run.sh [RUN ...], default all runs listed below.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/top
build=$root/build/top/sim
mkdir -p "$build"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
  --Mdir "$build" --top-module top_tb -o top_tb \
  "$root/rtl/common/meq_pkg.sv" "$root/rtl/top/meq_regs_pkg.sv" "$root/rtl/common/meq_clock_gate.sv" \
  "$root/rtl/common/meq_sync.sv" "$root"/rtl/common/meq_sram_*.sv "$root/rtl/common/meq_march.sv" \
  "$root/rtl/common/meq_march_check.sv" "$root"/macros/*.sv "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/models/AO22x1_ASAP7_75t_R.sv" \
  "$root"/rtl/part/*.sv "$root/rtl/top/meq_regs.sv" "$root/rtl/top/meq_job_queue.sv" \
  "$root/rtl/top/meq_bist_ctrl.sv" "$root/rtl/top/meq_reset_sync.sv" "$root/rtl/top/meq_top.sv" \
  "$root/rtl/top/meq_west_in.sv" "$root/rtl/top/meq_loader.sv" "$root/rtl/top/meq_dispatch.sv" \
  "$root/rtl/top/meq_interp.sv" "$root/rtl/top/meq_spine.sv" "$root/rtl/top/meq_est_mem.sv" \
  "$root/rtl/top/meq_noise_mem.sv" "$root/rtl/top/meq_root_gates.sv" "$root/rtl/top/meq_east_merge.sv" \
  "$here/top_tb.sv" > "$build/build.log" 2>&1

# run, case, jobs (- for all), options
runs="smoke smoke - +seed=1
exponents exponents - +seed=2
weights weights - +seed=3
edges edges - +seed=4
ignored_fields ignored_fields - +seed=5
workload workload - +seed=6
long_short_long workload 0,1,3 +est_gap=0 +smp_gap=0
long_short_long_stalls workload 0,1,3 +est_gap=50 +smp_gap=50 +pause=200
late_estimates smoke - +est_start=3000
late_samples exponents - +smp_start=5000
two_parts edges - +part_mask=a
one_part exponents 1 +part_mask=4 +smp_gap=0
bad_last smoke - +bad_last=60
bist smoke - +bist
bist_est_fault smoke - +bist +bist_only +sram_fault=g_sram[2] +bist_fail=4
bist_noise_fault smoke - +bist +bist_only +sram_fault=u_noise_mem +bist_fail=10
must_fail_corrupt smoke - +corrupt=101
must_fail_east smoke - +corrupt_east=20
must_fail_bist smoke - +bist +bist_only +sram_fault=g_sram[2]"

wanted=$*
status=0
echo "$runs" | while read -r run name jobs options; do
  if [ -n "$wanted" ] && ! echo " $wanted " | grep -q " $run "; then
    continue
  fi
  dir=$build/cases/$run
  [ "$jobs" = "-" ] && jobs=
  python3 "$here/prepare_case.py" "$root/tests/cases/$name" "$dir" $jobs
  seed=$(echo "$options" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  "$build/top_tb" +verilator+seed+${seed:-1} +case="$dir" $options > "$dir/run.log" 2>&1 || true
  if [ "${run#must_fail}" != "$run" ]; then
    if grep -q "PASS" "$dir/run.log"; then
      echo "$run: FAIL, passed although it must not"
      touch "$build/failed"
    else
      echo "$run: failed as it must ($(grep -h -m 1 "^top_tb: cycle" "$dir/run.log" | cut -d: -f3- | sed 's/^ //'))"
    fi
  elif grep -q "PASS" "$dir/run.log"; then
    echo "$run: PASS $(grep -h FIGURE "$dir/run.log" | sed 's/FIGURE //' | tr '\n' ' ')"
  else
    echo "$run: FAIL"
    grep -h "top_tb" "$dir/run.log" | head -12
    touch "$build/failed"
  fi
done
if [ -f "$build/failed" ]; then
  rm -f "$build/failed"
  exit 1
fi
