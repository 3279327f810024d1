#!/bin/bash
# Copies the RTL to OUT/rtl with one fault planted in the channel write side: plant_fault.sh FAULT OUT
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
  low_gate_valid)
    edit='/hte_clock_gate u_low_gate/,/);/s/\.enable      (first_beat)/.enable      (wr_valid)/' ;;
  word_gate_test_on)
    edit="/hte_clock_gate u_word_gate/,/);/s/\.test_enable (test_enable)/.test_enable (1'b1)/" ;;
  low_gate_no_latch)
    edit='/hte_clock_gate u_low_gate/,/);/c\  assign low_clk = clk \& (first_beat | test_enable);' ;;
  open_steps_swapped)
    edit='s/take ? open_up : open_down;/take ? open_down : open_up;/' ;;
  owed_steps_swapped)
    edit='s/second_beat ? owed_up : owed_down;/second_beat ? owed_down : owed_up;/' ;;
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
