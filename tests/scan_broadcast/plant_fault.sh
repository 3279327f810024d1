#!/bin/bash
# Copies the RTL to OUT/rtl with one fault planted: plant_fault.sh FAULT OUT
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: plant_fault.sh FAULT OUT"
  exit 2
fi
fault=$1
out=$2

case $fault in
  bus_valid_held)
    file=hte_crossbar.sv
    edit="s/bc_in_valid <= 1'b0;/bc_in_valid <= bc_in_valid;/" ;;
  bus_valid_unreset)
    file=hte_crossbar.sv
    edit="s/bc_in_valid <= 1'b0;/bc_in_valid <= bc_first | bc_second;/" ;;
  remote_complete_held)
    file=hte_remote_queue.sv
    edit="/if (!rst_n) begin/{n;s/complete_q\[entry\] <= 1'b0;/complete_q[entry] <= complete_q[entry];/}" ;;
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
