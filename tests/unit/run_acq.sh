#!/bin/sh
# Acquisition unit test: model case, Verilator build and run
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/unit/acq}
seed=${2:-1}

mkdir -p "$work"

echo "run_acq: writing the case into $work"
python3 "$here/acq_cases.py" "$work" --seed "$seed"

echo "run_acq: linting the unit"
verilator --lint-only -Wall --top-module acq \
  "$root/rtl/acq_quantize.sv" "$root/rtl/acq_cordic.sv" "$root/rtl/acq.sv"

echo "run_acq: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 --x-assign unique --x-initial unique \
  --top-module acq_tb --Mdir "$work/obj" -o acq_tb \
  "$root/rtl/acq_quantize.sv" "$root/rtl/acq_cordic.sv" "$root/rtl/acq.sv" "$here/acq_tb.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# registers start from random values, as after power-up
echo "run_acq: running"
"$work/obj/acq_tb" +stimulus="$work/stimulus.txt" +expect="$work/expect.txt" \
  +verilator+rand+reset+2 +verilator+seed+"$seed"
