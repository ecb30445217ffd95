#!/bin/sh
# Float cross-check: build the harness and run it on the committed vectors (or on the folder given)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
vectors=${1:-$root/tests/unit/float}
build=$root/build/model/float_check

mkdir -p "$build"
verilator --binary -j 1 -Wno-fatal --Mdir "$build" --top-module float_check -o float_check \
  "$root/rtl/common/meq_pkg.sv" "$root/tests/unit/float/float_check.sv" > "$build/build.log"
"$build/float_check" +vectors="$vectors"
