#!/bin/sh
# Murphi model run
#
# run_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message that the run must stop on.
set -u

model=$1
name=$2
expect=$3
shift 3

build=${BUILD_DIR:-build}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$build" || exit 1

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "$name: FAIL, $tool not found"
    exit 1
  fi
done

# set the constants of this run
source_file=$build/$name.m
cp "$model" "$source_file" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_file"; then
    echo "$name: FAIL, no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: [A-Za-z0-9_]*;/  $constant: $value;/" "$source_file"
done

# generate and compile the verifier
echo "$name: generating verifier"
if ! rumur --threads "$threads" --deadlock-detection off --pack-state off \
    --output "$build/$name.c" "$source_file" >"$build/$name.rumur.log" 2>&1; then
  cat "$build/$name.rumur.log"
  echo "$name: FAIL, rumur stopped"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    >"$build/$name.cc.log" 2>&1; then
  cat "$build/$name.cc.log"
  echo "$name: FAIL, verifier did not compile"
  exit 1
fi

# run it
echo "$name: checking, limit $limit s"
start=$(date +%s)
timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$//')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, time limit of $limit s reached"
  exit 1
fi

message=$(grep -A 2 "error trace for the error" "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: PASS, $summary"
    exit 0
  fi
  echo "$name: FAIL, $message"
  echo "$name: trace in $build/$name.log"
  exit 1
fi

if [ $status -ne 0 ] && printf '%s\n' "$message" | grep -qF "$expect"; then
  echo "$name: PASS, counterexample found ($expect), $summary"
  exit 0
fi
if [ $status -eq 0 ]; then
  echo "$name: FAIL, no counterexample found, $summary"
else
  echo "$name: FAIL, stopped on \"$message\", expected \"$expect\""
fi
exit 1
