#!/usr/bin/env bash
# NETLIST is a gate-level netlist of the stitched or final design, or DATABASE a database to write it from, and
# CHAINS the chain file written with it
set -euo pipefail
cd "$(dirname "$0")/.."

CHAINS=${CHAINS:-build/flow/chains.txt}
OUT=${OUT:-build/scan_shift}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

for tool in iverilog vvp yosys awk; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -f $CHAINS ]] || fail "chain file $CHAINS is missing"
mkdir -p "$OUT"
rm -f "$OUT/scan.vvp" "$OUT/scan.log"

# netlist
if [[ -z ${NETLIST:-} ]]; then
  [[ -n ${DATABASE:-} ]] || fail "neither NETLIST nor DATABASE is set"
  [[ -f $DATABASE ]] || fail "database $DATABASE is missing"
  command -v openroad > /dev/null || fail "openroad is not installed"
  NETLIST=$OUT/netlist.v
  rm -f "$NETLIST"
  cat > "$OUT/write_netlist.tcl" << EOF
read_db $DATABASE
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  set signals 0
  foreach mterm [\$master getMTerms] {
    if {[\$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!\$signals} {
    dict set physical [\$master getName] 1
  }
}
write_verilog -remove_cells [dict keys \$physical] $NETLIST
EOF
  openroad -exit -no_splash -threads 1 "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 \
    || { tail -n 20 "$OUT/write_netlist.log"; fail "netlist could not be written from $DATABASE"; }
fi
[[ -f $NETLIST ]] || fail "netlist $NETLIST is missing"

# chain file
# every line must parse, every chain must be listed once with as many cells as its header gives, and the parity
# must follow the flop count, since each SDFH inverts
awk -v out="$OUT/chains.par" '
  function bad(text) { print "SCAN FAIL " FILENAME ":" FNR ": " text; failed = 1; exit 1 }
  FNR == 1 {
    if ($0 !~ /^# chain INDEX SCAN_IN SCAN_OUT LENGTH LOCKUPS PARITY/) bad("unknown header");
    next
  }
  /^chain / {
    if (open) bad("chain " index_ " has no end");
    if (NF != 7) bad("chain line has " NF " fields");
    index_ = $2; length_ = $5; lockups = $6; parity = $7;
    if (index_ !~ /^[0-9]+$/ || index_ > 15) bad("chain index " index_);
    if (index_ in seen) bad("chain " index_ " listed twice");
    if ($3 != "scan_in[" index_ "]" || $4 != "scan_out[" index_ "]") bad("chain " index_ " ports " $3 " " $4);
    if (length_ !~ /^[0-9]+$/ || length_ < 1 || length_ > 65535) bad("chain " index_ " length " length_);
    if (lockups !~ /^[0-9]+$/) bad("chain " index_ " lockups " lockups);
    if (parity != (length_ % 2 ? "odd" : "even")) bad("chain " index_ " parity " parity " for " length_ " flops");
    seen[index_] = 1; open = 1; flops = 0; latches = 0;
    next
  }
  /^flop [^ ]+$/ { if (!open) bad("flop outside a chain"); flops++; next }
  /^lockup [^ ]+$/ { if (!open) bad("lockup outside a chain"); latches++; next }
  /^end$/ {
    if (!open) bad("end outside a chain");
    if (flops != length_ || latches != lockups)
      bad("chain " index_ " lists " flops " flops and " latches " lockups, header " length_ " and " lockups);
    lengths[index_] = length_; inverted[index_] = (parity == "odd");
    open = 0;
    next
  }
  { bad("unparsed line: " $0) }
  END {
    if (failed) exit 1;
    if (open) bad("last chain has no end");
    vector = ""; mask = "";
    for (chain = 15; chain >= 0; chain--) {
      if (!(chain in lengths)) { print "SCAN FAIL chain " chain " is missing"; exit 1 }
      vector = vector sprintf("%04x", lengths[chain]);
      mask = mask inverted[chain];
    }
    print "-Pifu_scan_tb.LENGTHS=256'"'"'h" vector > out;
    print "-Pifu_scan_tb.INVERTED=16'"'"'b" mask >> out;
  }
' "$CHAINS" || exit 1

# cell models from the kit's Liberty
# flops in these models update with nonblocking assignments, so a zero-delay clock tree or clock gate cannot race the
# data. read_liberty leaves the clock gate out, and its model comes with the bench models.
models=$OUT/cell_models.v
liberty=$platform/lib/NLDM
script=""
for vt in LVT RVT SLVT; do
  for file in "$liberty"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz \
      "$liberty"/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz "$liberty"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    [[ -f $file ]] || fail "Liberty file $file is missing"
    script+="read_liberty -ignore_miss_func $file; "
  done
done
yosys -q -p "${script}write_verilog -noattr $models" > "$OUT/cell_models.log" 2>&1 \
  || { tail -n 20 "$OUT/cell_models.log"; fail "cell models could not be written"; }

# simulation
macro_models=(tb/ifu_bench_pkg.sv tb/models/*.v)
mapfile -t parameters < "$OUT/chains.par"
if ! iverilog -g2012 -o "$OUT/scan.vvp" -s ifu_scan_tb "${parameters[@]}" "$models" "${macro_models[@]}" \
    "$NETLIST" tests/scan/ifu_scan_tb.sv > "$OUT/compile.log" 2>&1; then
  tail -n 40 "$OUT/compile.log"
  fail "compile"
fi
vvp -n "$OUT/scan.vvp" > "$OUT/scan.log" 2>&1 || true
cat "$OUT/scan.log"

if grep -q "SCAN FAIL" "$OUT/scan.log"; then
  exit 1
fi
grep -q "^SCAN PASS all 16 chains" "$OUT/scan.log" || fail "no verdict"
