#!/bin/sh
# Register block and March unit tests. Every normal run must pass, and every run with one spoiled
# expectation (+break=N in regs_tb, coalesce_tb, space_tb and events_tb, a wrong fail expectation in
# march_tb) must fail.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/regs/sim
unit=$root/tests/unit/regs
mkdir -p "$build"

compile() {
  name=$1
  top=$2
  shift 2
  verilator --binary --timing --assert -j 1 -I"$unit" -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --Mdir "$build/$name" --top-module "$top" -o "$name" "$@" \
    > "$build/$name.log" 2>&1 || { tail -20 "$build/$name.log"; exit 1; }
}

failures=0

pass() {
  log=$build/$1.log
  shift
  if "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    echo "pass  $(grep "^PASS" "$log")"
  else
    echo "FAIL  $* (see $log)"
    failures=$((failures + 1))
  fi
}

must_fail() {
  log=$build/$1.log
  shift
  if "$@" > "$log" 2>&1 || ! grep -q "FAIL" "$log"; then
    echo "FAIL  spoiled run passed or did not run: $* (see $log)"
    failures=$((failures + 1))
  else
    echo "pass  spoiled run failed: $(grep -m 1 "FAIL" "$log")"
  fi
}

regs_rtl="$root/rtl/top/meq_regs_pkg.sv $root/rtl/top/meq_job_queue.sv $root/rtl/top/meq_regs.sv $root/rtl/top/meq_reset_sync.sv
  $root/rtl/common/meq_clock_gate.sv $root/tests/models/ICGx1_ASAP7_75t_R.sv $root/tests/models/AO22x1_ASAP7_75t_R.sv"

compile march_tb march_tb "$root/rtl/common/meq_march.sv" "$root/rtl/common/meq_march_check.sv" \
  "$root/macros/meq_sram_model.sv" "$root/macros/fakeram7_128x64.sv" "$unit/march_tb.sv"
compile bist_tb bist_tb "$root/rtl/common/meq_march.sv" "$root/rtl/common/meq_march_check.sv" \
  "$root/rtl/top/meq_bist_ctrl.sv" "$root/rtl/common/meq_clock_gate.sv" "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/macros/meq_sram_model.sv" "$root/macros/fakeram7_256x256.sv" \
  "$root/macros/fakeram_256x64.sv" "$unit/bist_tb.sv"
compile regs_tb regs_tb "$root/rtl/common/meq_sync.sv" $regs_rtl "$unit/regs_tb.sv"
compile regs_jitter_tb regs_tb "$unit/meq_sync_jitter.sv" $regs_rtl "$unit/regs_tb.sv"
compile coalesce_tb coalesce_tb "$root/rtl/common/meq_sync.sv" $regs_rtl "$unit/coalesce_tb.sv"
compile space_tb space_tb "$root/rtl/common/meq_sync.sv" $regs_rtl "$unit/space_tb.sv"
compile events_tb events_tb "$root/rtl/common/meq_sync.sv" $regs_rtl "$unit/events_tb.sv"
compile events_jitter_tb events_tb "$unit/meq_sync_jitter.sv" $regs_rtl "$unit/events_tb.sv"

# March C-: clean memory, stuck bit, and both wrong expectations
pass march_clean "$build/march_tb/march_tb"
pass march_fault "$build/march_tb/march_tb" +sram_fault=u_ram +expect_fail=1
must_fail march_break_fault "$build/march_tb/march_tb" +sram_fault=u_ram
must_fail march_break_clean "$build/march_tb/march_tb" +expect_fail=1

# BIST control: clean, one estimate SRAM, and the noise SRAM with partition fails
pass bist_clean "$build/bist_tb/bist_tb"
pass bist_estimate "$build/bist_tb/bist_tb" "+sram_fault=g_estimate[2]" +expect_fail=4
pass bist_mixed "$build/bist_tb/bist_tb" +sram_fault=u_noise_ram +part_fail=9c +expect_fail=1390
must_fail bist_break "$build/bist_tb/bist_tb" +sram_fault=u_noise_ram +part_fail=9c +expect_fail=1310

# register block: ideal synchronizers, then jittered ones at three fabric clock periods
for seed in 1 2 3; do
  pass "regs_seed$seed" "$build/regs_tb/regs_tb" +verilator+seed+$seed +seed=$seed
done
for seed in 1 2 3 4 5 6; do
  for half in 1000 1070 930; do
    pass "regs_jitter_${seed}_$half" "$build/regs_jitter_tb/regs_jitter_tb" +verilator+seed+$seed +seed=$seed \
      +hclk_half=$half +stress_rounds=100
  done
done

# spoiled expectations, one per test
for test in 1 2 3 4 5 6 7 8 9 10 11 12 13 14; do
  must_fail "regs_break$test" "$build/regs_jitter_tb/regs_jitter_tb" +verilator+seed+1 +seed=1 +break=$test
done

# interrupt coalescing at two clk phases, then one spoiled expectation per test
for phase in 100 900; do
  pass "coalesce_phase$phase" "$build/coalesce_tb/coalesce_tb" +clk_phase=$phase
done
for test in 1 2 3; do
  must_fail "coalesce_break$test" "$build/coalesce_tb/coalesce_tb" +break=$test
done

# queue space at two clk phases, then one spoiled expectation per test
for phase in 100 900; do
  pass "space_phase$phase" "$build/space_tb/space_tb" +clk_phase=$phase
done
for test in 1 2 3 4 5; do
  must_fail "space_break$test" "$build/space_tb/space_tb" +break=$test
done

# events around resets and the order of status and counters, at two clk phases, with jittered
# synchronizers, and one spoiled expectation per test
for phase in 100 900; do
  pass "events_phase$phase" "$build/events_tb/events_tb" +clk_phase=$phase
done
for seed in 1 2 3; do
  pass "events_jitter_$seed" "$build/events_jitter_tb/events_jitter_tb" +verilator+seed+$seed +jitter
done
for test in 1 2 3 4 5 6 7 8; do
  must_fail "events_break$test" "$build/events_tb/events_tb" +break=$test
done

if [ "$failures" -ne 0 ]; then
  echo "regs unit tests: $failures failed"
  exit 1
fi
echo "regs unit tests: all passed"
