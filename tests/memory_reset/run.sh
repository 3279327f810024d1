#!/bin/bash
# Builds and runs the bench of a memory reset with writes owed an
# acknowledgement with Verilator: run.sh [BUILD_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-${BUILD_DIR:-$root/build/memory_reset}}
threads=${BENCH_THREADS:-3}
run_flags=""
if [ "${BENCH_ASSERT:-1}" = "0" ]; then
  run_flags="+verilator+noassert"
fi
period_ns=0.888889
runs=("+seed=1" "+seed=2")

if [ "$threads" -gt 3 ]; then
  threads=3
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# top RTL in the order of the design file, then the cell and SRAM models
# RTL_ROOT takes the RTL from another tree, such as a copy with a planted
# fault.
rtl_root=${RTL_ROOT:-$root}
mapfile -t rtl < <(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)' "$root/designs/hte_top.json")
if [ ${#rtl[@]} -eq 0 ]; then
  echo "FAIL no RTL files from designs/hte_top.json"
  exit 1
fi
files=()
for name in "${rtl[@]}"; do
  if [ ! -f "$rtl_root/$name" ]; then
    echo "FAIL $rtl_root/$name is missing"
    exit 1
  fi
  files+=("$rtl_root/$name")
done
files+=("$root"/tb/models/*.sv "$here/hte_memory_reset_tb.sv")

# build
# --assert lets the RTL's own checks judge the block too. BENCH_ASSERT=0 turns
# them off in the runs, so that a planted fault is judged by the bench's own
# checks alone.
echo "building in $build"
rm -rf "$build/obj"
if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --top-module hte_memory_reset_tb \
    -j "$threads" --Mdir "$build/obj" -o hte_memory_reset_tb "${files[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 1
fi

# runs
status=0
for run in "${runs[@]}"; do
  log="$build/${run#+}.log"
  log=${log//=/_}
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/hte_memory_reset_tb" $run_flags $run +period_ns=$period_ns > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "PASS $run ($((SECONDS - start)) s): $(grep -m 1 '^[0-9]* memory resets' "$log")"
  else
    echo "FAIL $run: $(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" || echo 'no verdict'), see $log"
    status=1
  fi
done

exit $status
