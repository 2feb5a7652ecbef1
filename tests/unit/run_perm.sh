#!/bin/sh
# Permutation network unit test: model case, Verilator build and run
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/unit/perm}
seed=${2:-1}

mkdir -p "$work"

echo "run_perm: writing the case into $work"
python3 "$here/perm_cases.py" "$work" --seed "$seed"

echo "run_perm: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --top-module perm_tb --Mdir "$work/obj" -o perm_tb \
  "$root/rtl/limpkin_pkg.sv" "$root/rtl/perm.sv" "$here/perm_tb.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

echo "run_perm: running"
"$work/obj/perm_tb" +stimulus="$work/stimulus.txt" +expect="$work/expect.txt"
