#!/usr/bin/env bash
# lockstep comparison of an RTL folder against release 1.1 with the changes since, register by register
# usage: scripts/lockstep.sh [--rtl DIR] [--build DIR] [--seeds "1 2 3 4"] [--cycles N] [--timeout SECONDS]
#                            [--build-timeout SECONDS] [--jobs N] [--changes "PATCH..."]
set -uo pipefail

rtl=rtl
changes_folder=tests/cases/lockstep_changes
changes=all
build=build/lockstep/run
seeds="1 2 3 4"
cycles=32000
timeout_seconds=1200
build_timeout_seconds=3600
jobs=8
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    --build-timeout) build_timeout_seconds=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --changes) changes=$2; shift 2 ;;
    *) echo "lockstep: unknown argument $1" >&2; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.."
fail() {
  echo "LOCKSTEP FAIL: $*"
  exit 1
}

for tool in verilator yosys python3 timeout patch; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
release=tests/fixtures/release_1.1/rtl
for path in "$release/ffbr_top.sv" "$rtl/ffbr_top.sv" design.json tb/lockstep/lockstep_tb.sv; do
  [ -f "$path" ] || fail "missing $path"
done
[ -n "$seeds" ] || fail "no seed given"
[ "$jobs" -gt 0 ] 2>/dev/null || fail "--jobs takes a positive count, not $jobs"
if [ "$changes" = all ]; then
  changes=$(ls "$changes_folder"/*.patch 2>/dev/null | sort)
  [ -n "$changes" ] || fail "no change patches in $changes_folder"
fi
for change in $changes; do
  [ -f "$change" ] || fail "missing change patch $change"
  head -1 "$change" | grep -q '^change: ' || fail "$change does not begin with a line 'change: ...'"
done

rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# release 1.1 under its own module names
python3 tb/lockstep/rename_release.py "$release" "$build/release_1.1" > "$build/rename.log" 2>&1 || \
  { cat "$build/rename.log"; fail "release 1.1 could not be copied"; }

# the changes since release 1.1, each of which must apply without fuzz and change the copy
for change in $changes; do
  before=$(cat $(cat "$build/release_1.1/files.txt") | md5sum)
  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d "$build/release_1.1" < "$change" \
    > "$build/patch.log" 2>&1 || { cat "$build/patch.log"; fail "$change does not apply to release 1.1"; }
  [ "$(cat $(cat "$build/release_1.1/files.txt") | md5sum)" != "$before" ] || fail "$change changes nothing in release 1.1"
  echo "lockstep: release 1.1 takes $change"
done
[ -n "$changes" ] || echo "lockstep: release 1.1 takes no change patch"

# the design's sources as design.json lists them, taken from the RTL folder
python3 -c 'import json, sys; print("\n".join(sys.argv[2] + f[3:] for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' \
  design.json "$rtl" > "$build/design_files.txt" || fail "design.json could not be read"

# register lists and the comparison code
timeout "$build_timeout_seconds" python3 tb/lockstep/make_compare.py --old-files "$build/release_1.1/files.txt" \
  --new-files "$build/design_files.txt" --out "$build/compare" > "$build/compare.log" 2>&1
status=$?
cat "$build/compare.log"
[ $status -eq 0 ] || fail "the register lists do not match or could not be made (see $build/compare/registers.txt)"
[ -s "$build/compare/lockstep_compare.svh" ] || fail "no comparison code was written"

# both designs in one bench
timeout "$build_timeout_seconds" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ENUMVALUE \
  --x-assign 0 --x-initial 0 --timescale 1ns/1ps --output-split 20000 --output-split-cfuncs 500 -CFLAGS -O1 --top-module lockstep_tb -Mdir "$build/obj" \
  -I"$build/compare" tb/lockstep/lockstep_tb.sv $(cat "$build/release_1.1/files.txt") $(cat "$build/design_files.txt") \
  > "$build/verilator.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the bench build timed out after $build_timeout_seconds s"
[ $status -eq 0 ] && [ -x "$build/obj/Vlockstep_tb" ] || { tail -30 "$build/verilator.log"; fail "the bench did not build (see $build/verilator.log)"; }
echo "lockstep: bench built in $(( $(date +%s) - start )) s"

# one run a seed, as many at once as there are jobs
run_start=$(date +%s)
for seed in $seeds; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  ( cd "$build" && timeout "$timeout_seconds" obj/Vlockstep_tb +seed=$seed +verilator+seed+$seed \
      +verilator+error+limit+1000000 +cycles=$cycles > "seed_$seed.log" 2>&1
    echo $? > "seed_$seed.rc" ) &
done
wait

verdict=0
for seed in $seeds; do
  log=$build/seed_$seed.log
  rc=$(cat "$build/seed_$seed.rc" 2>/dev/null || echo missing)
  assertions=$(grep -c 'Assertion failed\|%Error' "$log" 2>/dev/null)
  if [ "$rc" = 0 ] && grep -qx 'LOCKSTEP PASS' "$log"; then
    echo "seed $seed: passed, $(grep -m1 'core cycles compared' "$log" | sed 's/^seed [0-9]*: //'), $assertions design assertion messages"
  else
    verdict=1
    [ "$rc" = 124 ] && echo "seed $seed: timed out after $timeout_seconds s"
    grep -m 10 '^LOCKSTEP MISMATCH' "$log"
    grep '^FIRST MISMATCH\|^LOCKSTEP FAIL\|^EVENT .* 0$' "$log" || tail -5 "$log"
    echo "seed $seed: failed (exit $rc), see $log"
  fi
done
echo "lockstep: seeds ran in $(( $(date +%s) - run_start )) s"
first=$(echo $seeds | cut -d' ' -f1)
grep '^registers compared\|^EVENT' "$build/seed_$first.log"
[ $verdict -eq 0 ] || fail "see the seed logs in $build"
echo "LOCKSTEP PASS"
