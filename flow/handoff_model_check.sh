#!/usr/bin/env bash
# Times a level's model against its graded netlist, and corrects it when told where to write
# Usage: handoff_model_check.sh LEVEL MODE CORNER MODEL [CORRECTED]
set -u
cd "$(dirname "$0")/.."
level=$1
mode=$2
corner=$3
model=$4
corrected=${5:-}
build=${BUILD:-build}
checks=${CHECKS:-$build/handoff_logs/model_check}
threads=${THREADS:-2}
python=${PYTHON:-python3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} LEVEL=$level MODE=$mode CORNER=$corner
export RESULTS=${RESULTS:-$build/$level} CHANNEL_RESULTS=${CHANNEL_RESULTS:-$build/rxeq_channel}
export LOAD=${LOAD:-10} SLEW=${SLEW:-0}
name=${level}_${mode}_$corner
mkdir -p "$checks"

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
    local side=$1 table=$2 log=$3
    shift 3
    env SIDE="$side" TABLE="$table" "$@" sta -no_splash -exit -threads "$threads" flow/handoff_model_check.tcl \
        > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || ! grep -q '^PASS model_check' "$log"; then
        grep -E '^(FAIL|Error)' "$log" | head -5
        give_up "timing of the $side failed (exit status $status), log $log"
    fi
}

# Graded netlist, once for the raw and the corrected model
netlist=$checks/${name}_netlist.txt
timing netlist "$netlist" "$checks/${name}_netlist.log"

# Model in its wrapper
wrapper=$checks/${level}_check.v
$python flow/handoff_model.py wrapper "$model" "$wrapper" || give_up "no wrapper for $model"
measured=$checks/${name}_model.txt
timing model "$measured" "$checks/${name}_model.log" MODEL="$model" WRAPPER="$wrapper"

if [ -z "$corrected" ]; then
    $python flow/handoff_model.py compare "$netlist" "$measured" "$checks/$name.diff" \
        --title "$name, $model" --held $held
    exit $?
fi

# Correction of the raw model
# The raw model is expected to fail here, and its differences are the
# correction. Only a comparison that could not be made stops the flow.
$python flow/handoff_model.py compare "$netlist" "$measured" "$checks/${name}_raw.diff" \
    --title "$name, $model, as written" --held $held --measure || give_up "raw model not compared"
note="The arcs carry the grade of constraints/grade.sdc, measured on the routed netlist with its SPEF"
note+=" at ideal input transitions, a $LOAD fF output load and the clock propagated from its port."
note+=" Away from that load, the slope of a delay table is scaled by the grade's cell derate."
note+=" They carry no clock uncertainty. Each clock-to-output arc is given twice, the late delay"
note+=" under the condition VDD and the early delay under !VSS."
$python flow/handoff_model.py correct "$model" "$netlist" "$measured" "$corrected" --note "$note" \
    --grade constraints/grade.sdc --load "$LOAD" || give_up "$model not corrected"
$python flow/handoff_model.py wrapper "$corrected" "$wrapper" || give_up "no wrapper for $corrected"
measured=$checks/${name}_corrected.txt
timing model "$measured" "$checks/${name}_corrected.log" MODEL="$corrected" WRAPPER="$wrapper"
$python flow/handoff_model.py compare "$netlist" "$measured" "$checks/$name.diff" \
    --title "$name, $corrected" --held $held
