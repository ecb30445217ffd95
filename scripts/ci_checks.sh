#!/bin/bash
# The checks of continuous integration, each from a clean build folder; logs in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs" build/part build/top build/signoff/ci_*
mkdir -p "$logs"

# A failing check that the list of open items (signoff/pending) names stays open, as sign-off's own
# items do. Each check leaves its verdict in build/ci/NAME.verdict for the count at the end, and
# prints its lines in one write, since the branches below share the output.
run_check() {
    local name=$1
    shift
    local start=$SECONDS verdict report
    if "$@" > "$logs/$name.log" 2>&1; then
        verdict=PASS
        report="PASS  $name ($((SECONDS - start)) s)"
    elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
        verdict=OPEN
        report="OPEN  $name ($((SECONDS - start)) s): $(grep "^$name[[:space:]]" signoff/pending | sed "s/^$name[[:space:]]*//")"
    else
        verdict=FAIL
        report="FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:
$(tail -15 "$logs/$name.log" | sed 's/^/      /')"
    fi
    echo "$verdict" > "$logs/$name.verdict"
    printf '%s\n' "$report"
}

# A check on the output of another runs only after that one has passed. Without its input, make
# would start the missing stages again, beside the branch that owns them.
after() {
    local earlier=$1
    shift
    if [ "$(cat "$logs/$earlier.verdict" 2>/dev/null)" != PASS ]; then
        echo "not run: $earlier did not pass"
        return 1
    fi
    "$@"
}

# The branches below run side by side on the 15 cores, 7 + 4 + 4 threads. The layout stages keep
# their own pinned counts whatever THREADS says (eight for the partition, four for the top), so
# the partition's placement and route run over that budget for about a minute and a half. No two
# make calls that overlap build the same target, and one layout session with several corners runs
# at a time, since each rewrites the SRAM views in build/macro_views.

# mutants of the top
run_check top_mutants signoff run signoff/meq_top.toml -j 7 --only mutants --out build/signoff/ci_top_mutants &

# function checks, the partition's mutants, the unit benches and the system bench's runs outside
# sign-off (starts of the engine)
{
    run_check configurations bash -c 'for level in meq_part meq_top; do signoff validate signoff/$level.toml || exit 1; done'
    run_check top_function signoff run signoff/meq_top.toml -j 4 --only lock,design,bench,coverage --out build/signoff/ci_top_function
    run_check part_mutants signoff run signoff/meq_part.toml -j 4 --only mutants --out build/signoff/ci_part_mutants
    run_check unit_benches bash -c 'for unit in float inv part regs top; do bash tests/unit/$unit/run.sh || exit 1; done'
    run_check bench_starts make sim-extra THREADS=4
} &

# Layout of both levels and its checks. The equivalence proof takes four threads of its own, so it
# runs alone; two sub-branches of two threads each then follow, the top's layout after the
# partition's route, and the partition's early checks with its function checks.
{
    run_check part_flow make part-place THREADS=4
    run_check part_equivalence after part_flow make part-equiv
    {
        run_check part_floorplan after part_flow make part-check
        run_check part_early after part_flow make early-part THREADS=2
        run_check part_function signoff run signoff/meq_part.toml -j 2 --only lock,design,bench --out build/signoff/ci_part_function
    } &
    run_check part_route after part_flow make part-route part-gds THREADS=2
    run_check part_views after part_route make part-views THREADS=2
    run_check top_synthesis after part_views make top-synth THREADS=2
    run_check top_flow after top_synthesis make top-place THREADS=2
    run_check top_floorplan after top_flow make top-check
    run_check top_early after top_flow make early-top THREADS=2
    wait
} &
wait

passed=0
failed=0
open=0
for name in configurations top_function top_mutants part_function part_mutants unit_benches bench_starts part_flow part_equivalence \
    part_floorplan part_route part_views part_early top_synthesis top_flow top_floorplan top_early; do
    case $(cat "$logs/$name.verdict" 2>/dev/null) in
        PASS) passed=$((passed + 1)) ;;
        OPEN) open=$((open + 1)) ;;
        FAIL) failed=$((failed + 1)) ;;
        *)
            echo "FAIL  $name: no verdict, its branch ended before it"
            failed=$((failed + 1))
            ;;
    esac
done

if [ "$open" -gt 0 ]; then
    echo "open items, listed in signoff/pending: $open"
fi
echo "ci: $passed passed, $failed failed, $open skipped"
[ "$failed" -eq 0 ]
