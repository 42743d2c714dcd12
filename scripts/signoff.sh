#!/usr/bin/env bash
# Both levels from the checkout to GDS, the sign-off command at each level,
# then the project's own checks. Every step runs; the last line counts them.
set -u
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
passed=0
failed=0
log_dir=build/signoff_logs
mkdir -p "$log_dir"
# Wall time of every tool run that make starts below. A resumed run appends
# to the times of the runs before it, after a line that marks its start.
# Stages whose inputs are unchanged by content are not run again.
export STAGE_TIMES=$log_dir/stage_times.log
echo "# make signoff started $(date -u +%Y-%m-%dT%H:%M:%SZ) at $(git rev-parse --short HEAD 2>/dev/null || echo unknown)" >> "$STAGE_TIMES"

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
        tail -n 20 "$log_dir/$name.log"
    fi
}

# SIGNOFF OPEN (every miss listed in signoff/pending) lets the run go on
verdict() {
    local log=$1
    shift
    "$@" | tee "$log_dir/$log.verdict"
    grep -Eq '^SIGNOFF (PASS|OPEN)' "$log_dir/$log.verdict"
}

# Layouts
step build_channel make THREADS=$jobs rxeq_channel-final channel-views
step build_top make THREADS=$jobs rxeq_top-final

# Sign-off command, the channel first, since the top's levels check reads its run
step signoff_channel verdict signoff_channel signoff run signoff/rxeq_channel.toml -j "$jobs"
step signoff_top verdict signoff_top signoff run signoff/rxeq_top.toml -j "$jobs"

# Own checks
step clock_layers make -k check-clock-layers
step clock_slew make -k check-clock-slew
step layout make -k check-layout
step flat_timing make -j 4 flat-timing
step scan_shift make scan-shift
step xcheck make xcheck
step powerup make powerup

echo "Tool runs and their wall times:"
cat "$STAGE_TIMES"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
