#!/bin/bash
# Scan shift simulation of the final netlist
# Seen to fail on a copy of the netlist in which a flop's scan input was joined to the scan input of the flop
# before it, which takes that flop off chain 3 and shortens the chain by one, and on a copy of release 2.0's
# netlist with the test enable and enable of clockgate$_50 tied low, which left chains 11, 13 and 14 unknown.

set -euo pipefail

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for variable in ICARUS ICARUS_RUN CELL_MODELS NETLIST SCAN_CHAINS WORK_DIR; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
for file in "$NETLIST" "$SCAN_CHAINS"; do
  [ -f "$file" ] || fail "$file is missing"
done
command -v "$ICARUS" > /dev/null || fail "$ICARUS is not installed"
rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR"
echo "scan shift: netlist $NETLIST"

# Chain lengths from the stitching record
awk '
  /^chain / { length_of[$2] = $4; count++; if ($4 > longest) longest = $4 }
  END {
    printf "localparam int CHAINS = %d;\nlocalparam int LONGEST = %d;\n", count, longest
    printf "function automatic int chain_length(input int chain);\n  case (chain)\n"
    for (chain = 0; chain < count; chain++) printf "    %d: return %d;\n", chain, length_of[chain]
    printf "    default: return 0;\n  endcase\nendfunction\n"
  }' "$SCAN_CHAINS" > "$WORK_DIR/chain_lengths.svh"
chains=$(grep -c '^chain ' "$SCAN_CHAINS" || true)
[ "$chains" = 17 ] || fail "the stitching record lists $chains chains, not 17"
echo "scan shift: $chains chains, lengths $(awk '/^chain / { printf "%s ", $4 }' "$SCAN_CHAINS")"

# Netlist on the kit's RVT models, with each scan flop behind a wrapper
# Threshold flavours share their function, and the kit models the RVT cells only. In a simulation without delays
# a flop whose clock passes more buffers would take its neighbour's new value, so the wrapper delays each flop's
# output by 1 ps, after every clock edge of the tree has arrived.
sed -E -e 's/\b(SDF[HL]x[0-9]+)_ASAP7_75t_(R|L|SL)\b/\1_delayed/g' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
  "$NETLIST" > "$WORK_DIR/cells.v"

# Instances named like a net, which Icarus refuses, renamed in the copy
awk '
  FNR == NR { if ($1 == "wire") { name = $2; sub(/;$/, "", name); wires[name] = 1 } next }
  $3 == "(" || $3 ~ /^\(/ { if ($2 in wires) { $2 = $2 "_cell"; renamed++ } }
  { print }
  END { print "// " renamed + 0 " instances renamed" > "/dev/stderr" }
' "$WORK_DIR/cells.v" "$WORK_DIR/cells.v" > "$WORK_DIR/netlist.v" 2> "$WORK_DIR/renamed.txt"
echo "scan shift: $(cut -c4- "$WORK_DIR/renamed.txt") that share a name with a net"
for flop in $(grep -oE '\bSDF[HL]x[0-9]+_delayed\b' "$WORK_DIR/netlist.v" | sort -u); do
  cell=${flop%_delayed}_ASAP7_75t_R
  cat <<EOF
\`timescale 1ps/1ps
module $flop (output QN, input D, input SE, input SI, input CLK);
  wire stored;
  $cell u_cell (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = stored;
endmodule
EOF
done > "$WORK_DIR/flops.v"
[ -s "$WORK_DIR/flops.v" ] || fail "the netlist has no scan flops"

# Memory models of the project, for the memories that the netlist holds
models=()
for model in sim/*.sv; do
  name=$(basename "$model" .sv)
  if [[ $name != *_ASAP7_75t_* ]] && grep -q "^ *$name " "$WORK_DIR/netlist.v"; then
    models+=("$model")
  fi
done
echo "scan shift: memory models ${models[*]}"

echo "scan shift: compiling"
"$ICARUS" -g2012 -o "$WORK_DIR/scan_shift.vvp" -s scan_shift_tb -I "$WORK_DIR" \
  scripts/scan_shift_tb.sv "$WORK_DIR/netlist.v" "$WORK_DIR/flops.v" \
  "$CELL_MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "${models[@]}" \
  > "$WORK_DIR/compile.log" 2>&1 || { tail -20 "$WORK_DIR/compile.log"; fail "the netlist does not compile"; }

echo "scan shift: running"
"$ICARUS_RUN" -n "$WORK_DIR/scan_shift.vvp" 2>&1 | tee "$WORK_DIR/run.log" || fail "the simulation stopped"
grep -q '^SCAN PASS$' "$WORK_DIR/run.log" || fail "the simulation ended without a pass"
