#!/usr/bin/env bash
# Bridge core status bits against a clear

set -uo pipefail

bridge=rtl/pid_bridge_core.sv
out=build/checks/bridge_stall
time_limit=${BRIDGE_STALL_TIMEOUT:-300}
top=pid_bridge_core_stall_tb

while [ $# -gt 0 ]; do
  case $1 in
    --bridge) bridge=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--bridge FILE] [--out DIR]" >&2; exit 2 ;;
  esac
done

case $out in
  build/*) ;;
  *) echo "bridge_stall: the output folder must lie under build" >&2; exit 2 ;;
esac
[ -f designs/pid_top.json ] || { echo "bridge_stall: run from the repository root" >&2; exit 2; }
[ -f "$bridge" ] || { echo "bridge_stall: FAIL $bridge is missing"; exit 1; }
mkdir -p $out

# list the sources
list=$out/files.f
log=$out/sim.log
printf '%s\n' "$bridge" tests/bridge_stall/$top.sv > $list
echo "bridge_stall: simulating $bridge, log $log"

# run the bench and show its progress
start=$(date +%s)
timeout $time_limit tools/simulate.sh $top $list > >(tee $log | grep --line-buffered -E "bridge_stall|ERROR|Error|error") 2>&1
status=$?
wait
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
  verdict="FAIL (timed out after $time_limit s)"
elif [ $status -ne 0 ]; then
  verdict="FAIL (exit $status)"
elif ! grep -q "^BRIDGE_STALL PASS" $log; then
  verdict="FAIL (no pass line)"
elif ! grep -qE "^bridge_stall: [1-9][0-9]* passed, 0 failed" $log; then
  verdict="FAIL (no count of passed checks)"
else
  verdict=PASS
fi
echo "bridge_stall: $verdict in $seconds s"
[ "$verdict" = PASS ]
