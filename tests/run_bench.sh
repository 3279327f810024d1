#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs its tests.
# Usage: tests/run_bench.sh [BUILD_DIR] [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/bench}
shift || true
threads=${BENCH_THREADS:-3}
period_ns=0.888889

runs=(
  "+test=workload"
  "+test=mixed +seed=1"
  "+test=mixed +seed=2"
  "+test=update_heavy"
  "+test=latency"
  "+test=visibility"
  "+test=core_reset"
  "+test=mem_reset"
  "+test=cfg_reset"
  "+test=axi_errors"
  "+test=write_stall"
  "+test=scan_shift"
)
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case " $run " in *" +test=$name "*) selected+=("$run") ;; esac
    done
  done
  runs=("${selected[@]}")
fi

mkdir -p "$build"
echo "building in $build"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module hte_tb -j "$threads" \
    --Mdir "$build/obj" -y rtl -f tb/files.f -o hte_tb > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

passed=0
failed=0
pending=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/hte_tb" $run +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  elif grep -q "^hte_top:bench:${name}[[:space:]]" tb/pending 2>/dev/null; then
    verdict="FAIL (pending)"
    pending=$((pending + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %-16s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m 1 '^FIGURE read_interval' "$log")"
  if [ "${verdict%% *}" = FAIL ]; then
    grep -m 3 'ERROR' "$log" | cut -c 1-300
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'runs took %.1f s together\n' "$total"
# runs listed in tb/pending count as skipped
echo "$passed passed, $failed failed, $pending skipped"
[ "$failed" -eq 0 ]
