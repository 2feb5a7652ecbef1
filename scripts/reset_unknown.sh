#!/bin/bash
# Control outputs after reset, in four-state simulation
# Seen to fail on a copy of the grant link whose fill count had no reset, which left grant_ready unknown.

set -euo pipefail

fail() {
  echo "RESET FAIL: $*"
  exit 1
}

for variable in SIMULATOR WORK_DIR RTL_FILES; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR"

# Sources, with the project's models of the memories and the clock gate cell
{
  for folder in ${RTL_INCLUDES:-}; do echo "-I $folder"; done
  for define in ${RTL_DEFINES:-}; do echo "-D $define"; done
  for file in $RTL_FILES sim/*.sv scripts/reset_unknown_tb.sv; do
    [ -f "$file" ] || fail "$file is missing"
    echo "$file"
  done
} > "$WORK_DIR/files.f"
echo "reset unknown: $(grep -c '\.sv$' "$WORK_DIR/files.f") source files, every register starting unknown"

$SIMULATOR -f "$WORK_DIR/files.f" --top reset_unknown_tb 2>&1 | tee "$WORK_DIR/run.log" || fail "the simulation failed"
grep -q '^RESET PASS$' "$WORK_DIR/run.log" || fail "the simulation ended without a pass"
