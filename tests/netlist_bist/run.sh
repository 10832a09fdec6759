#!/usr/bin/env bash
# BIST and TAP runs of the top bench on the final netlists

set -uo pipefail

out=build/checks/netlist_bist
top_netlist=build/flow/pid_top/final/pid_top.v
slice_netlist=build/flow/pid_slice/final/pid_slice.v
design=designs/pid_top.json
runs=""
plusargs=""
time_limit=${NETLIST_BIST_TIMEOUT:-3600}

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --plusargs) plusargs=$2; shift 2 ;;
    *)
      echo "usage: $0 [--out DIR] [--top-netlist FILE] [--slice-netlist FILE] [--design DESIGN_JSON]" \
        "[--runs \"tap mbist_fault\"] [--plusargs \"+WORD ...\"]" >&2
      exit 2 ;;
  esac
done

case $out in
  build/checks/*) ;;
  *) echo "netlist_bist: the output folder must lie under build/checks" >&2; exit 2 ;;
esac
[ -f designs/pid_top.json ] || { echo "netlist_bist: run from the repository root" >&2; exit 2; }
[ -f $design ] || { echo "netlist_bist: ERROR $design is missing"; echo "netlist_bist: 0 passed, 1 failed"; exit 1; }
rm -rf $out
mkdir -p $out/inputs

# take the TAP run, which holds a clean MBIST pass, and the planted fault from the design's runs
declare -A run_args=()
while IFS=$'\t' read -r name arguments; do
  run_args[$name]=$arguments
done < <(python3 -c '
import json, sys
for line in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    words = line.split()
    name = words[0].removeprefix("+test=")
    if name in ("tap", "mbist_fault"):
        print(name + "\t" + line)' $design)
[ -n "$runs" ] || runs="tap mbist_fault"
for run in $runs; do
  if [ -z "${run_args[$run]:-}" ]; then
    echo "netlist_bist: ERROR $design lists no +test=$run run"
    echo "netlist_bist: 0 passed, 1 failed"
    exit 1
  fi
done

# copy the netlists, as a layout run may rewrite them meanwhile
inputs_ok=1
for netlist in $top_netlist $slice_netlist; do
  if [ ! -s $netlist ]; then
    echo "netlist_bist: ERROR $netlist is missing"
    inputs_ok=0
    continue
  fi
  cp -p $netlist $out/inputs/
  cells=$(grep -cE "^ *sg13g2_[a-z0-9_]+ " $netlist)
  echo "netlist_bist: $netlist of $(date -r $netlist '+%F %T'), $cells cell instances"
done
grep -q "^module pid_top" $out/inputs/$(basename $top_netlist) 2>/dev/null \
  || { echo "netlist_bist: ERROR $top_netlist holds no module pid_top"; inputs_ok=0; }
grep -q "^module pid_slice" $out/inputs/$(basename $slice_netlist) 2>/dev/null \
  || { echo "netlist_bist: ERROR $slice_netlist holds no module pid_slice"; inputs_ok=0; }
if [ $inputs_ok -eq 0 ]; then
  echo "netlist_bist: 0 passed, 1 failed"
  exit 1
fi

# gather the sources: netlists, memory models, then the bench
{
  python3 -c '
import json, sys
print("\n".join("+incdir+" + folder for folder in json.load(open(sys.argv[1]))["bench"]["inc"]))' $design
  echo $out/inputs/$(basename $top_netlist)
  echo $out/inputs/$(basename $slice_netlist)
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
seen = []
for macro in design["macros"]:
    seen += [name for name in macro.get("model", []) if name not in seen]
print("\n".join(seen + design["bench"]["files"]))' $design
} > $out/files.f

# simulate each run
passed=0
failed=0
summary=()
pids=()
for run in $runs; do
  log=$out/$run.log
  echo "netlist_bist: $run: ${run_args[$run]} $plusargs, log $log"
  (
    start=$(date +%s)
    timeout $time_limit tools/simulate.sh pid_top_tb $out/files.f ${run_args[$run]} $plusargs > $log 2>&1
    echo "NETLIST_BIST exit $? after $(( $(date +%s) - start )) s" >> $log
  ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait $pid; done

# judge each run by the bench's own verdict
for run in $runs; do
  log=$out/$run.log
  grep -E "fault planted|fault in|MBIST done|status|ERROR|BENCH|tap:|mbist_fault:" $log | head -30 | sed "s/^/  /"
  status=$(sed -n 's/^NETLIST_BIST exit \([0-9]*\) .*/\1/p' $log)
  seconds=$(sed -n 's/^NETLIST_BIST exit [0-9]* after \([0-9]*\) s/\1/p' $log)
  if [ "$status" = 124 ]; then
    verdict=FAIL; reason="timed out after $time_limit s"
  elif [ "$status" != 0 ]; then
    verdict=FAIL; reason="simulation exit ${status:-missing}"
  elif ! grep -q "^BENCH PASS" $log || grep -q "^BENCH FAIL" $log; then
    verdict=FAIL; reason="no BENCH PASS"
  else
    verdict=PASS; reason="BENCH PASS"
  fi
  [ $verdict = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
  summary+=("$verdict $run: $reason, ${seconds:-?} s")
  echo "netlist_bist: $verdict $run: $reason"
done

# summary
echo "netlist_bist: summary (top $top_netlist, slices $slice_netlist)"
for line in "${summary[@]}"; do echo "  $line"; done
echo "netlist_bist: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
