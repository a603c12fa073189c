#!/bin/bash
# View read-back

set -u
views_dir=$(realpath -m "${1:?give the views folder}")
gds=$(realpath -m "${2:?give the GDS}")
cd "$(dirname "$0")/.."
OPENROAD=${OPENROAD:-openroad -no_init -exit}
STA=${STA:-sta -no_init -no_splash -exit}
PYTHON_EXE=${PYTHON_EXE:-python3}
log_dir=$views_dir/read_back
mkdir -p "$log_dir"
export VIEWS_DIR=$views_dir
failed=()

# Run one check in a fresh process
# A warning or error in the log fails the check as a nonzero exit does,
# because OpenSTA only warns about SDC objects and SPEF nets it cannot find
# and about cells it cannot link.
run_check() {
  local name=$1
  local log=$log_dir/$name.log
  shift
  echo "views: checking $name"
  "$@" 2>&1 | tee "$log" | grep --line-buffered -E '^[a-z_]+: |^Error|\[ERROR'
  local status=${PIPESTATUS[0]}
  local complaints
  complaints=$(grep -E '^(Warning|Error)|\[(WARNING|ERROR)' "$log")
  if [ "$status" -ne 0 ]; then
    echo "views: FAIL $name exited with status $status, see $log"
    failed+=("$name")
  elif [ -n "$complaints" ]; then
    echo "views: FAIL $name logged $(wc -l <<< "$complaints") warnings or errors, see $log"
    head -5 <<< "$complaints"
    failed+=("$name")
  fi
}

# Read each view back
run_check lef env VIEWS_CHECK=lef $OPENROAD -threads 2 scripts/check_views.tcl
run_check netlist env VIEWS_CHECK=netlist $OPENROAD -threads 2 scripts/check_views.tcl
for corner in SS TT FF; do
  run_check liberty_$corner env VIEWS_CHECK=liberty VIEWS_CORNER=$corner $STA -threads 2 scripts/check_views.tcl
done
for mode in func shift; do
  run_check timing_$mode env VIEWS_CHECK=timing VIEWS_MODE=$mode $STA -threads 2 scripts/check_views.tcl
done
run_check gds "$PYTHON_EXE" scripts/check_gds.py "$gds"

# Compare the port timing with the budgets
# The table goes to the terminal whole, not only the progress lines.
echo "views: checking port_timing"
$STA scripts/port_timing.tcl 2>&1 | tee "$log_dir/port_timing.log"
if [ "${PIPESTATUS[0]}" -ne 0 ] || grep -qE '^(Warning|Error)' "$log_dir/port_timing.log"; then
  echo "views: FAIL port_timing, see $log_dir/port_timing.log"
  failed+=(port_timing)
fi

if [ ${#failed[@]} -ne 0 ]; then
  echo "views: FAIL read-back of ${failed[*]}"
  exit 1
fi
echo "views: every view of $views_dir reads back"
