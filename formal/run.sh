#!/bin/sh
# ------------------------------------------------------------------
# run.sh
# Generates, compiles and runs the Murphi models
# ------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_DIR:-$root/build/formal}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
failures=0
mkdir -p "$out"

# Verifier from a model file
build() {
  name=$1
  source=$2
  rumur --threads "$threads" --pack-state off --deadlock-detection off \
        --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 &&
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# Run a verifier, leaving its log and a one-line summary
run() {
  name=$1
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
  [ -n "$states" ] || states=-
}

report() {
  printf '%-40s %-6s %10s states %5s s  %s\n' "$1" "$2" "$states" "$seconds" "$3"
}

# Models of the design must pass
for model in mcs_messages mcs_slice; do
  if ! build "$model" "$root/formal/$model.m"; then
    states=- seconds=0
    report "$model" FAIL "does not build, see $out/$model.rumur.log"
    failures=$((failures + 1))
    continue
  fi
  run "$model"
  if [ "$status" -eq 124 ]; then
    report "$model" FAIL "ran past $limit s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$model.log"; then
    report "$model" FAIL "see $out/$model.log"
    failures=$((failures + 1))
  else
    report "$model" PASS ""
  fi
done

# Each variant in tests/cases must fail with its own message
for case in "$root"/tests/cases/mcs_*.sed; do
  name=$(basename "$case" .sed)
  model=${name%%.*}
  expect=$(sed -n 's/^# expect: //p' "$case")
  sed -f "$case" "$root/formal/$model.m" > "$out/$name.m"
  if cmp -s "$out/$name.m" "$root/formal/$model.m"; then
    states=- seconds=0
    report "$name" FAIL "variant changes nothing"
    failures=$((failures + 1))
    continue
  fi
  if ! build "$name" "$out/$name.m"; then
    states=- seconds=0
    report "$name" FAIL "does not build"
    failures=$((failures + 1))
    continue
  fi
  run "$name"
  if [ "$status" -ne 124 ] && [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
    report "$name" FAILS "as expected: $expect"
  else
    report "$name" FAIL "expected: $expect"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: all runs as expected"
