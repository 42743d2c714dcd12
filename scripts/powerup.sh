#!/bin/sh
# Power-up check of the configuration link (Icarus), at clk_cfg 500 MHz and
# 125 MHz. POWERUP_CFG_SIDE names a file to build in place of
# rtl/rxeq_link_cfg_side.v, e.g. an older revision to see the check fail.
set -e
cd "$(dirname "$0")/.."
out=build/bench/powerup
mkdir -p "$out"

cfg_side=${POWERUP_CFG_SIDE:-rtl/rxeq_link_cfg_side.v}
sources=$(ls rtl/*.v | grep -v '^rtl/rxeq_link_cfg_side\.v$')
iverilog -g2012 -Irtl -o "$out/powerup.vvp" -s rxeq_powerup_tb "$@" \
    tb/rxeq_powerup_tb.v $sources "$cfg_side" sim/*.v

# Each run must print its own pass line; a timeout or $fatal leaves it out
status=0
for period in 2000 8000; do
    log=$out/powerup_$period.log
    timeout 300 vvp -n "$out/powerup.vvp" +cfg_period_ps=$period >"$log" 2>&1 || true
    cat "$log"
    grep -q "^POWERUP PASS" "$log" || status=1
done
exit $status
