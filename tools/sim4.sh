#!/bin/sh
# Four-state simulation with poppy: sim4.sh FILELIST TOP [OPTION or +PLUSARG ...]
# FILELIST paths are relative to the list. Exits non-zero on $error, $fatal or
# a failed assertion.
set -eu
list=$1
top=$2
shift 2
exec poppy sim -F "$list" --top "$top" --seed "${SIM_SEED:-1}" --timescale 1ns/1ps "$@"
