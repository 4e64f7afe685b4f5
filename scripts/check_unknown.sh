#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${UNKNOWN_BUILD:-build/checks/unknown}
bench=tb/check/unknown_tb.sv
expected=59

passed=0
failed=0

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

# sources of ffbr_top with the memory models, taken from the folder given
mkdir -p "$work"
if ! python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json > "$work/files.txt"; then
  fail "design.json lists no files"
  finish
fi
sources=()
while read -r file; do
  file=$rtl/${file#rtl/}
  if [ -f "$file" ]; then
    sources+=("$file")
  else
    fail "missing file $file"
  fi
done < "$work/files.txt"
[ -f "$bench" ] || fail "missing file $bench"
[ -f tests/cases/bench/coef_words.hex ] || fail "missing file tests/cases/bench/coef_words.hex"
[ "$failed" -eq 0 ] || finish

# every register and memory starts unknown in the four-state simulator
log=$work/simulation.log
start=$(date +%s)
timeout 300 tools/simulate.sh --timescale 1ns/1ps --seed 1 --threads 4 "${sources[@]}" "$bench" --top unknown_tb \
  > "$log" 2>&1
status=$?
echo "simulation of $rtl: exit $status in $(($(date +%s) - start)) s, log $log"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"

grep '^unknown: ' "$log" | head -20
grep '^after the' "$log"
while read -r line; do
  echo "$line"
  case $line in
    "CHECK passed: "*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done < <(grep '^CHECK ' "$log")
items=$(grep -c '^CHECK \(passed\|failed\): .* \(known in\|unknown in\|known before reset\|unknown before reset\|never sampled\)' "$log")
[ "$items" -eq "$expected" ] || fail "$items signals judged, $expected expected"
finish
