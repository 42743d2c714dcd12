#!/usr/bin/env bash
# Reads every hand-off view back in the tool that uses it
set -u
cd "$(dirname "$0")/.."
handoff=${HANDOFF:-build/handoff}
logs=${LOGS:-build/handoff_logs}
export HANDOFF=$handoff FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$logs"
failed=0

# Warnings of the netlist with supplies that the kit causes: fillers and
# tap cells have no Liberty, and the fake RAMs' Liberty has no supply pins.
# Every other warning or error fails the file that was being read.
known='Warning 198: .*_pg[.]v line [0-9]+, module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) not found|Warning 201: .*_pg[.]v line [0-9]+, instance .* port (VDD|VSS) not found'

# One reading session. The tool's exit status, a FAIL line, a missing PASS
# line and any unknown warning each fail it.
session() {
    local name=$1
    shift
    local log=$logs/check_$name.log
    "$@" > "$log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL)' "$log"
    awk -v known="$known" -v status=$status -v logfile="$log" '
        BEGIN { file = logfile }
        /^reading / { file = $2 }
        /^(\[WARNING|\[ERROR|Warning|Error)/ {
            if ($0 ~ known) { allowed++ } else { print "FAIL " file ": " $0; bad = 1 }
        }
        /^FAIL/ { bad = 1 }
        /^PASS/ { passed = 1 }
        END {
            if (allowed) print "note " logfile ": " allowed " warnings from the kit (physical cells and RAM supplies without Liberty)"
            if (status != 0 && !bad) print "FAIL " file ": exit status " status
            if (!passed && !bad && status == 0) print "FAIL " logfile ": nothing was read"
            exit (bad || status != 0 || !passed)
        }' "$log" || failed=1
}

# Abstracts and models, in OpenROAD and in OpenSTA
for mode in func shift; do
    session views_openroad_$mode env MODE=$mode openroad -exit -no_splash flow/handoff_check_views.tcl
    session views_sta_$mode env MODE=$mode sta -no_splash -exit flow/handoff_check_views.tcl
done

# Netlists, SPEF and SDC in OpenSTA, one corner a session
for level in rxeq_channel rxeq_top; do
    session ${level}_pg env LEVEL=$level MODE=func CORNER=slow NETLIST=${level}_pg.v \
        sta -no_splash -exit flow/handoff_check_netlist.tcl
    for mode in func shift; do
        for corner in slow fast; do
            session ${level}_${mode}_$corner env LEVEL=$level MODE=$mode CORNER=$corner NETLIST=$level.v \
                sta -no_splash -exit flow/handoff_check_netlist.tcl
        done
    done
done

# Layout in KLayout
session gds klayout -zz -r flow/handoff_check_gds.py -rd handoff="$handoff"

if [ $failed -ne 0 ]; then
    echo "FAIL handoff: a view is missing or could not be read, logs in $logs"
    exit 1
fi
echo "PASS handoff: every view read back, logs in $logs"
