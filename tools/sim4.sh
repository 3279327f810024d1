#!/bin/sh
# Four-state simulation with poppy: sim4.sh [--gates] FILELIST TOP [OPTION or +PLUSARG ...]
# FILELIST paths are relative to the list. --gates runs a cell netlist without
# the cells' specify blocks. Exits non-zero on $error, $fatal or a failed
# assertion.
set -eu
gates=
if [ "${1:-}" = "--gates" ]; then
  gates=+nospecify
  shift
fi
list=$1
top=$2
shift 2
exec poppy sim -F "$list" --top "$top" --seed "${SIM_SEED:-1}" --timescale 1ns/1ps $gates "$@"
