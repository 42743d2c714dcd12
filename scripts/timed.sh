#!/usr/bin/env bash
# Runs a flow command and appends its wall time to STAGE_TIMES
start=$SECONDS
"$@"
status=$?
what=$1
for arg in "$@"; do
    case $arg in
        *.tcl|*.py) what="$1 $arg"; break ;;
    esac
done
printf '%s %6d s  %s %s\n' "$(date -u +%FT%TZ)" $((SECONDS - start)) "${LEVEL:-}" "$what" \
    >> "${STAGE_TIMES:-build/stage_times.log}"
exit $status
