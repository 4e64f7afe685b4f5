#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level=${1:-}
work=${IDLE_RATIO_BUILD:-build/checks/idle_ratio_$level}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

failed=0

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

stop() {
  echo "FAIL idle ratio of $level not computed"
  exit 1
}

case $level in
  port)
    netlist=${2:-build/ffbr_port/route.v}
    design=designs/ffbr_port.json
    module=ffbr_port
    scope=ffbr_tb.dut.u_port_0
    sdc=constraints/ffbr_port_func.sdc
    macros="fakeram7_128x64 fakeregfile_64x64"
    blocks=$macros
    block_lef=
    block_lib=
    ;;
  top)
    netlist=${2:-build/ffbr_top/eco.v}
    design=design.json
    module=ffbr_top
    scope=ffbr_tb.dut
    sdc=constraints/ffbr_top_func.sdc
    macros=fakeregfile_128x64
    blocks="$macros ffbr_port"
    block_lef=${PORT_LEF:-build/ffbr_top/partition/ffbr_port.lef}
    block_lib=${PORT_TYPICAL_LIB:-build/ffbr_top/partition/ffbr_port_typical.lib}
    ;;
  *)
    echo "usage: scripts/idle_ratio.sh port|top [NETLIST [SPEF]]" >&2
    exit 2
    ;;
esac
spef=${3:-${netlist%.v}.spef}

# inputs
for file in "$netlist" "$spef" "$design" "$sdc" $block_lef $block_lib; do
  [ -s "$file" ] || fail "missing file $file"
done
ls "$cells"/asap7sc7p5t_*.v >/dev/null 2>&1 || fail "no cell models in $cells"
command -v tclsh >/dev/null || fail "tclsh is not installed"
[ -n "${LAYOUT:-}" ] || fail "LAYOUT does not name the layout tool, as make idle-ratio-$level sets it"
[ "$failed" -eq 0 ] || stop

rm -rf "$work" && mkdir -p "$work/cells"
cp "$netlist" "$work/netlist.v"
cp "$spef" "$work/netlist.spef"
parasitics=$work/netlist.spef
echo "level $level: netlist $netlist, parasitics $spef"

# sources
# the bench and the RTL go into one library and the gates into another, and a configuration takes the level's own
# instance from the gates while everything else stays RTL
if ! python3 - "$design" "$work" > "$work/sources.log" 2>&1 <<'EOF'
import json, sys
design, work = sys.argv[1:]
top = json.load(open("design.json"))
level = json.load(open(design))
rtl = top["files"] + top["bench"]["files"]
memories = [f for f in level["files"] if f.startswith("rtl/wrap/models/fakere")]
open(f"{work}/rtl.f", "w").write("\n".join(rtl) + "\n")
open(f"{work}/memories.f", "w").write("\n".join(memories) + "\n")
open(f"{work}/clocks.txt", "w").write(" ".join(f"{c['port']} {c['period_ns']}" for c in level["clocks"]) + "\n")
EOF
then
  cat "$work/sources.log"
  fail "cannot read the sources from $design"
  stop
fi
while read -r file; do
  [ -f "$file" ] || fail "missing file $file"
done < <(cat "$work/rtl.f" "$work/memories.f")
[ -s "$work/memories.f" ] || fail "$design names no memory model"
[ "$failed" -eq 0 ] || stop

{
  echo "config idle_ratio;"
  echo "  design rtl.ffbr_tb;"
  echo "  default liblist rtl;"
  echo "  instance $scope liblist gates;"
  if [ "$level" = top ]; then
    for port in 0 1 2 3 4 5 6 7; do
      echo "  instance $scope.u_port_$port liblist rtl;"
    done
  fi
  echo "endconfig"
} > "$work/config.sv"

# kit cell models
# copies for the three threshold flavours, since the kit's models name only the regular one. The copies drop
# celldefine, without which the simulator's activity file would leave out the cells' pins. dff.v is left out, since
# it repeats flops of the sequential models.
: > "$work/cells.f"
for model in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
  for flavour in R L SL; do
    copy=$work/cells/$(basename "$model" .v)_$flavour.v
    sed -E -e "s/(_ASAP7_75t_)R\b/\1$flavour/g" -e '/^`(end)?celldefine/d' "$model" > "$copy"
    echo "$copy" >> "$work/cells.f"
  done
done

# windows
# each window runs to the end of its run. The idle one opens at 2 us, well after the resets have been released
# (about 0.1 us) and the root gates have closed, and the workload's where the bench reports steady traffic, which a
# run of the RTL finds.
idle_from_ns=${IDLE_FROM_NS:-2000}
start=$(date +%s)
timeout 300 tools/simulate.sh --timescale 1ns/1ps --threads 4 -f "$work/rtl.f" --top ffbr_tb +test=workload \
  > "$work/rtl_workload.log" 2>&1
