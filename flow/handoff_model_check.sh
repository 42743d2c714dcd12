#!/usr/bin/env bash
# Times a level's model against its graded netlist, and fits it when told where to write
# Usage: handoff_model_check.sh LEVEL MODE CORNER MODEL [FITTED]
set -u
cd "$(dirname "$0")/.."
level=$1
mode=$2
corner=$3
model=$4
fitted=${5:-}
build=${BUILD:-build}
checks=${CHECKS:-$build/handoff_logs/model_check}
threads=${THREADS:-2}
python=${PYTHON:-python3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} LEVEL=$level MODE=$mode CORNER=$corner
export RESULTS=${RESULTS:-$build/$level} CHANNEL_RESULTS=${CHANNEL_RESULTS:-$build/rxeq_channel}
name=${level}_${mode}_$corner
mkdir -p "$checks"

# Points as clock transition (ps)/data transition (ps)/output load (fF)
# The check's points cover the receiver range, 0 to 60 ps on the clock,
# 0 to 90 ps on data and 2 to 40 fF. Each clock transition meets every data
# transition (setup and hold) and every load (clock to output). The fit
# points lie between the check's points and past the range's upper ends.
# They form a cross through 20 ps, 25 ps and 5 fF, because each further
# point costs the top's netlist session up to a minute.
check_points=${CHECK_POINTS:-"0/0/10 0/45/2 0/90/25 0/0/40 30/45/10 30/90/2 30/0/25 30/45/40 60/90/10 60/0/2 60/45/25 60/90/40"}
fit_points=${FIT_POINTS:-"5/25/5 20/25/5 45/25/5 75/25/5 20/5/1 20/60/15 20/110/20 20/5/30 20/60/50"}

# Fit values of one field of the points, for the library's note
fit_axis() {
    local unit=ps
    [ "$1" = 3 ] && unit=fF
    echo "$(tr ' ' '\n' <<< "$fit_points" | cut -d/ -f"$1" | sort -n -u | paste -sd, | sed 's/,/, /g') $unit"
}

give_up() {
    echo "FAIL model_check $name: $1"
    exit 1
}

[ -s "$model" ] || give_up "$model: missing"
for file in "$RESULTS/final.v" "$RESULTS/final.spef" "$CHANNEL_RESULTS/final.v" "$CHANNEL_RESULTS/final.spef"; do
    [ -s "$file" ] || give_up "$file: missing"
done

# Test controls that the mode holds constant have no arcs
held="scan_en scan_mode"
[ "$mode" = shift ] && held="scan_mode"

# One timing session, whose own PASS line is required
timing() {
    local side=$1 table=$2 log=$3 points=$4
    shift 4
    env SIDE="$side" TABLE="$table" POINTS="$points" "$@" \
        sta -no_splash -exit -threads "$threads" flow/handoff_model_check.tcl > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || ! grep -q '^PASS model_check' "$log"; then
        grep -E '^(FAIL|Error)' "$log" | head -5
        give_up "timing of the $side failed (exit status $status), log $log"
    fi
}

# Graded netlist, at the fit points too when the model is to be fitted
port_spef=$checks/${level}_ports.spef
$python flow/handoff_model.py port-spef "$RESULTS/final.spef" "$port_spef" > /dev/null || give_up "no output nets in $RESULTS/final.spef"
netlist_points=$check_points
[ -n "$fitted" ] && netlist_points="$check_points $fit_points"
netlist=$checks/${name}_netlist.txt
timing netlist "$netlist" "$checks/${name}_netlist.log" "$netlist_points" PORT_SPEF="$port_spef"

# Model in its wrapper
wrapper=$checks/${level}_check.v
$python flow/handoff_model.py wrapper "$model" "$wrapper" || give_up "no wrapper for $model"
measured=$checks/${name}_model.txt
timing model "$measured" "$checks/${name}_model.log" "$check_points" MODEL="$model" WRAPPER="$wrapper"

if [ -z "$fitted" ]; then
    $python flow/handoff_model.py compare "$netlist" "$measured" "$checks/$name.diff" \
        --title "$name, $model" --held $held --points $check_points
    exit $?
fi

# Fit of the raw model
# The raw model is expected to fail here, and its figures are kept for the
# record. Only a comparison that could not be made stops the flow.
$python flow/handoff_model.py compare "$netlist" "$measured" "$checks/${name}_raw.diff" \
    --title "$name, $model, as written" --held $held --points $check_points --measure \
    > "$checks/${name}_raw.txt" || { cat "$checks/${name}_raw.txt"; give_up "raw model not compared"; }
tail -1 "$checks/${name}_raw.txt"
note="The arcs carry the grade of constraints/grade.sdc, measured on the routed netlist with its SPEF"
note+=" and the clock propagated from its port, at clock pin transitions of $(fit_axis 1),"
note+=" data pin transitions of $(fit_axis 2) and output loads of $(fit_axis 3). The load index of a delay table"
note+=" adds the pin's own capacitance, and table cells off the measured cross add its row and column changes."
note+=" They carry no clock uncertainty. Each clock-to-output arc is given twice, the late delay"
note+=" under the condition VDD and the early delay under !VSS."
$python flow/handoff_model.py fit "$model" "$netlist" "$fitted" --points $fit_points --note "$note" \
    || give_up "$model not fitted"
$python flow/handoff_model.py wrapper "$fitted" "$wrapper" || give_up "no wrapper for $fitted"
measured=$checks/${name}_fitted.txt
timing model "$measured" "$checks/${name}_fitted.log" "$check_points" MODEL="$fitted" WRAPPER="$wrapper"
$python flow/handoff_model.py compare "$netlist" "$measured" "$checks/$name.diff" \
    --title "$name, $fitted" --held $held --points $check_points
