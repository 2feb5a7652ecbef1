#!/bin/bash
# Bench runs on another design
# Runs every case of RUNS with one testbench on RTL_FILES or on the gate netlist NETLIST, one simulation a run,
# and counts the runs that end with BENCH PASS. A run that prints no verdict counts as failed.

set -euo pipefail

fail() {
  echo "BENCH RUNS FAIL: $*"
  exit 1
}

for variable in SIMULATOR WORK_DIR BENCH CASES RUNS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
[ -f "$BENCH" ] || fail "$BENCH is missing"
PERIOD_NS=${PERIOD_NS:-0.889}
rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR"

# Sources, with the project's models of the memories
if [ -z "${NETLIST:-}" ]; then
  [ -n "${RTL_FILES:-}" ] || fail "RTL_FILES is not set"
  {
    for folder in ${RTL_INCLUDES:-}; do echo "-I $folder"; done
    for file in $RTL_FILES sim/*.sv "$BENCH"; do
      [ -f "$file" ] || fail "$file is missing"
      echo "$file"
    done
  } > "$WORK_DIR/files.f"
  echo "bench runs: RTL, $(grep -c '\.sv$' "$WORK_DIR/files.f") files, bench $BENCH"
else
  # Netlist on the kit's RVT models, with each flop behind a wrapper that delays its output by 1 ps, because
  # without delays a flop behind a clock gate sees its edge a step after the flops that feed it.
  [ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
  [ -f "$NETLIST" ] || fail "$NETLIST is missing"
  sed -E -e 's/\b((DFFHQN|DFFLQN|SDFH|SDFL)x[0-9]+)_ASAP7_75t_(R|L|SL)\b/\1_delayed/g' \
    -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$NETLIST" > "$WORK_DIR/netlist.v"
  for flop in $(grep -oE '\b(DFFHQN|DFFLQN|SDFH|SDFL)x[0-9]+_delayed\b' "$WORK_DIR/netlist.v" | sort -u); do
    case "$flop" in
      SDF*) ports="output QN, input D, input SE, input SI, input CLK"; pins=".QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK)" ;;
      *) ports="output QN, input D, input CLK"; pins=".QN(stored), .D(D), .CLK(CLK)" ;;
    esac
    cat <<EOF
\`timescale 1ns/1fs
module $flop ($ports);
  wire stored;
  ${flop%_delayed}_ASAP7_75t_R u_cell ($pins);
  assign #0.001 QN = stored;
endmodule
EOF
  done > "$WORK_DIR/flops.v"
  [ -s "$WORK_DIR/flops.v" ] || fail "the netlist has no flops"
  {
    echo "$WORK_DIR/netlist.v"
    echo "$WORK_DIR/flops.v"
    for file in "$CELL_MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$CELL_MODELS"/empty.v; do
      [ -f "$file" ] || fail "$file is missing"
      echo "$file"
    done
    for model in sim/fake*.sv; do echo "$model"; done
    echo "$BENCH"
  } > "$WORK_DIR/files.f"
  echo "bench runs: netlist $NETLIST, $(grep -c '^module' "$WORK_DIR/flops.v") flop wrappers, bench $BENCH"
fi

# One simulation a run
passed=0
failed=()
for run in $RUNS; do
  [ -f "$CASES/$run/info.txt" ] || fail "case $run is missing from $CASES"
  start=$SECONDS
  status=0
  $SIMULATOR -f "$WORK_DIR/files.f" --top limpkin_tb ${START_OPTIONS:-} +test=$run +period_ns=$PERIOD_NS \
    > "$WORK_DIR/$run.log" 2>&1 || status=$?
  verdict=$(grep -oE '^BENCH (PASS|FAIL)$' "$WORK_DIR/$run.log" | tail -1 || true)
  summary=$(grep -E '^summary: [0-9]+ [a-z]+ errors' "$WORK_DIR/$run.log" | sed 's/^summary: //' | paste -sd, - || true)
  echo "bench runs: $run ${verdict:-no verdict} (exit $status, $((SECONDS - start)) s)${summary:+: $summary}"
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed+=("$run")
  fi
done
echo "bench runs: $passed passed, ${#failed[@]} failed${failed[*]:+: ${failed[*]}}" | tee "$WORK_DIR/verdicts.txt"