status=$?
workload_from_ns=$(sed -n 's/^FIGURE power_from_ns \([0-9]*\)$/\1/p' "$work/rtl_workload.log")
echo "RTL workload: exit $status in $(($(date +%s) - start)) s, power from ${workload_from_ns:-?} ns"
if [ "$status" -ne 0 ] || [ "$(grep '^BENCH ' "$work/rtl_workload.log" | tail -n 1)" != "BENCH PASS" ] ||
  [ -z "$workload_from_ns" ]; then
  fail "the RTL workload run gave no steady-state time, see $work/rtl_workload.log"
  stop
fi

# gate-level runs
# the kit's flops start from a seeded random state, since the gated registers that the idle run never clocks would
# otherwise stay unknown and the timer would take them as low. The bench counts core cycles of a whole number of
# picoseconds, which ends the run.
core_period_ns=$(awk '{ print $2 }' "$work/clocks.txt")
simulate() {
  local test=$1 from_ns=$2
  local log=$work/$test.log
  local start
  start=$(date +%s)
  timeout 3600 tools/simulate.sh --zero-delay --random-start 1 --timescale 1ns/1ps --threads 4 \
    --library rtl -f "$work/rtl.f" \
    --library gates -f "$work/cells.f" -f "$work/memories.f" "$work/netlist.v" \
    --library rtl "$work/config.sv" --top idle_ratio "+test=$test" \
    --saif "$work/$test.saif" --saif-scope "$scope" --saif-from-ps $((from_ns * 1000)) > "$log" 2>&1
  local status=$?
  echo "$test: exit $status in $(($(date +%s) - start)) s, log $log"
  [ "$status" -eq 0 ] || { fail "$test: the simulation ended with status $status"; return; }
  grep -q '^BENCH FAIL' "$log" && { fail "$test: the bench reports a failure"; return; }
  [ "$(grep '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] || { fail "$test: the bench does not report BENCH PASS"; return; }
  [ -s "$work/$test.saif" ] || { fail "$test: no activity in $work/$test.saif"; return; }

  local cycles duration end_ns
  cycles=$(sed -n 's/^bench: \([0-9]*\) core cycles.*/\1/p' "$log")
  duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$work/$test.saif")
  if ! grep -qx '(TIMESCALE 1 ps)' "$work/$test.saif" || [ -z "$duration" ] || [ -z "$cycles" ]; then
    fail "$test: no run length in $log or no time scale of 1 ps in $work/$test.saif"
    return
  fi
  end_ns=$(awk -v cycles="$cycles" -v period="$core_period_ns" 'BEGIN { printf "%.0f", cycles * int(period * 1000) / 1000 }')
  echo "$test: window from $from_ns ns to $((from_ns + duration / 1000)) ns, run ends near $end_ns ns"
  if [ $((from_ns + duration / 1000 - end_ns)) -gt 20 ] || [ $((end_ns - from_ns - duration / 1000)) -gt 20 ]; then
    fail "$test: the activity window does not end with the run"
  fi
}

simulate idle "$idle_from_ns"
simulate workload "$workload_from_ns"
from_ns=$(sed -n 's/^FIGURE power_from_ns \([0-9]*\)$/\1/p' "$work/workload.log")
[ "$from_ns" = "$workload_from_ns" ] || fail "the netlist's workload reports steady traffic from ${from_ns:-?} ns, the RTL from $workload_from_ns ns"
[ "$failed" -eq 0 ] || stop

# power at the typical corner
for test in idle workload; do
  start=$(date +%s)
  CORNER=TT MACROS="$macros" BLOCKS="$blocks" BLOCK_LEF="$block_lef" BLOCK_LIB="$block_lib" THREADS=4 \
    NETLIST="$work/netlist.v" DESIGN=$module SDC=$sdc SPEF="$parasitics" SCOPE="${scope//./\/}" \
    ACTIVITY="$work/$test.saif" CLOCKS="$(cat "$work/clocks.txt")" OUT="$work/$test" \
    timeout 1800 env $LAYOUT scripts/idle_ratio_power.tcl > "$work/$test.power.log" 2>&1
  status=$?
  echo "$test power: exit $status in $(($(date +%s) - start)) s, log $work/$test.power.log"
  grep -h '^parasitics:\|^activity:\|^clock \|^blocks:' "$work/$test.power.log" | sed "s/^/$test /"
  [ "$status" -eq 0 ] || fail "$test: the power run ended with status $status"
done
[ "$failed" -eq 0 ] || stop

tclsh scripts/idle_ratio.tcl "$work/idle" "$work/workload"
