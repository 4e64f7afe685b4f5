#!/usr/bin/env bash
# Runs the transform unit tests in both simulators, and the checks that must
# fail: a wrong expected word, a wrong engine constant, a corrupted table and
# frames closer than the interface allows.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${FFT_WORK:-build/fft}
vectors=$work/vectors
random_frames=100
frames=$((random_frames + 12))
simulator=tools/simulate.sh
mkdir -p "$work" "$work/verilator"
passed=0
failed=0
failed_names=()

common=(rtl/transform_pkg.sv rtl/transform_engine.sv rtl/wrap/clock_gate.sv rtl/wrap/models/ICGx1_ASAP7_75t_R.sv)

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

# a run that must fail: it ends, without a crash or time-out, on the bench's own FAIL line
catches() {
  [ "$1" -ne 124 ] && ! grep -q "_tb: PASS" "$2" && grep -q "_tb: FAIL" "$2"
}

# a run that must trip a design assertion: its message, no PASS line, and an end on the bench's FAIL line
# or on the simulator's stop at the assertion
flags() {
  [ "$1" -ne 0 ] && [ "$1" -ne 124 ] && grep -q "$3" "$2" && ! grep -q "_tb: PASS" "$2" &&
    { grep -q "_tb: FAIL" "$2" || tail -n 3 "$2" | grep -q "$3"; }
}

simulate() {
  local bench=$1 log=$2
  shift 2
  timeout 600 $simulator --timescale 1ns/1ps "${common[@]}" "rtl/$bench.sv" "tb/unit/${bench}_tb.sv" \
    --top "${bench}_tb" "$@" >"$log" 2>&1
}

verilate() {
  local bench=$1 log=$2
  timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${bench}_tb" "${common[@]}" "rtl/$bench.sv" "tb/unit/${bench}_tb.sv" \
    --Mdir "$work/verilator/$bench" -o "${bench}_tb" >"$log" 2>&1
}

# vectors from the reference model: twelve edge frames, then random ones
log=$work/vectors.log
rm -rf "$vectors"
python3 model/ffbr_model.py fft-vectors "$vectors" "$random_frames" 7 >"$log" 2>&1 &&
  [ "$(wc -l <"$vectors/fft20_out.hex")" -eq $((20 * frames)) ]
record "vectors" $? "$log"

# the engine's constants, their proof, and that the proof and the comparison can fail
log=$work/constants.log
python3 tests/cases/fft20/gen_constants.py --check rtl/transform_engine.sv >"$log" 2>&1
record "constants match their generator" $? "$log"

log=$work/constants_wrong_product.log
python3 tests/cases/fft20/gen_constants.py --product forward:P=7328 >"$log" 2>&1
[ $? -eq 1 ] && grep -q "do not give the sums" "$log"
record "constant proof catches a wrong product" $? "$log"

log=$work/constants_wrong_table.log
sed "s/FORWARD_M3 = 16'sd10085/FORWARD_M3 = 16'sd10084/" rtl/transform_engine.sv >"$work/engine_wrong_table.sv"
python3 tests/cases/fft20/gen_constants.py --check "$work/engine_wrong_table.sv" >"$log" 2>&1
[ $? -eq 1 ] && grep -q "lacks" "$log"
record "constant comparison catches a changed line" $? "$log"

# each bench in both simulators, by frame pattern
runs_fft20="spread:1 late:2 early:3 mixed:4 mixed:5 gaps:6"
runs_ifft20="mixed:1 mixed:2 restart:3 gaps:4 close:5"

for bench in fft20 ifft20; do
  runs_name="runs_$bench"
  build_log=$work/verilator_${bench}_build.log
  verilate "$bench" "$build_log"
  built=$?
  record "verilator builds $bench" $built "$build_log"
  for run in ${!runs_name}; do
    mode=${run%%:*}
    seed=${run##*:}
    arguments=("+vectors=$vectors" "+frames=$frames" "+mode=$mode" "+seed=$seed")

    log=$work/simulator_${bench}_${mode}_$seed.log
    simulate "$bench" "$log" "${arguments[@]}"
    passes $? "$log"
    record "simulator $bench $mode seed $seed" $? "$log"

    log=$work/verilator_${bench}_${mode}_$seed.log
    if [ $built -eq 0 ]; then
      timeout 300 "$work/verilator/$bench/${bench}_tb" "${arguments[@]}" >"$log" 2>&1
      passes $? "$log"
    else
      echo "no Verilator build, see $build_log" >"$log"
      false
    fi
    record "verilator $bench $mode seed $seed" $? "$log"
  done
done

# the benches must catch one wrong expected word
rm -rf "$work/corrupt"
cp -r "$vectors" "$work/corrupt"
sed -i '1203s/.*/12345678/' "$work/corrupt/fft20_out.hex"
sed -i '1517s/.*/12345678/' "$work/corrupt/ifft20_out.hex"
for bench in fft20 ifft20; do
  arguments=("+vectors=$work/corrupt" "+frames=$frames" "+mode=mixed" "+seed=1")
  log=$work/simulator_${bench}_corrupt.log
  simulate "$bench" "$log" "${arguments[@]}"
  catches $? "$log"
  record "simulator $bench catches a wrong word" $? "$log"

  log=$work/verilator_${bench}_corrupt.log
  timeout 300 "$work/verilator/$bench/${bench}_tb" "${arguments[@]}" >"$log" 2>&1
  catches $? "$log"
  record "verilator $bench catches a wrong word" $? "$log"
done

# frames closer than the interface allows must trip the designs' own assertions; for ifft20 that is samples
# three cycles apart, so whole frames 60 cycles apart, since frames 77 to 79 apart are allowed
declare -A too_close=(
  [fft20]="+mode=early +period=60|overwrote a group that was not yet transformed"
  [ifft20]="+mode=mixed +spacing=3|the radix-4 output of the next frame met"
)
for bench in fft20 ifft20; do
  read -r -a arguments <<<"${too_close[$bench]%%|*}"
  message=${too_close[$bench]##*|}
  arguments+=("+vectors=$vectors" "+frames=$frames" "+seed=1")

  log=$work/simulator_${bench}_too_close.log
  simulate "$bench" "$log" "${arguments[@]}"
  flags $? "$log" "$message"
  record "simulator $bench flags frames too close" $? "$log"

  log=$work/verilator_${bench}_too_close.log
  timeout 300 "$work/verilator/$bench/${bench}_tb" "${arguments[@]}" >"$log" 2>&1
  flags $? "$log" "$message"
  record "verilator $bench flags frames too close" $? "$log"
done

for name in "${failed_names[@]}"; do
  echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
