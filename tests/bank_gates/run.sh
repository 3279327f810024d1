#!/bin/bash
# Builds and runs the bank gates bench, in two states with Verilator and in four states: run.sh [BUILD_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-${BUILD_DIR:-$root/build/bank_gates}}
threads=${BENCH_THREADS:-3}
runs=("+seed=1" "+seed=2 +mid_cycle" "+seed=3 +registered" "+seed=4 +mid_cycle")
four_state_run="+seed=5 +mid_cycle"

if [ "$threads" -gt 3 ]; then
  threads=3
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# RTL_ROOT takes the write side from another tree, such as a copy with a
# planted fault. The reference and the cell models stay this tree's.
rtl_root=${RTL_ROOT:-$root}
files=()
for name in hte_pkg hte_sync hte_reset_sync hte_clock_gate hte_clock_switch hte_clocks hte_channel_write; do
  if [ ! -f "$rtl_root/rtl/$name.sv" ]; then
    echo "FAIL $rtl_root/rtl/$name.sv is missing"
    exit 1
  fi
  files+=("$rtl_root/rtl/$name.sv")
done
files+=("$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/models/OR2x2_ASAP7_75t_R.sv"
  "$here/hte_channel_write_enables.sv" "$here/hte_bank_gates_tb.sv")
printf '%s\n' "${files[@]}" > "$build/files.f"

# verdict of one run from its log
judge() {
  local name=$1
  local log=$2
  local seconds=$3
  local exit_status=$4
  if [ "$exit_status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "PASS $name ($seconds s): $(grep -m 1 'cycles compared' "$log")"
    return 0
  fi
  echo "FAIL $name: $(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" || echo 'no verdict'), see $log"
  return 1
}

# two-state build
echo "building in $build"
rm -rf "$build/obj"
if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --top-module hte_bank_gates_tb \
    -j "$threads" --Mdir "$build/obj" -o hte_bank_gates_tb "${files[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 1
fi

# two-state runs
status=0
for run in "${runs[@]}"; do
  name=${run//+/}
  log="$build/${name// /_}.log"
  log=${log//=/_}
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/hte_bank_gates_tb" $run > "$log" 2>&1
  exit_status=$?
  judge "$run" "$log" $((SECONDS - start)) $exit_status || status=1
done

# four-state run
log="$build/four_state.log"
start=$SECONDS
# shellcheck disable=SC2086
timeout 300 "$root/tools/sim4.sh" "$build/files.f" hte_bank_gates_tb $four_state_run > "$log" 2>&1
exit_status=$?
judge "$four_state_run, four states" "$log" $((SECONDS - start)) $exit_status || status=1

exit $status
