#!/bin/bash
# hte_clocks alone: the four-state run must pass, the same bench told to
# expect the divided clocks one core edge late must fail, and the two-state
# run must pass too.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/clocks}
mkdir -p "$out"
status=0

# four-state, as written
if "$root/tools/sim4.sh" "$here/files.f" hte_clocks_tb > "$out/four_state.log" 2>&1 \
    && tail -n 5 "$out/four_state.log" | grep -q '^BENCH PASS'; then
  echo "PASS four-state run"
else
  echo "FAIL four-state run, see $out/four_state.log"
  status=1
fi

# four-state, expecting the wrong edge
if "$root/tools/sim4.sh" "$here/files.f" hte_clocks_tb +expect_edge=3 > "$out/wrong_edge.log" 2>&1; then
  echo "FAIL the bench accepted divided edges at the wrong core edge"
  status=1
elif grep -q 'first divided edges at' "$out/wrong_edge.log"; then
  echo "PASS wrong edge caught"
else
  echo "FAIL wrong-edge run ended without the expected error, see $out/wrong_edge.log"
  status=1
fi

# two-state, for portability
rm -rf "$out/verilator"
if verilator --binary --timing -j 2 --timescale 1ns/1ps -F "$here/files.f" --top-module hte_clocks_tb \
    -Mdir "$out/verilator" -o hte_clocks_tb > "$out/verilator_build.log" 2>&1 \
    && "$out/verilator/hte_clocks_tb" > "$out/two_state.log" 2>&1 \
    && grep -q '^BENCH PASS' "$out/two_state.log"; then
  echo "PASS two-state run"
else
  echo "FAIL two-state run, see $out"
  status=1
fi

exit $status
