#!/bin/bash
# Copies the RTL to OUT/rtl with one fault planted in the write side's flush of
# owed writes: plant_fault.sh FAULT OUT
#   owed_down_bit6       bit 6 of the owed count's down step inverted
#   flush_error_dropped  the answers of a memory reset's flush given without
#                        the error bit
#   flush_count_held     the flush count no longer steps down after the reset
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: plant_fault.sh FAULT OUT"
  exit 2
fi
fault=$1
out=$2

file=hte_channel_write.sv
case $fault in
  owed_down_bit6)
    edit="s/assign owed_down = owed - 1'b1;/assign owed_down = (owed - 1'b1) ^ 7'h40;/" ;;
  flush_error_dropped)
    edit="s/wack_error <= flushing || b_error;/wack_error <= b_error;/" ;;
  flush_count_held)
    edit="s/flush_count <= flush_count - 1'b1;/flush_count <= flush_count;/" ;;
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
