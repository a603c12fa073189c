#!/bin/bash
# Scan shift simulation

set -u -o pipefail
cd "$(dirname "$0")/../.."

BUILD="${BUILD_DIR:-build}"
OUT="$BUILD/checks/scan"
DATABASE="${SCAN_DB:-$BUILD/final/shp.odb}"
CHAINS="${SCAN_CHAINS:-$BUILD/cts/chains.txt}"
MODELS="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
TIME_LIMIT=3600

fail() {
  echo "scan: $1"
  echo "scan: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$DATABASE" ] || fail "database $DATABASE not found"
[ -f "$CHAINS" ] || fail "chain list $CHAINS not found"
KIT_MODELS=()
for group in AO OA SIMPLE INVBUF SEQ; do
  model=$(ls "$MODELS"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [ -n "$model" ] || fail "no $group cell model in $MODELS (is FLOW_HOME set?)"
  KIT_MODELS+=(-l "$model")
done
rm -rf "$OUT"
mkdir -p "$OUT" || fail "cannot create $OUT"

# Write the netlist and the chain table
echo "scan: writing the netlist of $DATABASE"
SCAN_DB="$DATABASE" SCAN_CHAINS="$CHAINS" SCAN_OUT="$OUT" \
  openroad -no_init -exit -threads 2 -log "$OUT/netlist.log" tests/scan/write_netlist.tcl > /dev/null 2>&1
status=$?
grep -E '^scan_netlist: |^\[ERROR|^Error' "$OUT/netlist.log"
[ $status -eq 0 ] && [ -s "$OUT/shp.v" ] && [ -s "$OUT/scan_chains.svh" ] \
  || fail "netlist writer or chain check failed, see $OUT/netlist.log"

# Map the cells onto the models
# Scan flops go to the delayed models of cells.v. The kit has behavioural
# models for RVT only, and the LVT and SLVT cells have the same functions
# and pins, so every other cell goes to its RVT model.
sed -E -e 's/\bSDFH(x[0-9])_ASAP7_75t_(SL|L|R)\b/SDFH\1_delayed/g' -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' \
  "$OUT/shp.v" > "$OUT/shp_models.v" || fail "cannot map $OUT/shp.v"

# Compile
echo "scan: compiling with Icarus"
iverilog -g2012 -I "$OUT" -s shp_scan_tb -o "$OUT/shp_scan.vvp" \
  tests/scan/shp_scan_tb.sv tests/scan/cells.v "$OUT/shp_models.v" "${KIT_MODELS[@]}" \
  > "$OUT/compile.log" 2>&1 || { tail -20 "$OUT/compile.log"; fail "compile failed, see $OUT/compile.log"; }

# Simulate
echo "scan: simulating, log in $OUT/sim.log"
timeout $TIME_LIMIT vvp -n "$OUT/shp_scan.vvp" > "$OUT/sim.log" 2>&1
status=$?
grep -E '^(scan|SCAN|ERROR)' "$OUT/sim.log"
[ $status -ne 124 ] || fail "simulation stopped after $TIME_LIMIT s"
[ $status -eq 0 ] || fail "vvp exited with status $status"
[ "$(grep -E '^SCAN (PASS|FAIL)' "$OUT/sim.log" | tail -1)" = "SCAN PASS" ] || fail "a chain check failed"
echo "scan: PASS"
