#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PORT_WORK:-$root/build/port/unit}
mkdir -p "$build"
cd "$root"

wrap="rtl/wrap/sync_2ff.sv rtl/wrap/reset_sync.sv rtl/wrap/clock_gate.sv rtl/wrap/models/ICGx1_ASAP7_75t_R.sv"

declare -A sources
sources[wrap_tb]="$wrap tb/unit/wrap_tb.sv"
sources[ring_tb]="rtl/ring_hop.sv tb/unit/ring_tb.sv"
sources[cfg_queue_tb]="$wrap rtl/cfg_queue.sv tb/unit/cfg_queue_tb.sv"
sources[ring_node_tb]="$wrap rtl/ring_hop.sv rtl/cfg_queue.sv rtl/ring_node.sv tb/unit/ring_node_tb.sv"
sources[fifo_tb]="$wrap rtl/async_fifo.sv tb/unit/fifo_tb.sv"
sources[link_tb]="$wrap rtl/async_fifo.sv rtl/port_ctrl.sv rtl/rx_link.sv rtl/tx_link.sv tb/unit/link_tb.sv"

# the partition bench takes every RTL file, packages first
rtl_files=$( (ls rtl/*_pkg.sv; ls rtl/*.sv; ls rtl/wrap/*.sv rtl/wrap/models/*.sv) 2> /dev/null | awk '!seen[$0]++' | tr '\n' ' ')
sources[port_tb]="$rtl_files tb/unit/port_tb.sv"

# the partition bench again at the smallest TAPS, and with link clocks whose edges sweep across the core period
declare -A tops parameters
sources[port_tb_taps4]=${sources[port_tb]}
tops[port_tb_taps4]=port_tb
parameters[port_tb_taps4]="TAPS=4"
sources[port_tb_sweep]=${sources[port_tb]}
tops[port_tb_sweep]=port_tb
parameters[port_tb_sweep]="LOCKED=0"

benches=(wrap_tb ring_tb cfg_queue_tb ring_node_tb fifo_tb link_tb port_tb port_tb_taps4 port_tb_sweep)
if [ $# -gt 0 ]; then
  benches=("$@")
fi

passed=0
failed=0
missed=()

record() {
  local name=$1
  local verdict=$2
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL  $name"
  fi
}

# a run passes only with a zero exit, its PASS line and no FAIL line
judge() {
  local bench=$1
  local log=$2
  local status=$3
  if [ "$status" -eq 0 ] && grep -q "^PASS $bench" "$log" && ! grep -q "FAIL" "$log"; then
    echo pass
  else
    echo fail
  fi
}

# a +break run must print FAIL and no PASS line
judge_break() {
  local bench=$1
  local log=$2
  if grep -q "^FAIL $bench" "$log" && ! grep -q "^PASS $bench" "$log"; then
    echo pass
  else
    echo fail
  fi
}

for tool in tools/simulate.sh verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool is not installed"
    failed=$((failed + 1))
    missed+=("$tool")
  fi
done

for bench in "${benches[@]}"; do
  if [ -z "${sources[$bench]:-}" ]; then
    record "$bench (unknown bench)" fail
    continue
  fi
  read -r -a files <<< "${sources[$bench]}"
  top=${tops[$bench]:-$bench}
  simulator_parameters=()
  verilator_parameters=()
  for parameter in ${parameters[$bench]:-}; do
    simulator_parameters+=(--param "$parameter")
    verilator_parameters+=("-G$parameter")
  done

  log=$build/$bench.four_state.log
  timeout 600 tools/simulate.sh "${files[@]}" --top "$top" "${simulator_parameters[@]}" --timescale 1ns/1ps --threads 1 \
    --seed 1 > "$log" 2>&1
  record "$bench four-state simulator" "$(judge "$top" "$log" $?)"

  # +break corrupts one expectation, so the bench must report a failure
  log=$build/$bench.break.log
  timeout 600 tools/simulate.sh "${files[@]}" --top "$top" "${simulator_parameters[@]}" --timescale 1ns/1ps --threads 1 \
    --seed 1 +break > "$log" 2>&1
  record "$bench fails on a bad input" "$(judge_break "$top" "$log")"

  log=$build/$bench.verilator.log
  rm -rf "$build/obj_$bench"
  if timeout 900 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module "$top" \
      "${verilator_parameters[@]}" -Mdir "$build/obj_$bench" "${files[@]}" > "$build/$bench.verilator.build.log" 2>&1; then
    timeout 600 "$build/obj_$bench/V$top" > "$log" 2>&1
    record "$bench Verilator" "$(judge "$top" "$log" $?)"
  else
    record "$bench Verilator build" fail
  fi
done

for name in "${missed[@]}"; do
  echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
