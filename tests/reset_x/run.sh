#!/bin/bash
# Four-state reset check of hte_top. With no option it runs on the RTL; with
# --netlist TOP.v it runs on the top's netlist, with the engine from
# --engine ENGINE.v or else from its RTL. The good run must pass and the bad
# runs must fail.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/reset_x}
netlist=""
engine=""

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --engine) engine=$2; shift 2 ;;
    *) echo "FAIL unknown option $1"; exit 2 ;;
  esac
done

for file in "$netlist" "$engine"; do
  if [ -n "$file" ] && [ ! -s "$file" ]; then
    echo "FAIL netlist $file is missing or empty"
    exit 1
  fi
done
if [ -n "$engine" ] && [ -z "$netlist" ]; then
  echo "FAIL --engine needs --netlist"
  exit 2
fi
mkdir -p "$out"
status=0

# file lists
# The package comes first. A netlist run takes the kit's cell models, which
# replace the models of the two cells that the RTL instantiates.
rtl_files() {
  echo "$root/rtl/hte_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/hte_pkg\.sv$'
}
if [ -z "$netlist" ]; then
  level=rtl
  {
    rtl_files
    ls "$root"/tb/models/*.sv
    echo "$here/hte_top_reset_tb.sv"
  } > "$out/files_$level.f"
  options=()
  defines=()
  bad_runs=(+skip_div_sync)
else
  level=netlist
  if ! python3 "$root/tests/scan/cell_models.py" --out "$out/cells.v" > "$out/cells.log" 2>&1; then
    cat "$out/cells.log"
    exit 1
  fi
  {
    echo "$out/cells.v"
    ls "$root"/tb/models/fakeram*.sv
    realpath "$netlist"
    if [ -n "$engine" ]; then
      realpath "$engine"
    else
      rtl_files | grep -v '/hte_top\.sv$'
    fi
    echo "$here/hte_top_reset_tb.sv"
  } > "$out/files_$level.f"
  options=(--gates)
  defines=(+define+GATE_NETLIST)
  bad_runs=(+skip_div_sync +early_release=mem +early_release=cfg)
  # With the engine's RTL an early core reset leaves the outputs known and
  # trips the engine's own assertions instead, so it counts only with the
  # engine's netlist.
  if [ -n "$engine" ]; then
    bad_runs+=(+early_release=core)
  fi
fi

run() {
  local log=$1
  shift
  "$root/tools/sim4.sh" "${options[@]}" "$out/files_$level.f" hte_top_reset_tb "${defines[@]}" "$@" > "$log" 2>&1
}

# good run
log="$out/${level}_good.log"
if run "$log" && grep -qx 'RESET_X PASS' "$log"; then
  echo "PASS $level: $(grep -m 1 'control outputs known' "$log")"
else
  grep -m 12 'ERROR' "$log"
  echo "FAIL $level: unknown control outputs or no verdict, see $log"
  status=1
fi

# bad runs
for bad in "${bad_runs[@]}"; do
  name=${bad#+}
  log="$out/${level}_${name//=/_}.log"
  if run "$log" "$bad"; then
    echo "FAIL $level $bad: the check passed a bad reset sequence, see $log"
    status=1
  elif grep -qx 'RESET_X FAIL' "$log"; then
    echo "PASS $level $bad: failed as it must ($(grep -c '^ERROR at' "$log") errors shown)"
  else
    echo "FAIL $level $bad: ended without the check's verdict, see $log"
    status=1
  fi
done

exit $status
