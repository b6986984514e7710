#!/bin/bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
build=${BUILD_DIR:-build/masbate_cfo}
log_dir=$build/project_checks
mkdir -p "$log_dir"
figures=$build/reports/project_figures.txt
: > "$figures"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name (log: $log_dir/$name.log)"
    tail -n 20 "$log_dir/$name.log"
  fi
  grep -h '^FIGURE ' "$log_dir/$name.log" >> "$figures"
}

measure_targets() {
  MEASURE_DB=$build/final.odb MEASURE_SPEF=$build/final.spef BUILD_DIR=$build \
    openroad -no_init -no_splash -threads "$threads" -exit flow/measure_targets.tcl
}

# Each check must also fail on a known-bad input.
targets_catch_spoiled() {
  SPOIL_DB=$build/final.odb SPOIL_OUT=$build/spoiled_targets.odb BUILD_DIR=$build \
    openroad -no_init -no_splash -threads "$threads" -exit flow/spoil_targets.tcl
}

# The grant entry bound cut to 10 ps, so its slack no longer covers the clock skews.
entry_margin_short_bound() {
  local sdc=$log_dir/func_short_entry.sdc
  local report=$log_dir/targets_short_entry.txt
  cp constraints/common.sdc "$log_dir/"
  sed 's/^set_max_delay 941.176 \(-ignore_clock_latency -from \[get_cells u_grant_fifo.entries\*\]\)/set_max_delay 10 \1/' \
    constraints/func.sdc > "$sdc"
  grep -q '^set_max_delay 10 -ignore_clock_latency -from \[get_cells u_grant_fifo.entries' "$sdc" \
    || { echo "no grant entry bound in the constraints"; return 2; }
  MEASURE_SDC=$sdc MEASURE_REPORT=$report measure_targets
  local status=$?
  grep '^entry_margin ' "$report" || { echo "no entry_margin figure"; return 2; }
  grep -q '^entry_margin .* FAIL$' "$report" || return 0
  return "$status"
}

fanout_nets() {
  BUILD_DIR=$build openroad -no_init -no_splash -threads "$threads" -exit flow/check_fanout_nets.tcl
}

fanout_nets_spoiled() {
  FANOUT_SPOIL=1 fanout_nets
}

hold_classes() {
  BUILD_DIR=$build openroad -no_init -no_splash -threads "$threads" -exit flow/hold_classes.tcl
}

# A hold cell list that names a cell the database does not hold.
hold_classes_missing() {
  local list=$log_dir/hold_cells_missing/hold_cells.txt
  mkdir -p "$(dirname "$list")"
  { cat "$build/reports/hold_cells.txt"; echo hold_missing_0; } > "$list"
  HOLD_CELLS=$list hold_classes
}

# A hold cell whose register has lost its clock, so the cell fits no class.
hold_classes_unclassified() {
  HOLD_SPOIL=1 hold_classes
}

# A check shown a known-bad input must fail on it (exit 1), not stop for want of a tool (exit 2).
fails() {
  "$@"
  [ $? -eq 1 ]
}

# THE FINAL NETLIST AND DATABASE
step scan_shift bash tests/run_scan_shift.sh "$build/final.v" "$build/reports/scan_chains.txt"
step four_state_reset_netlist env NETLIST="$build/final.v" bash tests/run_reset_xcheck.sh
step targets measure_targets
step scan_shift_catches_swap fails bash tests/run_scan_shift.sh --spoil swap "$build/final.v" "$build/reports/scan_chains.txt"
step targets_catch_spoiled targets_catch_spoiled
step entry_margin_catches_short_bound fails entry_margin_short_bound
step fanout_nets fanout_nets
step fanout_nets_catch_spoiled fails fanout_nets_spoiled
step hold_classes_catch_missing fails hold_classes_missing
step hold_classes_catch_unclassified fails hold_classes_unclassified
step hold_classes hold_classes

# HAND-OFF VIEWS
step views env BUILD_DIR="$build" THREADS="$threads" bash tests/check_views.sh
step views_catch_spoiled fails env BUILD_DIR="$build" THREADS="$threads" bash tests/check_views.sh --spoil

# RTL
step four_state_reset bash tests/run_reset_xcheck.sh
step four_state_reset_catches_fault fails bash tests/run_reset_xcheck.sh --fault
step register_readback bash tests/run_registers.sh
step register_readback_catches_fault fails bash tests/run_registers.sh --fault
step nco_loop_latency bash tests/run_loop_engine.sh

echo "project checks: $passed passed, $failed failed"
[ -z "$failures" ] || echo "failed:$failures"
[ "$failed" -eq 0 ]
