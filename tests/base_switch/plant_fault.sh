#!/bin/bash
# Copies the RTL to OUT/rtl with one fault planted in the hold of updates
# during a BASE write: plant_fault.sh FAULT OUT
#   idle_at_once  the owners counted idle as soon as the hold starts, so BASE
#                 changes under the updates at the owners, as before the hold
#   hold_open     update requests still reach the owners during the hold
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: plant_fault.sh FAULT OUT"
  exit 2
fi
fault=$1
out=$2

file=hte_crossbar.sv
case $fault in
  idle_at_once)
    edit="s/idle_q <= hold_seen & (&owner_empty);/idle_q <= hold_seen;/" ;;
  hold_open)
    edit="s/assign xreq_open = xreq_in_ready & ~{ENGINES{hold_q}};/assign xreq_open = xreq_in_ready;/" ;;
  *)
    echo "FAIL unknown fault $fault"
    exit 2 ;;
esac

rm -rf "$out/rtl"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl"
sed -i "$edit" "$out/rtl/$file"
if cmp -s "$root/rtl/$file" "$out/rtl/$file"; then
  echo "FAIL fault $fault changed nothing in $file"
  exit 1
fi
diff "$root/rtl/$file" "$out/rtl/$file"
exit 0
