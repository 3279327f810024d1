#!/usr/bin/env bash
# Checks run on every landing, side by side where they are independent; prints
# a line as each step ends, then every step in a fixed order and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status
top_jobs=${CI_TOP_JOBS:-5}
jobs=${CI_JOBS:-3}
started=$SECONDS

# Independent steps run side by side, so a step writes its exit status and
# time to NAME.status and the summary below reads them in a fixed order.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$logs/$name.status"
  if [ $status -eq 0 ]; then
    echo "PASS  $name  $((SECONDS - start)) s (at $((SECONDS - started)) s)"
  else
    echo "FAIL  $name  $((SECONDS - start)) s (at $((SECONDS - started)) s), see $logs/$name.log"
  fi
  return $status
}

# A step that reads what an earlier one builds fails without running when
# that one failed, so that two builds never race for the same files.
after() {
  local needed=$1
  local name=$2
  local status
  status=$(cut -d ' ' -f 1 "$logs/$needed.status" 2>/dev/null)
  if [ "$status" = 0 ]; then
    step "${@:2}"
  else
    echo "not run: step $needed failed" > "$logs/$name.log"
    echo "1 0" > "$logs/$name.status"
    echo "FAIL  $name  not run, because $needed failed"
    return 1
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

steps=(reference signoff_top_function signoff_engine_function clocks reset_x scan_broadcast scan_broadcast_fails
  memory_reset memory_reset_fails base_switch base_switch_fails bank_gates bank_gates_fails
  engine_flow engine_early top_synthesis top_equivalence top_reset_data top_early engine_vt vt_check_fails flat_check_fails
  count_cells_fails reset_data_fails)

# testbench on the RTL, with coverage and mutants
step signoff_top_function signoff_partial "$logs/signoff_top_function" \
  signoff/hte_top.toml --only lock,design,bench,coverage,mutants -j "$top_jobs" --out build/signoff/ci_top_function &
step signoff_engine_function signoff_partial "$logs/signoff_engine_function" \
  signoff/hte_engine.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_engine_function &

# reference model, clocks and reset behaviour in four states, scan shift in a
# broadcast, a memory reset with writes owed, BASE writes during updates, the
# write banks' gates against their enables, own checks on bad input
{
  step reference python3 tests/test_reference.py
  step clocks tests/clocks/run.sh
  step reset_x tests/reset_x/run.sh
  step scan_broadcast make --no-print-directory scan-broadcast
  step scan_broadcast_fails make --no-print-directory scan-broadcast-fails
  step memory_reset make --no-print-directory memory-reset
  step memory_reset_fails make --no-print-directory memory-reset-fails
  step base_switch make --no-print-directory base-switch
  step base_switch_fails make --no-print-directory base-switch-fails
  step bank_gates make --no-print-directory bank-gates
  step bank_gates_fails make --no-print-directory bank-gates-fails
  step vt_check_fails make --no-print-directory check-vt-fails
  step flat_check_fails make --no-print-directory check-flat-fails
  step count_cells_fails make --no-print-directory count-cells-fails
  step reset_data_fails make --no-print-directory check-reset-data-fails
} &

# Engine flow through global placement, floorplan check and equivalence, then
# what reads the placed engine: its SLVT share and constraints and taps, and
# beside these the top's synthesis on the placed engine's views, its
# equivalence with the RTL, its resets used as data and the top's constraints
{
  step engine_flow make --no-print-directory ci-flow
  after engine_flow engine_vt python3 scripts/check_vt.py build/hte_engine/placed.def
  after engine_flow engine_early signoff_partial "$logs/engine_early" \
    signoff/hte_engine.toml --early build/hte_engine/placed.def -j "$jobs" --out build/signoff/ci_engine_early &
  after engine_flow top_synthesis make --no-print-directory ENGINE_VIEWS_STAGE=placed build/hte_top/synth.v
  # Two makes at once would both rewrite the synthesis keys, so these two
  # run one after the other.
  {
    after top_synthesis top_equivalence make --no-print-directory ENGINE_VIEWS_STAGE=placed equivalence-top
    after top_synthesis top_reset_data make --no-print-directory ENGINE_VIEWS_STAGE=placed check-reset-data
  } &
  after top_synthesis top_early signoff_partial "$logs/top_early" \
    signoff/hte_top.toml --early build/hte_top/synth.v -j "$jobs" --out build/signoff/ci_top_early
  wait
} &

wait

# summary in a fixed order; a step without a status file never finished
echo
passed=0
failed=0
for name in "${steps[@]}"; do
  status=none
  seconds=?
  if [ -f "$logs/$name.status" ]; then
    read -r status seconds < "$logs/$name.status"
  fi
  if [ "$status" = 0 ]; then
    printf 'PASS  %-24s %5s s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-24s %5s s, see %s\n' "$name" "$seconds" "$logs/$name.log"
    tail -n 15 "$logs/$name.log" 2>/dev/null | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done
echo "wall time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
