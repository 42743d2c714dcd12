#!/usr/bin/env bash
# Landing checks, each run to the end; the last line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log"
    fi
}

# A verdict line of the sign-off command other than PASS, OPEN or PARTIAL fails
signoff_step() {
    local log=$1
    shift
    "$@" | tee "$log_dir/$log.verdict"
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log_dir/$log.verdict"
}

step bench_channel signoff_step bench_channel signoff run signoff/rxeq_channel.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/so_channel
step bench_top signoff_step bench_top signoff run signoff/rxeq_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/so_top
step xcheck make xcheck
step powerup make powerup
step flow_channel make ci-flow
step early_channel signoff_step early_channel signoff run signoff/rxeq_channel.toml -j 8 --early build/rxeq_channel/global_place.odb --out build/ci/early_channel
step synth_top make rxeq_top-synth
step early_top signoff_step early_top signoff run signoff/rxeq_top.toml -j 8 --early build/rxeq_top/synth.v --out build/ci/early_top
step floorplan_check make rxeq_channel-check-floorplan

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
