#!/bin/bash
# Scan shift check of a stitched netlist:
#   run.sh --level hte_engine --netlist ENGINE.v [--def ENGINE.def]
#   run.sh --level hte_top --netlist TOP.v [--def TOP.def] --block hte_engine=ENGINE.v
# The chains are traced in the netlist (and must be the same in the DEF),
# and a four-state simulation shifts a pattern through all of them. A copy
# with chain --break (default 1) broken must then fail both steps.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
level=""
netlist=""
def=""
blocks=()
broken_chain=1

while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --def) def=$2; shift 2 ;;
    --block) blocks+=("$2"); shift 2 ;;
    --break) broken_chain=$2; shift 2 ;;
    *) echo "FAIL unknown option $1"; exit 2 ;;
  esac
done

case $level in
  hte_engine|hte_top) ;;
  *) echo "FAIL --level must be hte_engine or hte_top"; exit 2 ;;
esac
out=${BUILD_DIR:-$root/build/tests/scan}/$level
mkdir -p "$out"

block_files=()
block_options=()
for block in "${blocks[@]}"; do
  block_files+=("${block#*=}")
  block_options+=(--block "$block")
done
for file in "$netlist" "$def" "${block_files[@]}"; do
  if [ -n "$file" ] && [ ! -s "$file" ]; then
    echo "FAIL $level: $file is missing or empty"
    exit 1
  fi
done
if [ -z "$netlist" ]; then
  echo "FAIL $level: no --netlist given"
  exit 2
fi
status=0

if ! python3 "$here/cell_models.py" --out "$out/cells.v" > "$out/cells.log" 2>&1; then
  cat "$out/cells.log"
  exit 1
fi

# file list with the netlist under test first, then the blocks
file_list() {
  echo "$out/cells.v"
  ls "$root"/tb/models/fakeram*.sv
  realpath "$1"
  for file in "${block_files[@]}"; do
    realpath "$file"
  done
  echo "$here/scan_shift_check.sv"
  echo "$here/${level}_scan_tb.sv"
}

simulate() {
  "$root/tools/sim4.sh" --gates "$1" "${level}_scan_tb" $(cat "$out/plusargs.txt") > "$2" 2>&1
}

# chains
def_options=()
if [ -n "$def" ]; then
  def_options=(--def "$def")
fi
if python3 "$here/chains.py" trace --netlist "$netlist" "${def_options[@]}" "${block_options[@]}" \
    --plusargs "$out/plusargs.txt" > "$out/chains.txt" 2>&1; then
  cat "$out/chains.txt"
  echo "PASS $level: chains traced"
else
  cat "$out/chains.txt"
  echo "FAIL $level: chains could not be traced"
  exit 1
fi

# shift
file_list "$netlist" > "$out/files.f"
if simulate "$out/files.f" "$out/shift.log" && grep -qx 'SCAN PASS' "$out/shift.log"; then
  echo "PASS $level: every chain shifts its pattern out after exactly its length"
else
  grep -E '^ERROR|^chain' "$out/shift.log" | head -20
  echo "FAIL $level: shift simulation, see $out/shift.log"
  status=1
fi

# bad case: the same checks on a copy with one chain broken
if ! python3 "$here/chains.py" break --netlist "$netlist" "${block_options[@]}" --chain "$broken_chain" \
    --out "$out/broken.v" > "$out/break.txt" 2>&1; then
  cat "$out/break.txt"
  echo "FAIL $level: could not break chain $broken_chain"
  exit 1
fi
cat "$out/break.txt"
if python3 "$here/chains.py" trace --netlist "$out/broken.v" "${block_options[@]}" > "$out/broken_chains.txt" 2>&1; then
  echo "FAIL $level: the broken chain was traced as whole"
  status=1
elif grep -q '^FAIL .*chain' "$out/broken_chains.txt"; then
  echo "PASS $level: tracing fails on the broken copy ($(cut -d';' -f1 "$out/broken_chains.txt"))"
else
  cat "$out/broken_chains.txt"
  echo "FAIL $level: tracing the broken copy ended without a verdict"
  status=1
fi
file_list "$out/broken.v" > "$out/broken_files.f"
if simulate "$out/broken_files.f" "$out/broken_shift.log"; then
  echo "FAIL $level: the shift simulation passed a broken chain"
  status=1
elif grep -qx 'SCAN FAIL' "$out/broken_shift.log"; then
  echo "PASS $level: shift simulation fails on the broken copy ($(grep -m 1 '^ERROR chain' "$out/broken_shift.log"))"
else
  echo "FAIL $level: the broken copy's simulation ended without a verdict, see $out/broken_shift.log"
  status=1
fi

exit $status
