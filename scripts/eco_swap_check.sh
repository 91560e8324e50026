#!/usr/bin/env bash
# runs the ECO stage on a routed database (DATABASE) once with each bad repair from tests/cases and passes only if
# the stage stops on its swap check each time without writing its database
# a database without wires stops the stage earlier, at its extraction, and fails this script
set -uo pipefail
cd "$(dirname "$0")/.."
database=${DATABASE:-build/flow/route.odb}
out=${OUT:-build/eco_swap_check}
threads=${FLOW_THREADS:-4}
if [ ! -f "$database" ]; then
    echo "eco_swap_check: no database $database"
    exit 1
fi
failed=0
for case in "eco_bad_swap:whose outline or pins differ" "eco_bad_pins:the nets on the pins of"; do
    name=${case%%:*}
    expected=${case#*:}
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    ln -s "$(realpath "$database")" "$dir/route.odb"
    FLOW_BUILD=$dir FLOW_THREADS=$threads openroad -exit -no_splash -threads "$threads" \
        "tests/cases/$name.tcl" > "$dir/eco.log" 2>&1
    status=$?
    grep -E "^$name|^eco:|Error" "$dir/eco.log" | tail -n 4
    if [ "$status" -eq 0 ]; then
        echo "eco_swap_check: $name FAIL, the stage finished"
        failed=1
    elif ! grep -q "$expected" "$dir/eco.log"; then
        echo "eco_swap_check: $name FAIL, the stage stopped (status $status) but not on the swap check"
        failed=1
    elif [ -f "$dir/eco.odb" ]; then
        echo "eco_swap_check: $name FAIL, the stage wrote its database"
        failed=1
    else
        echo "eco_swap_check: $name pass, the stage stopped on the bad change"
    fi
done
exit $failed
