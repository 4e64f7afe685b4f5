#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/ffbr_port/scan.v}
report=${2:-$(dirname "$netlist")/reports/scan_chains.txt}
work=${SCAN_SHIFT_BUILD:-build/checks/scan_shift}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
memories="rtl/wrap/models/fakeram7_128x64.sv rtl/wrap/models/fakeregfile_64x64.sv"
bench=tb/check/scan_shift_tb.sv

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

# inputs
for file in "$netlist" "$report" $memories "$bench"; do
  [ -f "$file" ] || fail "missing file $file"
done
ls "$cells"/asap7sc7p5t_*.v >/dev/null 2>&1 || fail "no cell models in $cells"
[ "$failed" -eq 0 ] || finish

chains=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$netlist")
if [ -z "$chains" ]; then
  fail "$netlist has no scan_in bus"
  finish
fi
chains=$((chains + 1))
echo "netlist $netlist, $chains scan_in pins"

# chain lengths from the stitching report
declare -A length
plusargs=()
line_number=0
while read -r line; do
  line_number=$((line_number + 1))
  if [ "$line_number" -eq 1 ]; then
    [[ $line =~ ^chain\ +flops\ +latches\ +domains$ ]] || fail "$report: unexpected header '$line'"
    continue
  fi
  [ -z "$line" ] && continue
  if [[ $line =~ ^([0-9]+)\ +([0-9]+)\ +([0-9]+)\ +[a-z_]+\ [0-9]+ ]]; then
    chain=${BASH_REMATCH[1]}
    if [ -n "${length[$chain]:-}" ]; then
      fail "$report: chain $chain listed twice"
    fi
    length[$chain]=${BASH_REMATCH[2]}
  else
    fail "$report: unparsed line $line_number '$line'"
  fi
done < "$report"
for ((chain = 0; chain < chains; chain++)); do
  if [ -z "${length[$chain]:-}" ]; then
    fail "$report lists no chain $chain"
  else
    plusargs+=("+length_$chain=${length[$chain]}")
  fi
done
[ "${#length[@]}" -eq "$chains" ] || fail "$report lists ${#length[@]} chains for $chains scan_in pins"
[ "$failed" -eq 0 ] || finish

# the netlist mixes three threshold flavours, while the kit's models name only the regular one, so the other two
# are renamed copies made for the run. dff.v is left out, since it repeats flops of the sequential models.
mkdir -p "$work/cells"
: > "$work/cells.f"
for model in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
  echo "$model" >> "$work/cells.f"
  for flavour in L SL; do
    copy=$work/cells/$(basename "$model" .v)_$flavour.v
    sed -E "s/(_ASAP7_75t_)R\b/\1$flavour/g" "$model" > "$copy"
    echo "$copy" >> "$work/cells.f"
  done
done

# shift
# the shifted pattern reaches the memories' enables and addresses as well, so their collision assertions are off
log=$work/simulation.log
start=$(date +%s)
timeout 900 tools/simulate.sh -nospecify --no-assert --timescale 1ns/1ps --threads 4 -f "$work/cells.f" $memories \
  "$netlist" "$bench" --top scan_shift_tb "${plusargs[@]}" > "$log" 2>&1
status=$?
echo "simulation: exit $status in $(($(date +%s) - start)) s, log $log"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"

for ((chain = 0; chain < chains; chain++)); do
  result=$(grep "^CHAIN $chain \(passed\|failed\)" "$log")
  case $(echo "$result" | grep -c .) in
    1)
      echo "$result"
      if [[ $result == "CHAIN $chain passed"* ]]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
      ;;
    0) fail "chain $chain: no result in $log" ;;
    *) fail "chain $chain: several results in $log" ;;
  esac
done
finish
