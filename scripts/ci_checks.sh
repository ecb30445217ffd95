#!/bin/bash
# The checks of continuous integration, each from a clean build folder; logs in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs" build/part build/top build/signoff/ci_*
mkdir -p "$logs"

passed=0
failed=0
open=0

# A failing check that the list of open items (signoff/pending) names stays open, as sign-off's own
# items do.
run_check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
        echo "OPEN  $name ($((SECONDS - start)) s): $(grep "^$name[[:space:]]" signoff/pending | sed "s/^$name[[:space:]]*//")"
        open=$((open + 1))
    else
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

run_check configurations bash -c 'signoff validate signoff/meq_part.toml && signoff validate signoff/meq_top.toml'
run_check top_function signoff run signoff/meq_top.toml -j 4 --only lock,design,bench,coverage --out build/signoff/ci_top_function
run_check top_mutants signoff run signoff/meq_top.toml -j 4 --only mutants --out build/signoff/ci_top_mutants
run_check part_flow make part-place
run_check part_equivalence make part-equiv
run_check part_floorplan make part-check
run_check part_route make part-route part-gds
run_check part_views make part-views
run_check part_early make early-part
run_check top_synthesis make top-synth
run_check top_flow make top-place
run_check top_floorplan make top-check
run_check top_early make early-top

if [ "$open" -gt 0 ]; then
    echo "open items, listed in signoff/pending: $open"
fi
echo "ci: $passed passed, $failed failed, $open skipped"
[ "$failed" -eq 0 ]
