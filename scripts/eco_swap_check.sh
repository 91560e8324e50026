#!/usr/bin/env bash
# the ECO stage's swap check, seen to fail: the stage runs on a routed database (DATABASE, default the route
# stage's) with its repair replaced by one that resizes a buffer (tests/cases/eco_bad_swap.tcl), and this script
# passes only if the stage stops on the changed outline without writing its database. A database without wires
# stops the stage earlier, where it writes the extracted parasitics, and fails this script
set -uo pipefail
cd "$(dirname "$0")/.."
database=${DATABASE:-build/flow/route.odb}
out=${OUT:-build/eco_swap_check}
if [ ! -f "$database" ]; then
    echo "eco_swap_check: no database $database"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"
ln -s "$(realpath "$database")" "$out/route.odb"
FLOW_BUILD=$out FLOW_THREADS=${FLOW_THREADS:-4} openroad -exit -no_splash -threads "${FLOW_THREADS:-4}" \
    tests/cases/eco_bad_swap.tcl > "$out/eco.log" 2>&1
status=$?
grep -E "eco_bad_swap|^eco:|Error" "$out/eco.log" | tail -n 5
if [ "$status" -eq 0 ]; then
    echo "eco_swap_check: FAIL, the stage finished on a resized buffer"
    exit 1
fi
if ! grep -q "whose outline or pins differ" "$out/eco.log"; then
    echo "eco_swap_check: FAIL, the stage stopped (status $status) but not on the swap check"
    exit 1
fi
if [ -f "$out/eco.odb" ]; then
    echo "eco_swap_check: FAIL, the stage wrote its database"
    exit 1
fi
echo "eco_swap_check: pass, the stage stopped on the resized buffer"
