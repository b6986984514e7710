#!/bin/bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
build=build/masbate_cfo
log_dir=build/check
mkdir -p "$log_dir"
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
}

# Committed cases must be what the generator writes now.
cases_current() {
  python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

# signoff prints SIGNOFF PARTIAL for a clean --only or --early run and exits 1 on a failed check.
signoff_partial() {
  local out=$1
  shift
  signoff_once "$out" "$@" && return 0
  # The mutant runner can lose a race between writing a run script and starting it (ETXTBSY) when the
  # machine is loaded. That run is repeated once, and the log says so.
  grep -rqs "Text file busy" "$out" || return 1
  echo "signoff: a run script was busy at start (Text file busy); running again once"
  signoff_once "$out" "$@"
}

signoff_once() {
  local out=$1
  shift
  signoff run signoff/masbate_cfo.toml -j "$threads" --out "$out" "$@" || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] not in ("PARTIAL", "OPEN"))' "$out/report.json"
}

# A check shown a known-bad input must fail on it (exit 1), not stop for want of a tool (exit 2).
fails() {
  "$@"
  [ $? -eq 1 ]
}

# MODEL AND UNIT TESTS
step model_self_test python3 model/test_model.py
step cases_current cases_current
step nco_loop_latency bash tests/run_loop_engine.sh
step four_state_reset bash tests/run_reset_xcheck.sh
step four_state_reset_catches_fault fails bash tests/run_reset_xcheck.sh --fault
step register_readback bash tests/run_registers.sh
step register_readback_catches_fault fails bash tests/run_registers.sh --fault
step scan_select_proof bash tests/prove_scan_select.sh
step scan_select_proof_catches_fault fails bash tests/prove_scan_select.sh --fault
step scan_capture_proof bash tests/prove_scan_select.sh --pin D
step scan_capture_proof_catches_fault fails bash tests/prove_scan_select.sh --pin D --fault

# FUNCTION
step signoff_function signoff_partial build/signoff/check-function --only lock,design,bench,coverage,mutants

# FLOW THROUGH GLOBAL PLACEMENT
step flow_global_place make ci-place THREADS="$threads"
step floorplan_check_fails make check-floorplan-fails-global THREADS="$threads"
step scan_chains make ci-scan THREADS="$threads"
step signoff_early signoff_partial build/signoff/check-early --early "$build/global_scan.odb"

echo "check: $passed passed, $failed failed"
[ -z "$failures" ] || echo "failed:$failures"
[ "$failed" -eq 0 ]
