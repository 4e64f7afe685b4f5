#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage="usage: $0 port [NETLIST [REPORT]]
       $0 top [NETLIST [REPORT [PORT_NETLIST [PORT_REPORT]]]]"
level=${1:-}
case $level in
  port)
    netlist=${2:-build/ffbr_port/scan.v}
    report=${3:-$(dirname "$netlist")/reports/scan_chains.txt}
    memories="rtl/wrap/models/fakeram7_128x64.sv rtl/wrap/models/fakeregfile_64x64.sv"
    netlists=$netlist
    ;;
  top)
    netlist=${2:-build/ffbr_top/eco.v}
    report=${3:-$(dirname "$netlist")/reports/scan_chains.txt}
    port_netlist=${4:-build/ffbr_port/route.v}
    port_report=${5:-$(dirname "$port_netlist")/reports/scan_chains.txt}
    memories="rtl/wrap/models/fakeram7_128x64.sv rtl/wrap/models/fakeregfile_64x64.sv
      rtl/wrap/models/fakeregfile_128x64.sv"
    netlists="$port_netlist $netlist"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
work=${SCAN_SHIFT_BUILD:-build/checks/scan_shift_$level}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
benches="tb/check/scan_shift_$level.sv tb/check/scan_shift_tb.sv"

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
reports=$report
[ "$level" = top ] && reports="$report $port_report"
for file in $netlists $reports $memories $benches; do
  [ -f "$file" ] || fail "missing file $file"
done
ls "$cells"/asap7sc7p5t_*.v >/dev/null 2>&1 || fail "no cell models in $cells"
[ "$failed" -eq 0 ] || finish

bus_width() {
  local width
  width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$1")
  [ -n "$width" ] && echo $((width + 1))
}

chains=$(bus_width "$netlist")
if [ -z "$chains" ]; then
  fail "$netlist has no scan_in bus"
  finish
fi
echo "netlist $netlist, $chains scan_in pins"

# chain lengths from the stitching reports
read_report() {
  local file=$1 line line_number=0 chain
  local -n lengths=$2
  while read -r line || [ -n "$line" ]; do
    line_number=$((line_number + 1))
    if [ "$line_number" -eq 1 ]; then
      [[ $line =~ ^chain\ +flops\ +latches\ +domains$ ]] || fail "$file: unexpected header '$line'"
      continue
    fi
    [ -z "$line" ] && continue
    if [[ $line =~ ^([0-9]+)\ +([0-9]+)\ +([0-9]+)\ +[a-z_]+\ [0-9]+ ]]; then
      chain=${BASH_REMATCH[1]}
      [ -n "${lengths[$chain]:-}" ] && fail "$file: chain $chain listed twice"
      lengths[$chain]=${BASH_REMATCH[2]}
    else
      fail "$file: unparsed line $line_number '$line'"
    fi
  done < "$file"
  [ "$line_number" -gt 0 ] || fail "$file is empty"
}

# at the top, chain 12N+j is chain j of u_port_N, and the chains above the partitions' are the top's own
declare -A length own_length port_length origin
read_report "$report" own_length
own_first=0
if [ "$level" = top ]; then
  port_chains=$(bus_width "$port_netlist")
  copies=$(sed -n 's/^ *ffbr_port u_port_\([0-9]*\) .*/\1/p' "$netlist" | sort -n | tr '\n' ' ')
  copy_count=$(echo $copies | wc -w)
  if [ -z "$port_chains" ]; then
    fail "$port_netlist has no scan_in bus"
  elif [ "$copy_count" -eq 0 ] || [ "$copies" != "$(seq -s ' ' 0 $((copy_count - 1))) " ]; then
    fail "$netlist holds the partition copies '$copies', not u_port_0 onwards"
  else
    own_first=$((copy_count * port_chains))
    echo "partition netlist $port_netlist, $port_chains scan_in pins, $copy_count copies"
    [ "$own_first" -lt "$chains" ] || fail "the $copy_count copies take $own_first chains of the $chains scan_in pins"
    read_report "$port_report" port_length
    for ((chain = 0; chain < port_chains; chain++)); do
      [ -n "${port_length[$chain]:-}" ] || fail "$port_report lists no chain $chain"
    done
    [ "${#port_length[@]}" -eq "$port_chains" ] ||
      fail "$port_report lists ${#port_length[@]} chains for $port_chains scan_in pins"
    for ((chain = 0; chain < own_first; chain++)); do
      length[$chain]=${port_length[$((chain % port_chains))]:-}
      origin[$chain]="u_port_$((chain / port_chains)) chain $((chain % port_chains))"
    done
  fi
  [ "$failed" -eq 0 ] || finish
fi
for ((chain = own_first; chain < chains; chain++)); do
  if [ -z "${own_length[$chain]:-}" ]; then
    fail "$report lists no chain $chain"
  else
    length[$chain]=${own_length[$chain]}
  fi
done
for chain in "${!own_length[@]}"; do
  [ "$chain" -ge "$own_first" ] && [ "$chain" -lt "$chains" ] || fail "$report lists chain $chain, which is not its own"
done
[ "${#own_length[@]}" -eq $((chains - own_first)) ] ||
  fail "$report lists ${#own_length[@]} chains for scan_in[$((chains - 1)):$own_first]"
[ "$failed" -eq 0 ] || finish
plusargs=()
for ((chain = 0; chain < chains; chain++)); do
  plusargs+=("+length_$chain=${length[$chain]}")
done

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
timeout 1800 tools/simulate.sh --zero-delay --no-assert --timescale 1ns/1ps --threads 4 -f "$work/cells.f" $memories \
  $netlists $benches --top scan_shift_tb --param CHAINS=$chains "${plusargs[@]}" > "$log" 2>&1
status=$?
echo "simulation: exit $status in $(($(date +%s) - start)) s, log $log"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"

for ((chain = 0; chain < chains; chain++)); do
  result=$(grep "^CHAIN $chain \(passed\|failed\)" "$log")
  case $(echo "$result" | grep -c .) in
    1)
      echo "$result${origin[$chain]:+ (${origin[$chain]})}"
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
