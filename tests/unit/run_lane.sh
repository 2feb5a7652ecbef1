#!/bin/sh
# Lane unit test: model cases, Verilator build and runs
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/unit/lane}
seed=${2:-1}

mkdir -p "$work"

rtl="$root/rtl/limpkin_pkg.sv $root/rtl/acq_quantize.sv $root/rtl/acq_cordic.sv $root/rtl/acq.sv
  $root/rtl/clock_gate.sv $root/rtl/sram_delay.sv $root/rtl/delay_line.sv $root/rtl/track.sv $root/rtl/lane.sv
  $root/sim/ICGx1_ASAP7_75t_R.sv $root/sim/fakeregfile_128x64.sv"

# the acquisition unit is linted by its own test
echo "run_lane: linting the delay line and the tracker"
verilator --lint-only -Wall --top-module delay_line "$root/rtl/sram_delay.sv" "$root/rtl/delay_line.sv" \
  "$root/sim/fakeregfile_128x64.sv"
verilator --lint-only -Wall --top-module track "$root/rtl/track.sv"

echo "run_lane: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 \
  --top-module lane_tb --Mdir "$work/obj" -o lane_tb \
  $rtl "$here/lane_tb.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# default loop gains, the largest gains, and no gain at all
for gains in "7 2" "15 15" "0 0"; do
  set -- $gains
  case_folder="$work/kp$1_ki$2"
  mkdir -p "$case_folder"
  echo "run_lane: case KP $1 KI $2"
  python3 "$here/lane_cases.py" "$case_folder" --seed "$seed" --kp "$1" --ki "$2"
  "$work/obj/lane_tb" +stimulus="$case_folder/stimulus.txt" +expect="$case_folder/expect.txt"
  seed=$((seed + 1))
done
