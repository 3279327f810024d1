#!/bin/bash
# Builds and runs the engine-alone bench with Verilator: run.sh [BUILD_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-${BUILD_DIR:-$root/build/engine_bench}}
threads=${BENCH_THREADS:-3}
period_ns=0.888889
runs=("+test=reset_ready" "+test=ack_order" "+test=ack_order_all")

if [ "$threads" -gt 3 ]; then
  threads=3
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# engine RTL in the order of the design file
# RTL_ROOT takes the same files from another tree, such as a copy with a
# planted fault.
rtl_root=${RTL_ROOT:-$root}
mapfile -t rtl < <(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)' "$root/designs/hte_engine.json")
files=()
for name in "${rtl[@]}"; do
  files+=("$rtl_root/$name")
done
files+=("$here/hte_engine_tb.sv")

# build
# --assert lets the engine's own protocol checks judge the bench's driving.
echo "building in $build"
rm -rf "$build/obj"
if ! verilator --binary --timing --assert --timescale 1ns/1ps --top-module hte_engine_tb \
    -j "$threads" --Mdir "$build/obj" -o hte_engine_tb "${files[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%' "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 1
fi

# runs
status=0
for run in "${runs[@]}"; do
  log="$build/${run#+test=}.log"
  # shellcheck disable=SC2086
  timeout 60 "$build/obj/hte_engine_tb" $run +period_ns=$period_ns > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "PASS $run"
  else
    echo "FAIL $run: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || echo 'no verdict'), see $log"
    status=1
  fi
done

exit $status
