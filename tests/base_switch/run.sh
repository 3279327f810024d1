#!/bin/bash
# Builds and runs the bench of BASE writes during updates with Verilator:
# run.sh [BUILD_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-${BUILD_DIR:-$root/build/base_switch}}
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
# RTL_ROOT takes the RTL from another tree. Its own design file is used when
# it has one, since a change of the RTL may add or remove files.
rtl_root=${RTL_ROOT:-$root}
design=$root/designs/hte_top.json
if [ -f "$rtl_root/designs/hte_top.json" ]; then
  design=$rtl_root/designs/hte_top.json
fi
mapfile -t rtl < <(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)' "$design")
if [ ${#rtl[@]} -eq 0 ]; then
  echo "FAIL no RTL files from $design"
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
files+=("$root"/tb/models/*.sv "$here/hte_base_switch_tb.sv")

# build
# --assert lets the RTL's own checks judge the block too. BENCH_ASSERT=0 turns
# them off in the runs.
echo "building in $build from $rtl_root"
rm -rf "$build/obj"
if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --top-module hte_base_switch_tb \
    -j "$threads" --Mdir "$build/obj" -o hte_base_switch_tb "${files[@]}" > "$build/build.log" 2>&1; then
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
  timeout 120 "$build/obj/hte_base_switch_tb" $run_flags $run +period_ns=$period_ns > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "PASS $run ($((SECONDS - start)) s): $(grep -m 1 '^[0-9]* BASE writes' "$log")"
  else
    echo "FAIL $run: $(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" || echo 'no verdict'), see $log"
    status=1
  fi
done

exit $status
