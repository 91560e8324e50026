#!/usr/bin/env bash
# swap loop in one session, then a new session on the database it wrote (tests/cases/eco_guard_repro.tcl)
# usage: FLOW_BUILD=folder scripts/eco_guard_repro.sh name
# the folder holds route.odb, route.spef and route.sdc, and the REPRO_* settings of the case pass through
set -uo pipefail
cd "$(dirname "$0")/.."
name=${1:-repro}
build=${FLOW_BUILD:?FLOW_BUILD must name the folder with the routed database}
threads=${FLOW_THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_BUILD=$build FLOW_THREADS=$threads

# loop session
REPRO_OUTPUT=$name.odb openroad -exit -no_splash -threads "$threads" tests/cases/eco_guard_repro.tcl \
    > "$build/$name.log" 2>&1
status=$?
grep -E "^eco_guard: (setup|start|round|end|written)|^worst slack|^tns|Signal|Error" "$build/$name.log"
if [ "$status" -ne 0 ]; then
    echo "eco_guard_repro: loop session ended with status $status"
    exit "$status"
fi

# new session on the written database
REPRO_DATABASE=$name.odb REPRO_ROUNDS=0 openroad -exit -no_splash -threads "$threads" \
    tests/cases/eco_guard_repro.tcl > "$build/${name}_fresh.log" 2>&1
status=$?
grep -E "^eco_guard: start|^worst slack|^tns|Signal|Error" "$build/${name}_fresh.log" | sed 's/^/fresh: /'
exit $status
