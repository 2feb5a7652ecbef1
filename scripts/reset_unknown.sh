#!/bin/bash
# Control outputs after reset, in four-state simulation
# Seen to fail on a copy of the grant link whose fill count had no reset, which left grant_ready unknown, and on
# the gate netlist of release 2.0 with the enable of lane 0's clock gate tied low, which left eq0_valid and
# eq0_start unknown. It watches the control outputs only, so it passed with the enable of clockgate$_50 tied
# low, whose unknown registers reached none of them in the run.

set -euo pipefail

fail() {
  echo "RESET FAIL: $*"
  exit 1
}

for variable in SIMULATOR WORK_DIR; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR"

if [ -z "${NETLIST:-}" ]; then
  # Sources, with the project's models of the memories and the clock gate cell
  [ -n "${RTL_FILES:-}" ] || fail "RTL_FILES is not set"
  {
    for folder in ${RTL_INCLUDES:-}; do echo "-I $folder"; done
    for define in ${RTL_DEFINES:-}; do echo "-D $define"; done
    for file in $RTL_FILES sim/*.sv scripts/reset_unknown_tb.sv; do
      [ -f "$file" ] || fail "$file is missing"
      echo "$file"
    done
  } > "$WORK_DIR/files.f"
  echo "reset unknown: $(grep -c '\.sv$' "$WORK_DIR/files.f") source files, every register starting unknown"
else
  # Gate netlist on the kit's RVT models, with each flop behind a wrapper
  # The kit models the RVT cells only, whose function the other flavours share. Without delays a flop behind
  # a clock gate sees its edge a step after the flops that feed it, so the wrapper delays each flop's output by
  # 1 ps. The kit's own clock gate models stand in for the project's.
  [ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
  [ -f "$NETLIST" ] || fail "$NETLIST is missing"
  sed -E -e 's/\b((DFFHQN|DFFLQN|SDFH|SDFL)x[0-9]+)_ASAP7_75t_(R|L|SL)\b/\1_delayed/g' \
    -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$NETLIST" > "$WORK_DIR/netlist.v"
  for flop in $(grep -oE '\b(DFFHQN|DFFLQN)x[0-9]+_delayed\b' "$WORK_DIR/netlist.v" | sort -u); do
    cat <<EOF
\`timescale 1ps/1fs
module $flop (output QN, input D, input CLK);
  wire stored;
  ${flop%_delayed}_ASAP7_75t_R u_cell (.QN(stored), .D(D), .CLK(CLK));
  assign #1 QN = stored;
endmodule
EOF
  done > "$WORK_DIR/flops.v"
  for flop in $(grep -oE '\b(SDFH|SDFL)x[0-9]+_delayed\b' "$WORK_DIR/netlist.v" | sort -u); do
    cat <<EOF
\`timescale 1ps/1fs
module $flop (output QN, input D, input SE, input SI, input CLK);
  wire stored;
  ${flop%_delayed}_ASAP7_75t_R u_cell (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = stored;
endmodule
EOF
  done >> "$WORK_DIR/flops.v"
  [ -s "$WORK_DIR/flops.v" ] || fail "the netlist has no flops"
  gates=$(grep -cE '^\s*ICG\w+_ASAP7_75t_R\s' "$WORK_DIR/netlist.v" || true)
  {
    echo "$WORK_DIR/netlist.v"
    echo "$WORK_DIR/flops.v"
    for file in "$CELL_MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$CELL_MODELS"/empty.v; do
      [ -f "$file" ] || fail "$file is missing"
      echo "$file"
    done
    for model in sim/fake*.sv; do echo "$model"; done
    echo scripts/reset_unknown_tb.sv
  } > "$WORK_DIR/files.f"
  echo "reset unknown: netlist $NETLIST, $(grep -c '^module' "$WORK_DIR/flops.v") flop wrappers, $gates clock gates," \
    "every register starting unknown"
fi

$SIMULATOR -f "$WORK_DIR/files.f" --top reset_unknown_tb 2>&1 | tee "$WORK_DIR/run.log" || fail "the simulation failed"
grep -q '^RESET PASS$' "$WORK_DIR/run.log" || fail "the simulation ended without a pass"
