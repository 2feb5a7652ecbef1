#!/bin/bash
# Unknown registers in a bench case
# Seen to fail on a copy of the 1.2 netlist whose u_regs.u_file.threshold had lost its reset (input B of cell
# _152650_, the reset term of the register's load enable, tied low), run with the register port started at
# random: the bench read THRESHOLD as 00000011 for 0000000a, failed, and the script stopped with TRACE FAIL.

set -euo pipefail

fail() {
  echo "TRACE FAIL: $*"
  exit 1
}

for variable in SIMULATOR WORK_DIR; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
BENCH=${BENCH:-build/eco1/src/tb/limpkin_tb.sv}
CASE=${CASE:-reset_both}
START=${START:-unknown}
PART=${PART:-}
PLUSARGS="+test=$CASE +period_ns=0.889 ${PLUSARGS:-}"
[ -f "$BENCH" ] || fail "$BENCH is missing"
[ -f "build/eco1/src/tests/cases/$CASE/info.txt" ] || fail "case $CASE is missing"
rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR"

# Start state: every register unknown, or a random two-state start of the block or of one instance (PART)
case "$START" in
  unknown) [ -z "$PART" ] || fail "PART needs a random start" ;;
  random:[0-9]*)
    for variable in RANDOM_START RANDOM_START_MODULE RANDOM_START_SCOPE; do
      [ -n "${!variable:-}" ] || fail "$variable is not set"
    done
    random_start=${RANDOM_START//SEED/${START#random:}} ;;
  *) fail "START is '$START', not unknown or random:SEED" ;;
esac
start_options=()

