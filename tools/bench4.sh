#!/usr/bin/env bash
# Runs one test of the top-level testbench in Poppy, in four states.
# Usage: tools/bench4.sh [TEST] [SEED]
set -euo pipefail
cd "$(dirname "$0")/.."

test=${1:-latency}
seed=${2:-1}
cache=build/bench4
mkdir -p "$cache"

poppy sim -f tb/files.f --top hte_tb --timescale 1ns/1ps --cache "$cache" \
  --threads "${BENCH_THREADS:-3}" --seed "$seed" \
  "+test=$test" "+seed=$seed" +period_ns=0.888889 | tee "$cache/$test.log"
grep -v '^- ' "$cache/$test.log" | tail -n 1 | grep -qx 'BENCH PASS'
