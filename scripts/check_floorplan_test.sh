#!/bin/sh
# The floorplan check must fail on a placed top whose partition is moved out of its channel limit
# and whose west SRAM stack is turned the wrong way: check_floorplan_test.sh [DEF] [TARGETS]
set -u
def=${1:-build/toppnr/3_place.def}
targets=${2:-scripts/check_floorplan_top.toml}
bad=$(mktemp -d)/bad.def
trap 'rm -rf "$(dirname "$bad")"' EXIT

# u_part1 one micron east, the west SRAM stack unmirrored
awk '
    $2 == "u_part1" && $3 == "meq_part" { $(NF-4) = $(NF-4) + 1000 }
    $3 == "fakeram7_256x256" { sub(/ FN ;$/, " N ;") }
    { print }
' "$def" >"$bad"

output=$(python3 scripts/check_floorplan.py --level top --targets "$targets" --def "$bad" --unstitched)
status=$?
echo "$output" | grep '^FAIL'
if [ $status -ne 1 ] ||
   ! echo "$output" | grep -q '^FAIL  channels/u_part1:' ||
   ! echo "$output" | grep -q '^FAIL  macros/.*ram.*pins face .*west.*, not east'; then
    echo "check_floorplan_test: the check passed a bad floorplan"
    exit 1
fi
echo "check_floorplan_test: the check fails the bad floorplan as it should"
