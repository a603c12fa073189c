#!/bin/bash
# Four-state reset simulation

set -u -o pipefail
cd "$(dirname "$0")/../.."

BUILD="${BUILD_DIR:-build}/xprop"
KIT="${FLOW_HOME:-}/platforms/asap7"
CELL_MODELS="$KIT/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CELL_LIBERTY="$KIT/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
RAM_LIBERTY="$KIT/lib/NLDM/fakeram_256x128.lib"

fail() {
  echo "xprop: $1"
  echo "xprop: FAIL"
  exit 1
}

# Check the tools and the kit files
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$CELL_MODELS" "$CELL_LIBERTY" "$RAM_LIBERTY"; do
  [ -f "$file" ] || fail "kit file $file not found (is FLOW_HOME set?)"
done
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# Take the RTL list from make, or else from the design file
RTL="${SHP_RTL_FILES:-}"
if [ -z "$RTL" ]; then
  RTL=$(python3 -c 'import json; print(" ".join(json.load(open("designs/shp.json"))["files"]))') \
    || fail "cannot read the RTL list from designs/shp.json"
fi
INCLUDES=""
for directory in ${SHP_RTL_INC:-}; do
  INCLUDES="$INCLUDES -I $directory"
done
for file in $RTL; do
  [ -f "$file" ] || fail "RTL file $file not found"
done

# Elaborate the RTL to plain Verilog with yosys-slang. Icarus 13 cannot read the RTL
# itself: it aborts on a field of an unpacked array of structs and refuses variable
# indices into packed arrays. Muxes then carry an unknown select as X, as gates do.
echo "xprop: elaborating $(echo $RTL | wc -w) RTL files with yosys-slang"
yosys -q -l "$BUILD/elaborate.log" -p "
  read_liberty -lib $CELL_LIBERTY
  read_liberty -lib $RAM_LIBERTY
  read_slang --ignore-assertions --keep-hierarchy --top shp $INCLUDES $RTL
  hierarchy -check -top shp
  proc
  pmuxtree
  bwmuxmap
  write_verilog -noattr $BUILD/shp_elaborated.v
" > /dev/null 2>&1 || { tail -20 "$BUILD/elaborate.log"; fail "elaboration failed, see $BUILD/elaborate.log"; }

# Compile with the kit's models of the clock gate and reset synchronizer cells
echo "xprop: compiling with Icarus"
iverilog -g2012 -o "$BUILD/shp_xprop.vvp" -s shp_xprop_tb \
  tests/xprop/shp_xprop_tb.sv "$BUILD/shp_elaborated.v" tests/xprop/fakeram_256x128.v -l "$CELL_MODELS" \
  > "$BUILD/compile.log" 2>&1 || { tail -20 "$BUILD/compile.log"; fail "compile failed, see $BUILD/compile.log"; }

# Run each release order, with the idle data lines at zero and unknown
failed=0
runs=0
for order in together ring_first; do
  for idle in zero unknown; do
    log="$BUILD/run.$order.$idle.log"
    runs=$((runs + 1))
    vvp -n "$BUILD/shp_xprop.vvp" +order=$order +idle_data=$idle > "$log" 2>&1
    grep -E '^(xprop|ERROR)' "$log"
    if [ "$(grep -E '^XPROP (PASS|FAIL)' "$log" | tail -1)" = "XPROP PASS" ]; then
      echo "xprop: order $order, idle data $idle: pass"
    else
      echo "xprop: order $order, idle data $idle: FAIL, see $log"
      failed=$((failed + 1))
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  fail "$failed of $runs runs failed"
fi
echo "xprop: PASS ($runs runs)"
