#!/usr/bin/env bash
# Checks run on every landing; prints one line per step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
jobs=${CI_JOBS:-4}
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "FAIL  $name  $((SECONDS - start)) s, see $logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# signoff prints SIGNOFF PARTIAL for a run limited by --only or --early; FAIL
# and ERROR exit non-zero, and a missing verdict line counts as a failure.
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" > "$log.full" 2>&1
  local status=$?
  cat "$log.full"
  [ $status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$log.full"
}

# reference model
step reference python3 tests/test_reference.py

# testbench on the RTL, with coverage and mutants
step signoff_top_function signoff_partial "$logs/signoff_top_function" \
  signoff/hte_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_top_function
step signoff_engine_function signoff_partial "$logs/signoff_engine_function" \
  signoff/hte_engine.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_engine_function

# clocks and reset behaviour in four states
step clocks tests/clocks/run.sh
step reset_x tests/reset_x/run.sh

# engine flow through global placement, floorplan check, equivalence
step engine_flow make --no-print-directory ci-flow

# constraints and taps of both levels
step engine_early signoff_partial "$logs/engine_early" \
  signoff/hte_engine.toml --early build/hte_engine/placed.def -j "$jobs" --out build/signoff/ci_engine_early
step top_synthesis make --no-print-directory ENGINE_VIEWS_STAGE=placed build/hte_top/synth.v
step top_early signoff_partial "$logs/top_early" \
  signoff/hte_top.toml --early build/hte_top/synth.v -j "$jobs" --out build/signoff/ci_top_early

# own checks on the placed engine
step engine_vt python3 scripts/check_vt.py build/hte_engine/placed.def
step vt_check_fails make --no-print-directory check-vt-fails
step flat_check_fails make --no-print-directory check-flat-fails

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
