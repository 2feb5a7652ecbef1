#!/bin/bash
# Enable share of clock gates and memories in the workload

set -euo pipefail

fail() {
  echo "ENABLE FAIL: $*"
  exit 1
}

for variable in SIMULATOR CELL_MODELS NETLIST WORK_DIR TABLE; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
[ -f "$NETLIST" ] || fail "$NETLIST is missing"
BENCH=${BENCH:-build/eco1/src/tb/limpkin_tb.sv}
PLUSARGS=${PLUSARGS:-+test=workload +period_ns=0.889}
[ -f "$BENCH" ] || fail "$BENCH is missing"
rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR"
echo "enable share: netlist $NETLIST, bench $BENCH, $PLUSARGS"

# Monitor of every gate and memory
python3 scripts/enable_monitor.py "$NETLIST" "$WORK_DIR/enable_monitor.sv" "$WORK_DIR/counters.tsv" \
  ${EXPECT_GATES:+--expect "$EXPECT_GATES"} || fail "no monitor for $NETLIST"

# Netlist on the kit's RVT models, with each flop behind a wrapper
# Threshold flavours share their function, and the kit models the RVT cells only. In a simulation without delays
# a flop behind a clock gate sees its edge a step later than the flops that feed it and would take their new
# value, so the wrapper delays each flop's output by 1 ps.
sed -E -e 's/\b((DFFHQN|DFFLQN|SDFH|SDFL)x[0-9]+)_ASAP7_75t_(R|L|SL)\b/\1_delayed/g' \
  -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$NETLIST" > "$WORK_DIR/netlist.v"
for flop in $(grep -oE '\b(DFFHQN|DFFLQN)x[0-9]+_delayed\b' "$WORK_DIR/netlist.v" | sort -u); do
  cat <<EOF
\`timescale 1ns/1fs
module $flop (output QN, input D, input CLK);
  wire stored;
  ${flop%_delayed}_ASAP7_75t_R u_cell (.QN(stored), .D(D), .CLK(CLK));
  assign #0.001 QN = stored;
endmodule
EOF
done > "$WORK_DIR/flops.v"
for flop in $(grep -oE '\b(SDFH|SDFL)x[0-9]+_delayed\b' "$WORK_DIR/netlist.v" | sort -u); do
  cat <<EOF
\`timescale 1ns/1fs
module $flop (output QN, input D, input SE, input SI, input CLK);
  wire stored;
  ${flop%_delayed}_ASAP7_75t_R u_cell (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.001 QN = stored;
endmodule
EOF
done >> "$WORK_DIR/flops.v"
[ -s "$WORK_DIR/flops.v" ] || fail "the netlist has no flops"
echo "enable share: $(grep -c '^module' "$WORK_DIR/flops.v") flop wrappers"

# Sources: bench, netlist, cells, memory models and the monitor
{
  echo "$BENCH"
  echo "$WORK_DIR/netlist.v"
  echo "$WORK_DIR/flops.v"
  for file in "$CELL_MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$CELL_MODELS"/empty.v; do
    [ -f "$file" ] || fail "$file is missing"
    echo "$file"
  done
  for model in sim/fake*.sv; do echo "$model"; done
  echo "$WORK_DIR/enable_monitor.sv"
} > "$WORK_DIR/files.f"

echo "enable share: simulating"
start=$SECONDS
$SIMULATOR -f "$WORK_DIR/files.f" --top limpkin_tb --top enable_monitor $PLUSARGS \
  +enable_counts="$WORK_DIR/counts.txt" > "$WORK_DIR/run.log" 2>&1 || {
  tail -20 "$WORK_DIR/run.log"
  fail "the simulation failed"
}
echo "enable share: simulation took $((SECONDS - start)) s"
tail -5 "$WORK_DIR/run.log"
if grep -q 'BENCH FAIL' "$WORK_DIR/run.log"; then
  fail "the run printed BENCH FAIL"
fi
[ "$(grep -v '^\s*$' "$WORK_DIR/run.log" | tail -1)" = "BENCH PASS" ] || fail "the run did not end with BENCH PASS"

# Table of shares over the whole run and the traffic window
python3 scripts/enable_table.py "$WORK_DIR/counters.tsv" "$WORK_DIR/counts.txt" "$WORK_DIR/run.log" "$TABLE" \
  || fail "no table"
echo "enable share: table $TABLE"
