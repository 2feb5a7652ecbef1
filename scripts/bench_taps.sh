#!/bin/bash
# Testbench at another filter length

set -euo pipefail

fail() {
  echo "BENCH TAPS FAIL: $*"
  exit 1
}

# filter length, runs, sources and work folder
TAPS=${TAPS:-6}
RUNS=${RUNS:-silent_near_far dr7_dr8}
SRC_DIR=${SRC_DIR:-build/src}
WORK_DIR=${WORK_DIR:-build/bench_taps$TAPS}
PERIOD_NS=${PERIOD_NS:-0.889}
rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR"

# cases for this TAPS
echo "bench taps: generating $RUNS at TAPS $TAPS"
python3 "$SRC_DIR/tests/gen_cases.py" --taps "$TAPS" --out "$WORK_DIR/cases" $RUNS > "$WORK_DIR/cases.log" 2>&1 \
  || { cat "$WORK_DIR/cases.log"; fail "the generator stopped"; }

# sources of design.json, with the project's models of the memories and the clock gate
read -r -a rtl_files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
read -r -a includes < <(python3 -c 'import json; print(" ".join("-I" + f for f in json.load(open("design.json"))["inc"]))')
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json names no RTL file"

# The sign-off bench may not set the design's parameters, so a copy of it passes its own TAPS to the instance.
sed 's/^  limpkin dut ($/  limpkin #(.TAPS(TAPS)) dut (/' "$SRC_DIR/tb/limpkin_tb.sv" > "$WORK_DIR/limpkin_tb.sv"
[ "$(grep -c '^  limpkin #(.TAPS(TAPS)) dut ($' "$WORK_DIR/limpkin_tb.sv")" = 1 ] || fail "no instance of limpkin found in the bench"

echo "bench taps: building with TAPS $TAPS"
verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --x-assign unique --x-initial unique --top-module limpkin_tb -GTAPS="$TAPS" \
  --Mdir "$WORK_DIR/obj" -o bench "${includes[@]}" "${rtl_files[@]}" sim/*.sv "$WORK_DIR/limpkin_tb.sv" \
  > "$WORK_DIR/build.log" 2>&1 || { tail -40 "$WORK_DIR/build.log"; fail "the build failed"; }

# one simulation a run, failed unless it prints BENCH PASS
passed=0
failed=()
for run in $RUNS; do
  start=$SECONDS
  status=0
  "$WORK_DIR/obj/bench" +verilator+seed+1 +test="$run" +cases="$WORK_DIR/cases/" +period_ns="$PERIOD_NS" \
    > "$WORK_DIR/$run.log" 2>&1 || status=$?
  verdict=$(grep -oE '^BENCH (PASS|FAIL)$' "$WORK_DIR/$run.log" | tail -1 || true)
  summary=$(grep -E '^summary: [0-9]+ [a-z]+ errors' "$WORK_DIR/$run.log" | sed 's/^summary: //' | paste -sd, - || true)
  echo "bench taps: $run ${verdict:-no verdict} (exit $status, $((SECONDS - start)) s)${summary:+: $summary}"
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed+=("$run")
  fi
done
echo "bench taps: TAPS $TAPS, $passed passed, ${#failed[@]} failed${failed[*]:+: ${failed[*]}}" | tee "$WORK_DIR/verdicts.txt"
[ ${#failed[@]} -eq 0 ]
