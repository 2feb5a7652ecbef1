#!/bin/sh
# Register block unit test: Verilator build and runs
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/unit/regs}

mkdir -p "$work"

rtl="$root/rtl/limpkin_pkg.sv $root/rtl/sync_2ff.sv $root/rtl/regs_port.sv $root/rtl/regs_target.sv
  $root/rtl/regs_file.sv $root/rtl/regs.sv"

echo "run_regs: lint of the register block"
# shellcheck disable=SC2086
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module regs $rtl \
  > "$work/lint.log" 2>&1 || { cat "$work/lint.log"; exit 1; }

echo "run_regs: building with Verilator"
# The bench sets its clock periods and reset phases at run time.
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  -Wno-UNUSEDSIGNAL -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-PROCASSINIT --no-sched-zero-delay \
  --x-assign unique --x-initial unique \
  --top-module regs_tb --Mdir "$work/obj" -o regs_tb \
  "$root/rtl/limpkin_pkg.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/regs_port.sv" "$root/rtl/regs_target.sv" "$root/rtl/regs_file.sv" "$root/rtl/regs.sv" \
  "$here/regs_tb.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# each run starts from its own random state and reg_clk phase
run() {
  name=$1
  shift
  echo "run_regs: $name"
  "$work/obj/regs_tb" "$@" > "$work/$name.log" 2>&1
  status=$?
  grep -E "FAIL|passed|failed" "$work/$name.log" | tail -n 40
  return $status
}

status=0
for seed in 1 2 3 4; do
  run "seed_$seed" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 || status=1
done
run "slow_clk" +seed=5 +verilator+seed+5 +verilator+rand+reset+2 +clk_ps=2500 || status=1

# The handshake itself must not depend on the clock ratio. The reg_rst length is given for clk in
# its own range, so those tests stay out of this run.
run "clk_slower_than_reg_clk" +seed=6 +verilator+seed+6 +verilator+rand+reset+2 +clk_ps=12000 \
  +reg_reset_tests=0 || status=1

# power-up from the worst crossing state, rst_n at its minimum length
echo "run_regs: power-up from the worst crossing state, rst_n of 40 cycles"
for seed in 1 2 3 4 5 6 7 8; do
  if ! "$work/obj/regs_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
      +power_up_only=1 +worst_start=1 > "$work/worst_start_$seed.log" 2>&1; then
    grep "FAIL" "$work/worst_start_$seed.log"
    status=1
  fi
done

# bad input: a 16-cycle rst_n lets that state perform an access that no host made
echo "run_regs: bad input, rst_n of 16 cycles from the worst crossing state"
caught=0
for seed in 1 2 3 4 5 6 7 8; do
  if ! "$work/obj/regs_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
      +rst_cycles=16 +power_up_only=1 +worst_start=1 > "$work/short_rst_$seed.log" 2>&1; then
    if grep -q "access that no host made" "$work/short_rst_$seed.log"; then
      caught=$((caught + 1))
    fi
  fi
done
echo "run_regs: short rst_n caught in $caught of 8 reg_clk phases"
if [ $caught -eq 0 ]; then
  echo "run_regs: FAIL, the bench did not catch the short rst_n"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "run_regs: all runs passed"
else
  echo "run_regs: FAILED"
fi
exit $status