if [ -z "${NETLIST:-}" ]; then
  # Sources, with the project's models of the memories and the clock gate cell
  [ -n "${RTL_FILES:-}" ] || fail "RTL_FILES is not set"
  {
    for folder in ${RTL_INCLUDES:-}; do echo "-I $folder"; done
    for file in $RTL_FILES sim/*.sv "$BENCH" scripts/reset_trace_probe.sv; do
      [ -f "$file" ] || fail "$file is missing"
      echo "$file"
    done
  } > "$WORK_DIR/files.f"
  if [ "$START" != unknown ] && [ -n "$PART" ]; then
    start_options=($random_start $RANDOM_START_SCOPE "limpkin_tb.dut.$PART")
  elif [ "$START" != unknown ]; then
    start_options=($random_start $RANDOM_START_MODULE limpkin)
  fi
  echo "reset trace: RTL, $(grep -c '\.sv$' "$WORK_DIR/files.f") files, case $CASE, start $START${PART:+ in $PART}"
else
  # Gate netlist on the kit's RVT models, each flop behind a wrapper that records when its output is unknown
  # The wrapper delays the flop's output by 1 ps, because without delays a flop behind a clock gate sees its
  # edge a step after the flops that feed it. The flops of PART get wrappers of their own, which the random
  # start names.
  [ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
  [ -f "$NETLIST" ] || fail "$NETLIST is missing"
  flop_cell='\b((DFFHQN|DFFLQN|SDFH|SDFL)x[0-9]+)_ASAP7_75t_(R|L|SL)'
  rules=(-e "s/${flop_cell}\b/\1_traced/g" -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g')
  if [ -n "$PART" ]; then
    rules=(-e "s/${flop_cell}(\s+\\\\$(printf '%s' "$PART" | sed -E 's/[].[$]/\\&/g'))/\1_part\4/" "${rules[@]}")
  fi
  sed -E "${rules[@]}" "$NETLIST" > "$WORK_DIR/netlist.v"
  flops=$(grep -cE '^\s*(DFFHQN|DFFLQN|SDFH|SDFL)x[0-9]+_(traced|part)\s' "$WORK_DIR/netlist.v" || true)
  part_flops=$(grep -cE '^\s*(DFFHQN|DFFLQN|SDFH|SDFL)x[0-9]+_part\s' "$WORK_DIR/netlist.v" || true)
  [ "$flops" -gt 0 ] || fail "the netlist has no flops"
  [ -z "$PART" ] || [ "$part_flops" -gt 0 ] || fail "no flop of the netlist lies in $PART"

  for flop in $(grep -oE '\b(DFFHQN|DFFLQN|SDFH|SDFL)x[0-9]+_(traced|part)\b' "$WORK_DIR/netlist.v" | sort -u); do
    case "$flop" in
      SDF*) ports="output QN, input D, input SE, input SI, input CLK"; pins=".QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK)" ;;
      *) ports="output QN, input D, input CLK"; pins=".QN(stored), .D(D), .CLK(CLK)" ;;
    esac
    cat <<EOF
\`timescale 1ns/1fs
module $flop ($ports);
  wire stored;
  ${flop%_*}_ASAP7_75t_R u_cell ($pins);
  assign #0.001 QN = stored;
  bit known = 1'b0;
  realtime changed_ns = 0.0;
  always @(QN) begin
    if (\$isunknown(QN) == known) begin
      known = !known;
      changed_ns = \$realtime;
    end
  end
  always @(reset_trace_probe.snapshot) begin
    if (!known) \$display("UNKNOWN %s %m since %0.3f", reset_trace_probe.snapshot_label, changed_ns);
  end
  final begin
    if (!known) \$display("UNKNOWN end %m since %0.3f", changed_ns);
  end
endmodule
EOF
  done > "$WORK_DIR/flops.v"
  if [ "$START" != unknown ] && [ -n "$PART" ]; then
    start_options=($random_start)
    for wrapper in $(grep -oE '^module \w+_part\b' "$WORK_DIR/flops.v" | cut -d' ' -f2); do
      start_options+=($RANDOM_START_MODULE "$wrapper")
    done
  elif [ "$START" != unknown ]; then
    start_options=($random_start $RANDOM_START_MODULE limpkin)
  fi

  {
    echo "$WORK_DIR/netlist.v"
    echo "$WORK_DIR/flops.v"
    for file in "$CELL_MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$CELL_MODELS"/empty.v; do
      [ -f "$file" ] || fail "$file is missing"
      echo "$file"
    done
    for model in sim/fake*.sv; do echo "$model"; done
    echo "$BENCH"
    echo scripts/reset_trace_probe.sv
  } > "$WORK_DIR/files.f"
  echo "reset trace: netlist $NETLIST, $flops flops," \
    "$(grep -cE '^\s*ICG\w+_ASAP7_75t_R\s' "$WORK_DIR/netlist.v" || true) clock gates, case $CASE," \
    "start $START${PART:+ in $PART ($part_flops flops)}"
fi

# Run, with the probe beside the bench
echo "reset trace: simulating ${start_options[*]:-from all unknown}"
start=$SECONDS
status=0
$SIMULATOR -f "$WORK_DIR/files.f" --top limpkin_tb --top reset_trace_probe "${start_options[@]}" $PLUSARGS \
  > "$WORK_DIR/run.log" 2>&1 || status=$?
echo "reset trace: simulation took $((SECONDS - start)) s, exit $status"
grep -E '^(summary|ERROR|BENCH|PROBE|note)' "$WORK_DIR/run.log" | head -60 || true

# Verdict of the bench, which checks the case itself; a run from all unknown may fail it
verdict=$(grep -oE '^BENCH (PASS|FAIL)$' "$WORK_DIR/run.log" | tail -1 || true)
[ -n "$verdict" ] || fail "the run printed no verdict"
echo "$verdict" > "$WORK_DIR/verdict"
echo "reset trace: $verdict"
if [ "$verdict" != "BENCH PASS" ] && [ "${REQUIRE_PASS:-yes}" = yes ]; then
  fail "the bench failed from start $START${PART:+ in $PART}"
fi
