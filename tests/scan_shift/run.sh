#!/usr/bin/env bash
# Scan shift check of the placed or routed levels

set -uo pipefail

levels="pid_slice pid_top"
out=build/checks/scan_shift
plusargs=""
stage=place
top_layout=""
top_chains=""
declare -A order_override=()
time_limit=${SCAN_SHIFT_TIMEOUT:-1800}

while [ $# -gt 0 ]; do
  case $1 in
    --levels) levels=$2; shift 2 ;;
    --order) order_override[${2%%=*}]=${2#*=}; shift 2 ;;
    --plusargs) plusargs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --stage) stage=$2; shift 2 ;;
    --top-layout) top_layout=$2; shift 2 ;;
    --top-chains) top_chains=$2; shift 2 ;;
    *)
      echo "usage: $0 [--levels LEVELS] [--order LEVEL=FILE] [--plusargs \"+WORD ...\"] [--stage place|final]" \
        "[--top-layout DIR] [--top-chains FILE] [--out DIR]" >&2
      exit 2 ;;
  esac
done

case $out in
  build/checks/*) ;;
  *) echo "scan_shift: the output folder must lie under build/checks" >&2; exit 2 ;;
esac
[ -f designs/pid_slice.json ] || { echo "scan_shift: run from the repository root" >&2; exit 2; }
mkdir -p $out

passed=0
failed=0
results=()

record() {
  echo "scan_shift: $1 $2"
  results+=("$1 $2")
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# listed chains as "index length first last", names without escapes
listed_chains() {
  sed -E 's/\\//g; s/^chain ([0-9]+) on [^:]+: ([0-9]+) flops, (.+) to (.+)$/\1 \2 \3 \4/' $1
}

# compare a traced order with the listed chains, with a prefix on the names of a block's chains
compare_order() {
  local order=$1 index=$2 length=$3 first=$4 last=$5
  local traced
  traced=$(awk -F'\t' -v chain=$index '$1 == "chain" && $2 == chain { print $3 }' $order)
  local traced_first traced_last
  traced_first=$(awk -F'\t' -v chain=$index '$1 == "flop" && $2 == chain && $3 == 0 { print $5 }' $order)
  traced_last=$(awk -F'\t' -v chain=$index -v end=$((length - 1)) '$1 == "flop" && $2 == chain && $3 == end { print $5 }' $order)
  if [ "$traced" != "$length" ] || [ "$traced_first" != "$first" ] || [ "$traced_last" != "$last" ]; then
    echo "scan_shift: ERROR chain $index is listed with $length flops, $first to $last; the netlist has ${traced:-no} flops, ${traced_first:-?} to ${traced_last:-?}"
    return 1
  fi
}

for level in $levels; do
  folder=$out/$level
  mkdir -p $folder
  start=$(date +%s)

  # take a copy of each placement that is complete, as a layout run may rewrite it meanwhile
  inputs_ok=1
  sources="pid_slice $([ $level = pid_top ] && echo pid_top)"
  mkdir -p $folder/inputs
  for source in $sources; do
    layout=build/flow/$source/$stage
    chains=build/flow/$source/place/scan_chains.txt
    # take a changed top from its own layout folder and chain list
    if [ $source = pid_top ]; then
      layout=${top_layout:-$layout}
      chains=${top_chains:-$chains}
    fi
    stamp=$(ls -d $layout/.stamp-* 2>/dev/null | head -1)
    for file in $layout/$source.odb $chains; do
      [ -f $file ] || { echo "scan_shift: ERROR $file is missing"; inputs_ok=0; }
    done
    if [ -z "$stamp" ]; then
      echo "scan_shift: ERROR $layout has no stamp, so its $stage stage is missing or unfinished"
      inputs_ok=0
    fi
    [ $inputs_ok -eq 1 ] || continue
    before=$(stat -c %Y $layout/$source.odb)
    cp -p $layout/$source.odb $folder/inputs/$source.odb
    cp -p $chains $folder/inputs/${source}_scan_chains.txt
    if [ ! -e $stamp ] || [ "$(stat -c %Y $layout/$source.odb)" != "$before" ]; then
      echo "scan_shift: ERROR $layout changed while it was copied"
      inputs_ok=0
    fi
    if [ $source = pid_top ] && [ -n "$top_layout$top_chains" ]; then
      echo "scan_shift: $level: $source from $layout/$source.odb with the chain list $chains," \
        "$(date -r $folder/inputs/$source.odb '+%F %T')"
    else
      echo "scan_shift: $level: $source at the $stage stage, $(date -r $folder/inputs/$source.odb '+%F %T')"
    fi
  done
  [ -f tests/scan_shift/${level}_scan_shift.sv ] || { echo "scan_shift: ERROR bench missing"; inputs_ok=0; }
  if [ $inputs_ok -eq 0 ]; then
    record FAIL "$level: inputs missing or incomplete"
    continue
  fi
  slice_chains=$folder/inputs/pid_slice_scan_chains.txt
  chain_list=$folder/inputs/${level}_scan_chains.txt

  # write the placed netlists
  netlists_ok=1
  for source in $sources; do
    echo "scan_shift: $level: writing the $source netlist"
    if ! NETLIST_ODB=$folder/inputs/$source.odb NETLIST_FILE=$folder/$source.v \
        tools/run_router.sh tests/scan_shift/write_netlist.tcl > $folder/$source.netlist.log 2>&1 \
        || [ ! -s $folder/$source.v ]; then
      tail -5 $folder/$source.netlist.log
      netlists_ok=0
    fi
  done
  if [ $netlists_ok -eq 0 ]; then
    record FAIL "$level: no netlist written"
    continue
  fi

  # trace every chain and compare it with the chain list
  order_ok=1
  python3 tests/scan_shift/trace_chains.py --netlist $folder/pid_slice.v --chains 0,1 \
    --order $folder/pid_slice_order.txt | sed "s/^/  /" || order_ok=0
  if [ $level = pid_slice ]; then
    lengths=""
    while read -r index length first last; do
      compare_order $folder/pid_slice_order.txt $index $length "$first" "$last" || order_ok=0
      lengths="$lengths,$index:$length"
    done < <(listed_chains $slice_chains)
    ports=2
  else
    python3 tests/scan_shift/trace_chains.py --netlist $folder/pid_top.v --chains 0,1,2,3,4,5,6,7,8,9 \
      --block pid_slice=$folder/pid_slice_order.txt --order $folder/pid_top_order.txt | sed "s/^/  /" || order_ok=0
    lengths=""
    while read -r index length first last; do
      for slice in 0 1 2 3; do
        chain=$((2 * slice + index))
        compare_order $folder/pid_top_order.txt $chain $length "u_slice$slice/$first" "u_slice$slice/$last" \
          || order_ok=0
        lengths="$lengths,$chain:$length"
      done
    done < <(listed_chains $slice_chains)
    while read -r index length first last; do
      compare_order $folder/pid_top_order.txt $index $length "$first" "$last" || order_ok=0
      lengths="$lengths,$index:$length"
    done < <(listed_chains $chain_list)
    ports=10
  fi
  [ ${#lengths} -gt 1 ] || { order_ok=0; echo "scan_shift: ERROR no chains listed"; }

  # bench data from the traced order, or from an order file given in its place
  order=$folder/${level}_order.txt
  if [ -n "${order_override[$level]:-}" ]; then
    order=${order_override[$level]}
    echo "scan_shift: $level: chain order taken from $order"
    [ -f $order ] || { record FAIL "$level: order file $order is missing"; continue; }
  fi
  if ! python3 tests/scan_shift/chain_view.py --order $order --lengths ${lengths#,} --ports $ports \
      --root ${level}_scan_shift.u_dut --package $folder/scan_chains.sv --probes $folder/scan_probes.sv \
      | sed "s/^/  /"; then
    record FAIL "$level: no bench data"
    continue
  fi

  # gather the sources
  {
    echo $folder/scan_chains.sv
    [ $level = pid_top ] && echo $folder/pid_top.v
    echo $folder/pid_slice.v
    python3 -c '
import json
seen = []
for macro in json.load(open("designs/pid_top.json"))["macros"]:
    seen += [name for name in macro.get("model", []) if name not in seen]
print("\n".join(seen))'
    echo $folder/scan_probes.sv
    echo tests/scan_shift/scan_shift_engine.sv
    echo tests/scan_shift/${level}_scan_shift.sv
  } > $folder/files.f

  # shift
  echo "scan_shift: $level: simulating, log $folder/simulation.log"
  timeout $time_limit tools/simulate.sh ${level}_scan_shift $folder/files.f $plusargs > $folder/simulation.log 2>&1
  status=$?
  grep -E "^scan_shift: chain|ERROR|SCAN_SHIFT" $folder/simulation.log | head -40 | sed "s/^/  /"
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 124 ]; then
    verdict="FAIL"; reason="timed out after $time_limit s"
  elif [ $status -ne 0 ]; then
    verdict="FAIL"; reason="simulation exit $status"
  elif ! grep -q "^SCAN_SHIFT PASS $level" $folder/simulation.log; then
    verdict="FAIL"; reason="no pass line"
  elif [ $order_ok -eq 0 ]; then
    verdict="FAIL"; reason="chain order differs from the chain list"
  else
    verdict="PASS"; reason="every chain"
  fi
  record $verdict "$level: $reason, $seconds s"
done

# summary
echo "scan_shift: summary"
for line in "${results[@]}"; do echo "  $line"; done
for level in pid_slice pid_top; do
  case " $levels " in *" $level "*) ;; *) echo "  not run: $level" ;; esac
done
echo "  not covered: capture cycles, the TAP's own registers (not scanned), timing of the shift"
echo "scan_shift: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
