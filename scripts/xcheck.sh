#!/bin/sh
# Four-state check of rxeq_top after power-up reset (Icarus). Extra arguments
# go to iverilog, e.g. -DXCHECK_SKIP_RESET to see the check fail.
set -e
cd "$(dirname "$0")/.."
out=build/bench/xcheck
mkdir -p "$out"

iverilog -g2012 -Irtl -o "$out/xcheck.vvp" -s rxeq_xcheck_tb "$@" \
    tb/rxeq_xcheck_tb.v rtl/*.v sim/*.v
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"

grep -q "^XCHECK PASS" "$out/xcheck.log"
