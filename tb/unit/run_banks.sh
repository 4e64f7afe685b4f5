#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${BANKS_WORK:-build/banks}
mkdir -p "$work/verilator"
passed=0
failed=0
failed_names=()

sources=(
  rtl/wrap/models/fakeram7_128x64.sv
  rtl/wrap/models/fakeregfile_64x64.sv
  rtl/wrap/delay_ram.sv
  rtl/wrap/coef_ram.sv
  rtl/wrap/clock_gate.sv
  rtl/wrap/models/ICGx1_ASAP7_75t_R.sv
  rtl/mac_lane.sv
  rtl/coef_store.sv
  rtl/analysis_bank.sv
  rtl/synthesis_bank.sv
)

record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (log in $3)"
    failed=$((failed + 1))
    failed_names+=("$1")
  fi
}

# a run passes only on exit status 0 with its PASS line
passes() {
  [ "$1" -eq 0 ] && grep -q "_tb: PASS" "$2"
}

# the same, for a run that must fail at elaboration with the range message
rejects() {
  [ "$1" -ne 0 ] && grep -q "TAPS is 7, but the delay line holds only 4 to 6 taps" "$2"
}

simulate() {
  local bench=$1 taps=$2 log=$3
  shift 3
  timeout 600 tools/simulate.sh --timescale 1ns/1ps "${sources[@]}" "tb/unit/${bench}_tb.sv" \
    --top "${bench}_tb" --param "TAPS=$taps" "$@" >"$log" 2>&1
}

verilate() {
  local bench=$1 taps=$2 log=$3
  timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${bench}_tb" -GTAPS="$taps" "${sources[@]}" "tb/unit/${bench}_tb.sv" \
    --Mdir "$work/verilator/${bench}_taps$taps" -o "${bench}_tb" >"$log" 2>&1
}

for taps in 4 5 6; do
  log="$work/vectors_taps$taps.log"
  python3 tb/unit/bank_vectors.py "$taps" "$work/taps$taps" >"$log" 2>&1
  record "vectors taps$taps" $? "$log"
done

for taps in 4 5 6; do
  for bench in analysis_bank synthesis_bank; do
    log="$work/simulator_${bench}_taps$taps.log"
    simulate "$bench" "$taps" "$log" "+vectors=$work/taps$taps"
    passes $? "$log"
    record "simulator $bench taps$taps" $? "$log"

    log="$work/verilator_${bench}_taps$taps.log"
    if verilate "$bench" "$taps" "$log"; then
      timeout 300 "$work/verilator/${bench}_taps$taps/${bench}_tb" "+vectors=$work/taps$taps" >>"$log" 2>&1
      passes $? "$log"
    else
      false
    fi
    record "verilator $bench taps$taps" $? "$log"
  done
done

# the benches must catch one wrong expected word
rm -rf "$work/corrupt"
cp -r "$work/taps6" "$work/corrupt"
sed -i '305s/.*/12345678/' "$work/corrupt/analysis_out.hex"
sed -i '205s/.*/12345678/' "$work/corrupt/synthesis_out.hex"
for bench in analysis_bank synthesis_bank; do
  log="$work/simulator_${bench}_corrupt.log"
  simulate "$bench" 6 "$log" "+vectors=$work/corrupt"
  status=$?
  ! passes $status "$log" && [ "$status" -ne 124 ] && grep -q "_tb: FAIL" "$log"
  record "simulator $bench catches a wrong word" $? "$log"

  log="$work/verilator_${bench}_corrupt.log"
  timeout 300 "$work/verilator/${bench}_taps6/${bench}_tb" "+vectors=$work/corrupt" >"$log" 2>&1
  status=$?
  ! passes $status "$log" && [ "$status" -ne 124 ] && grep -q "_tb: FAIL" "$log"
  record "verilator $bench catches a wrong word" $? "$log"
done

# a frame that lands in the staging area being read must trip the bank's assertion
rm -rf "$work/crowd"
cp -r "$work/taps6" "$work/crowd"
log="$work/vectors_crowd.log"
python3 tb/unit/bank_vectors.py --crowd "$work/crowd" >"$log" 2>&1
record "vectors crowd" $? "$log"
log="$work/simulator_synthesis_bank_crowd.log"
simulate synthesis_bank 6 "$log" "+vectors=$work/crowd"
status=$?
! passes $status "$log" && [ "$status" -ne 124 ] && grep -q "written to staging area" "$log"
record "simulator synthesis_bank flags a crowded staging area" $? "$log"

log="$work/verilator_synthesis_bank_crowd.log"
timeout 300 "$work/verilator/synthesis_bank_taps6/synthesis_bank_tb" "+vectors=$work/crowd" >"$log" 2>&1
status=$?
! passes $status "$log" && [ "$status" -ne 124 ] && grep -q "written to staging area" "$log"
record "verilator synthesis_bank flags a crowded staging area" $? "$log"

# TAPS = 7 must not elaborate
for bench in analysis_bank synthesis_bank; do
  log="$work/simulator_${bench}_taps7.log"
  simulate "$bench" 7 "$log" "+vectors=$work/taps6"
  rejects $? "$log"
  record "simulator $bench rejects taps7" $? "$log"

  # elaborated alone and with warnings fatal, since Verilator reports $error at elaboration as a warning
  log="$work/verilator_${bench}_taps7.log"
  timeout 300 verilator --lint-only -Wno-lint -Wno-style --top-module "$bench" -GTAPS=7 "${sources[@]}" >"$log" 2>&1
  rejects $? "$log"
  record "verilator $bench rejects taps7" $? "$log"
done

for name in "${failed_names[@]}"; do
  echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
