#!/usr/bin/env bash
# runs the landing checks in order and closes with a count; a step that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
        tail -n 5 "$logs/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED"
        tail -n 40 "$logs/$name.log"
    fi
}

step bench    signoff run signoff/ifu.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_bench
step xprop    tests/xprop/run.sh
step place    make --no-print-directory stitch
step early    signoff run signoff/ifu.toml --early build/flow/stitch.odb -j 8 --out build/signoff/ci_early
step floorplan make --no-print-directory check-floorplan
step constraints make --no-print-directory check-constraints

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
