#!/bin/sh
# Burst controller unit test: Verilator build and run
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/unit/ctrl}
seed=${2:-1}

mkdir -p "$work"

echo "run_ctrl: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT \
  --top-module ctrl_tb --Mdir "$work/obj" -o ctrl_tb -I"$here" \
  "$root/rtl/limpkin_pkg.sv" "$root/rtl/frame_counter.sv" "$root/rtl/ctrl_timebase.sv" \
  "$root/rtl/grant_link.sv" "$root/rtl/grant_queue.sv" "$root/rtl/grant_dispatch.sv" \
  "$root/rtl/burst_slot.sv" "$root/rtl/lane_link.sv" "$root/rtl/lane_enable.sv" \
  "$root/rtl/perm_control.sv" "$root/rtl/record_engine.sv" "$root/rtl/report_select.sv" \
  "$root/rtl/report_queue.sv" "$root/rtl/report_link.sv" "$root/rtl/ctrl.sv" \
  "$root/rtl/sram_queue.sv" "$root/rtl/sram_record.sv" \
  "$root/sim/fakeram7_128x64.sv" "$root/sim/fakeram_256x64.sv" \
  "$here/ctrl_tb.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

echo "run_ctrl: running"
"$work/obj/ctrl_tb" +verilator+seed+"$seed"
