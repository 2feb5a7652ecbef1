#!/bin/sh
# FFT unit test: model case, Verilator build and run
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/unit/fft}
seed=${2:-1}

mkdir -p "$work"

echo "run_fft: writing the case into $work"
python3 "$here/fft_cases.py" "$work" --seed "$seed"

echo "run_fft: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --top-module fft_tb --Mdir "$work/obj" -o fft_tb \
  "$root/rtl/limpkin_pkg.sv" "$root/rtl/fft_round.sv" "$root/rtl/fft_radix4.sv" \
  "$root/rtl/fft_twiddle_axis.sv" "$root/rtl/fft_twiddle_oblique.sv" "$root/rtl/fft_twiddle_diagonal.sv" \
  "$root/rtl/fft_corner_turn.sv" "$root/rtl/fft.sv" "$here/fft_tb.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

echo "run_fft: running"
"$work/obj/fft_tb" +stimulus="$work/stimulus.txt" +expect="$work/expect.txt"
