#!/usr/bin/env bash
# the lockstep comparison must pass release 1.1 against itself and fail every planted fault, naming the first
# mismatching register or the register that the fault took away; a patch marked "expected: pass" is a control that
# must pass. Each change patch of release 1.1 must be needed: without it the comparison of rtl/ must fail in the
# block that it changes
# usage: [LOCKSTEP_JOBS=N] [LOCKSTEP_BENCHES=N] tb/lockstep/test_faults.sh BUILD "SEEDS" CYCLES PATCH...
set -uo pipefail

build=$1
seeds=$2
cycles=$3
shift 3
jobs=${LOCKSTEP_JOBS:-8}
benches=${LOCKSTEP_BENCHES:-0}
cd "$(dirname "$0")/../.."
[ $# -gt 0 ] || { echo "test-lockstep: no planted faults in tests/cases/lockstep_faults"; exit 1; }
changes=$(ls tests/cases/lockstep_changes/*.patch 2>/dev/null | sort)
[ -n "$changes" ] || { echo "test-lockstep: no change patches in tests/cases/lockstep_changes"; exit 1; }
rm -rf "$build"
mkdir -p "$build"

wait_for_bench() {
  while [ "$benches" -gt 0 ] && [ "$(jobs -rp | wc -l)" -ge "$benches" ]; do
    wait -n
  done
}

# a change patch that does not apply stops the run before the build
first_change=$(echo $changes | cut -d' ' -f1)
scripts/lockstep.sh --build "$build/stale_change" --seeds "$seeds" --cycles "$cycles" --jobs "$jobs" \
  --changes "$first_change $first_change" > "$build/stale_change.log" 2>&1

# identical designs without the change patches, which are written for the renamed copy only, so any mismatch is the
# bench's own
scripts/lockstep.sh --rtl tests/fixtures/release_1.1/rtl --build "$build/release_1.1" --seeds "$seeds" \
  --cycles "$cycles" --jobs "$jobs" --changes "" > "$build/release_1.1.log" 2>&1 &

for change in $changes; do
  wait_for_bench
  name=without_$(basename "$change" .patch)
  scripts/lockstep.sh --build "$build/$name/run" --seeds "$seeds" --cycles "$cycles" --jobs "$jobs" \
    --changes "$(echo $changes | tr ' ' '\n' | grep -vxF "$change" | tr '\n' ' ')" > "$build/$name.log" 2>&1 &
done

for patch in "$@"; do
  wait_for_bench
  name=$(basename "$patch" .patch)
  copy=$build/$name
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if ! patch -s -p1 -d "$copy" < "$patch" > "$copy/patch.log" 2>&1 || diff -rq rtl "$copy/rtl" > /dev/null; then
    echo "FAULT $name: the patch does not apply to rtl/ or changes nothing" > "$build/$name.log"
    continue
  fi
  scripts/lockstep.sh --rtl "$copy/rtl" --build "$copy/run" --seeds "$seeds" --cycles "$cycles" --jobs "$jobs" \
    > "$build/$name.log" 2>&1 &
done
wait

first_mismatch() {
  sed -n -e 's/^FIRST MISMATCH: \([^ ]*\).*/\1/p' \
    -e 's/^make_compare: FAIL register \([^ ]*\) of release 1.1 is missing.*/\1/p' \
    -e 's/^make_compare: FAIL \(word\|memory\) \([^ ]*\) of release 1.1 .*/\2/p' "$1" | head -1
}

failed=0
if grep -q "^LOCKSTEP FAIL: $first_change does not apply to release 1.1" "$build/stale_change.log"; then
  echo "change patch applied twice: stopped the run"
else
  echo "CHANGE PATCH APPLIED TWICE: the run did not stop, see $build/stale_change.log"
  failed=1
fi

if grep -qx 'LOCKSTEP PASS' "$build/release_1.1.log"; then
  echo "release 1.1 against itself: passed"
else
  echo "release 1.1 against itself: FAILED, see $build/release_1.1.log"
  failed=1
fi

for change in $changes; do
  name=without_$(basename "$change" .patch)
  log=$build/$name.log
  expected=$(sed -n 's/^without it, first mismatch: //p' "$change")
  first=$(first_mismatch "$log")
  if [ -z "$expected" ]; then
    echo "CHANGE $change: no line 'without it, first mismatch: REGEX'"
    failed=1
  elif grep -qx 'LOCKSTEP PASS' "$log"; then
    echo "CHANGE $name: not needed, the comparison passed without it"
    failed=1
  elif ! grep -qE "^($expected)$" <<< "$first"; then
    echo "CHANGE $name: first mismatch ${first:-none}, expected $expected, see $log"
    grep '^LOCKSTEP FAIL' "$log" | head -3
    failed=1
  else
    echo "change $name: needed, first mismatch $first"
    grep -m1 '^LOCKSTEP MISMATCH' "$log"
  fi
done

for patch in "$@"; do
  name=$(basename "$patch" .patch)
  log=$build/$name.log
  expected=$(sed -n 's/^expected first mismatch: //p' "$patch")
  first=$(first_mismatch "$log")
  if grep -q '^FAULT ' "$log"; then
    cat "$log"
    failed=1
  elif grep -qx 'expected: pass' "$patch"; then
    if grep -qx 'LOCKSTEP PASS' "$log"; then
      echo "control $name: passed"
    else
      echo "CONTROL $name: failed, see $log"
      grep -m3 '^FIRST MISMATCH\|^LOCKSTEP FAIL' "$log"
      failed=1
    fi
  elif grep -qx 'LOCKSTEP PASS' "$log"; then
    echo "FAULT $name: not caught, the comparison passed"
    failed=1
  elif [ -z "$first" ]; then
    echo "FAULT $name: the comparison failed without naming a register, see $log"
    grep '^LOCKSTEP FAIL' "$log" | head -3
    failed=1
  elif [ -n "$expected" ] && ! grep -qE "^($expected)$" <<< "$first"; then
    echo "FAULT $name: first mismatch $first, expected $expected"
    failed=1
  else
    echo "fault $name: caught, first mismatch $first"
    grep -m1 '^LOCKSTEP MISMATCH' "$log"
  fi
done
exit $failed
