#!/bin/sh
# a netlist is checked by setting DESIGN_FILES to it and CELL_MODELS to its cell and macro models
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

DESIGN_FILES=${DESIGN_FILES:-"rtl/ifu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/ifu_pkg.sv$' | tr '\n' ' ')"}
CELL_MODELS=${CELL_MODELS:-"tb/ifu_bench_pkg.sv $(ls tb/models/*.v | tr '\n' ' ')"}
OUT=${OUT:-build/xprop}

mkdir -p "$OUT"
rm -f "$OUT/xprop.vvp" "$OUT/xprop.log"

# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$OUT/xprop.vvp" -s ifu_xprop_tb $CELL_MODELS $DESIGN_FILES tests/xprop/ifu_xprop_tb.sv \
    > "$OUT/compile.log" 2>&1; then
  cat "$OUT/compile.log"
  echo "XPROP FAIL compile"
  exit 1
fi

vvp -n "$OUT/xprop.vvp" > "$OUT/xprop.log" 2>&1 || true
cat "$OUT/xprop.log"

if grep -q "XPROP FAIL" "$OUT/xprop.log"; then
  exit 1
fi
if ! grep -q "^XPROP PASS" "$OUT/xprop.log"; then
  echo "XPROP FAIL no verdict"
  exit 1
fi
