#!/bin/sh
# Inversion unit test: random REs against the reference, then a run with one spoiled expected value
# that must fail. Options: -m N builds with INV_MULTS = N, -t DIR checks against a model trace.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
mults=
trace=
while getopts m:t: option; do
  case $option in
    m) mults=$OPTARG ;;
    t) trace=$OPTARG ;;
    *) exit 2 ;;
  esac
done

build=$root/build/inv/sim${mults:+_$mults}
package=$root/rtl/common/meq_pkg.sv
mkdir -p "$build"
if [ -n "$mults" ]; then
  sed "s/localparam int INV_MULTS = [0-9]*;/localparam int INV_MULTS = $mults;/" "$package" > "$build/meq_pkg.sv"
  package=$build/meq_pkg.sv
fi

verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build" \
  --top-module inv_tb -o inv_tb "$package" "$root/rtl/common/meq_clock_gate.sv" \
  "$root/tests/unit/inv/ICGx1_ASAP7_75t_R.sv" "$root"/rtl/part/meq_inv*.sv \
  "$root/tests/unit/inv/inv_tb.sv" > "$build/build.log"

plusargs=${trace:+"+trace=$trace"}
"$build/inv_tb" +verilator+seed+1 $plusargs

if "$build/inv_tb" +verilator+seed+1 $plusargs +corrupt=5 > "$build/corrupt.log" 2>&1; then
  echo "inv_tb: a spoiled expected value was not caught"
  exit 1
fi
grep -m 1 "RE 5 recip" "$build/corrupt.log"
echo "inv_tb: the spoiled run failed as it must"
