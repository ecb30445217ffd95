#!/bin/sh
# Inversion unit test: the model's partition trace and random REs, then two trace runs that must
# fail, one with a spoiled expected value and one with a start too soon. -m N sets INV_MULTS.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
mults=
while getopts m: option; do
  case $option in
    m) mults=$OPTARG ;;
    *) exit 2 ;;
  esac
done

trace=$root/tests/cases/re_trace
if [ ! -f "$trace/count.hex" ]; then
  echo "inv_tb: no trace in $trace"
  exit 1
fi

build=$root/build/inv/sim${mults:+_$mults}
package=$root/rtl/common/meq_pkg.sv
mkdir -p "$build"
if [ -n "$mults" ]; then
  sed "s/localparam int INV_MULTS = [0-9]*;/localparam int INV_MULTS = $mults;/" "$package" > "$build/meq_pkg.sv"
  package=$build/meq_pkg.sv
fi

verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build" \
  --top-module inv_tb -o inv_tb "$package" "$root/rtl/common/meq_clock_gate.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv" "$root/rtl/part/meq_fmul.sv" "$root/rtl/part/meq_fadd.sv" \
  "$root"/rtl/part/meq_inv*.sv "$root/tests/unit/inv/inv_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}

status=0
for run in trace random; do
  if [ $run = trace ]; then
    "$build/inv_tb" +verilator+seed+1 +trace="$trace" > "$build/$run.log" 2>&1 || status=1
  else
    "$build/inv_tb" +verilator+seed+1 > "$build/$run.log" 2>&1 || status=1
  fi
  grep "^inv_tb" "$build/$run.log" || true
  grep -q "^inv_tb: PASS" "$build/$run.log" || status=1
done
if [ $status -ne 0 ]; then
  echo "inv_tb: FAIL"
  exit 1
fi

if "$build/inv_tb" +verilator+seed+1 +trace="$trace" +corrupt=5 > "$build/corrupt.log" 2>&1; then
  echo "inv_tb: a spoiled expected value was not caught"
  exit 1
fi
grep -m 1 "RE 5 recip" "$build/corrupt.log" || true
echo "inv_tb: the spoiled run failed as it must"

if "$build/inv_tb" +verilator+seed+1 +trace="$trace" +early=7 > "$build/early.log" 2>&1 ||
  ! grep -q "start_spacing" "$build/early.log"; then
  echo "inv_tb: a start inside RE_INTERVAL was not caught by the spacing assertion"
  exit 1
fi
echo "inv_tb: the early start failed the spacing assertion as it must"
