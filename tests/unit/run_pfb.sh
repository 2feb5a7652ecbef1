#!/bin/sh
# Filter unit test: model case, Verilator build and run, for each TAPS given (all by default)
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/unit/pfb}
seed=${2:-1}
taps_list=${3:-"3 4 5 6"}

for taps in $taps_list; do
  folder="$work/taps$taps"
  mkdir -p "$folder"

  echo "run_pfb: TAPS $taps, writing the case into $folder"
  python3 "$here/pfb_cases.py" "$folder" --taps "$taps" --seed "$seed"

  # unknown start state, so that the run shows what reset alone clears
  echo "run_pfb: TAPS $taps, building with Verilator"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
    --x-assign unique --x-initial unique -GTAPS="$taps" -I"$root/rtl" \
    --top-module pfb_tb --Mdir "$folder/obj" -o pfb_tb \
    "$root/rtl/limpkin_pkg.sv" "$root/rtl/pfb_delay.sv" "$root/rtl/pfb_branch.sv" "$root/rtl/pfb.sv" \
    "$here/pfb_tb.sv" > "$folder/build.log" 2>&1 || { cat "$folder/build.log"; exit 1; }

  echo "run_pfb: TAPS $taps, running"
  "$folder/obj/pfb_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +stimulus="$folder/stimulus.txt" +expect="$folder/expect.txt"
done
