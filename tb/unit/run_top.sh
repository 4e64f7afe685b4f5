#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

work=${UNIT_BUILD:-build/top/unit}
mkdir -p "$work"

switch_files="rtl/band_switch.sv rtl/source_slot.sv rtl/write_bus.sv rtl/slot_tracker.sv rtl/read_section.sv rtl/map_bank.sv
  rtl/top_ctrl.sv rtl/ring_hop.sv rtl/cfg_queue.sv rtl/wrap/clock_gate.sv rtl/wrap/sync_2ff.sv rtl/wrap/reorder_ram.sv
  rtl/wrap/models/ICGx1_ASAP7_75t_R.sv rtl/wrap/models/fakeregfile_128x64.sv tb/unit/band_switch_tb.sv"
collision_files="rtl/wrap/reorder_ram.sv rtl/wrap/models/fakeregfile_128x64.sv tb/unit/reorder_ram_collision_tb.sv"

passed=0
failed=0

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

# every TEST line of a bench run counts, and a run without them fails
count_items() {
  local log=$1 simulator=$2
  local items
  items=$(grep -c '^TEST .*: passed' "$log")
  passed=$((passed + items))
  items=$(grep -c '^TEST .*: failed' "$log")
  failed=$((failed + items))
  grep '^TEST ' "$log" | sed "s/^/$simulator /"
  if ! grep -q '^BENCH PASS' "$log"; then
    result "$simulator band_switch_tb ended without BENCH PASS (see $log)" fail
  fi
}

expect_bench_failure() {
  local name=$1 log=$2
  if grep -q '^BENCH FAIL' "$log" && grep -q '^TEST .*: failed' "$log"; then
    result "$name" pass
  else
    result "$name (see $log)" fail
  fi
}

expect_failure() {
  local name=$1 log=$2 status=$3 pattern=$4
  if [ "$status" -ne 0 ] && grep -q "$pattern" "$log"; then
    result "$name" pass
  else
    result "$name (exit $status, see $log)" fail
  fi
}

# simulator runs, four-state
for run in full short_fault early_data collision; do
  case $run in
    full)        top=band_switch_tb; files=$switch_files; args="+seed=1" ;;
    short_fault) top=band_switch_tb; files=$switch_files; args="+short +inject_fault" ;;
    early_data)  top=band_switch_tb; files=$switch_files; args="+short +early_data" ;;
    collision)   top=reorder_ram_collision_tb; files=$collision_files; args="" ;;
  esac
  log=$work/sim_$run.log
  timeout 600 tools/simulate.sh $files --top $top --timescale 1ps/1ps --seed 1 --threads 4 $args > "$log" 2>&1
  status=$?
  case $run in
    full)        count_items "$log" simulator ;;
    short_fault) expect_bench_failure "simulator: a corrupted expectation is flagged" "$log" ;;
    early_data)  expect_bench_failure "simulator: band_out_data changed before the next word is flagged" "$log" ;;
    collision)   expect_failure "simulator: the memory model flags a read meeting a write" "$log" $status 'read and write of address 42' ;;
  esac
done

# Verilator runs, two-state
for top in band_switch_tb reorder_ram_collision_tb; do
  if [ $top = band_switch_tb ]; then files=$switch_files; else files=$collision_files; fi
  if ! timeout 900 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 4 \
      --top-module $top -Mdir "$work/obj_$top" $files > "$work/build_$top.log" 2>&1; then
    result "Verilator build of $top (see $work/build_$top.log)" fail
    continue
  fi
  if [ $top = band_switch_tb ]; then
    log=$work/verilator_full.log
    timeout 600 "$work/obj_$top/V$top" +seed=1 > "$log" 2>&1
    count_items "$log" Verilator
    log=$work/verilator_short_fault.log
    timeout 600 "$work/obj_$top/V$top" +short +inject_fault > "$log" 2>&1
    expect_bench_failure "Verilator: a corrupted expectation is flagged" "$log"
    log=$work/verilator_early_data.log
    timeout 600 "$work/obj_$top/V$top" +short +early_data > "$log" 2>&1
    expect_bench_failure "Verilator: band_out_data changed before the next word is flagged" "$log"
  else
    log=$work/verilator_collision.log
    timeout 600 "$work/obj_$top/V$top" > "$log" 2>&1
    expect_failure "Verilator: the memory model flags a read meeting a write" "$log" $? 'read and write of address 42'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
