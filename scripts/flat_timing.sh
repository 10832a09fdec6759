#!/usr/bin/env bash
# Flat timing of the top and its four slices

set -uo pipefail

out=build/checks/flat_timing
modes="func shift bist"
corners="slow fast"
sdc_dir=constraints/pid_top
top_run=""
slice_run=""
top_def=build/flow/pid_top/final/pid_top.def
frozen=""
time_limit=${FLAT_TIMING_TIMEOUT:-1800}

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --top-run) top_run=$2; shift 2 ;;
    --slice-run) slice_run=$2; shift 2 ;;
    --top-def) top_def=$2; shift 2 ;;
    --inputs) frozen=$2; shift 2 ;;
    *)
      echo "usage: $0 [--out DIR] [--modes \"func shift bist\"] [--corners \"slow fast\"] [--sdc-dir DIR]" \
        "[--top-run SIGNOFF_OUT] [--slice-run SIGNOFF_OUT] [--top-def FINAL_DEF] [--inputs EARLIER_OUT/inputs]" >&2
      exit 2 ;;
  esac
done

case $out in
  build/checks/*) ;;
  *) echo "flat_timing: the output folder must lie under build/checks" >&2; exit 2 ;;
esac
[ -f designs/pid_top.json ] || { echo "flat_timing: run from the repository root" >&2; exit 2; }
rm -rf $out
mkdir -p $out/inputs

platform=/opt/orfs/flow/platforms/ihp-sg13g2/lib
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
declare -A corner_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A sram_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)

# Take the netlist and the parasitics that one sign-off run wrote from a level's final DEF, because the
# flow's own netlists leave out the antenna cells that the extraction names.
declare -A final_defs=([pid_top]=$top_def [pid_slice]=build/flow/pid_slice/final/pid_slice.def)
find_run() {
  local level=$1 short=$2
  local final_def=${final_defs[$level]}
  for run in $(ls -dt build/signoff_${short}_* build/signoff/$level 2>/dev/null); do
    [ -f $run/layout/export.tcl ] || continue
    grep -q "set ::so::def \"$(pwd)/$final_def\"" $run/layout/export.tcl || continue
    local complete=1
    for file in $run/layout/final.v $(for corner in $corners; do echo $run/parasitics/${corner_name[$corner]}.spef; done); do
      { [ -s $file ] && [ $file -nt $final_def ]; } || complete=0
    done
    [ $complete -eq 1 ] && { echo $run; return; }
  done
}
[ -n "$top_run" ] || top_run=$(find_run pid_top top)
[ -n "$slice_run" ] || slice_run=$(find_run pid_slice slice)

# check and copy the inputs, as a sign-off or layout run may rewrite them meanwhile
inputs_ok=1
pairs="pid_top:$top_run pid_slice:$slice_run"
if [ -n "$frozen" ]; then
  # retime the inputs that an earlier run copied
  pairs=""
  echo "flat_timing: inputs copied earlier to $frozen"
  for level in pid_top pid_slice; do
    for file in final.v $(for corner in $corners; do echo ${corner_name[$corner]}.spef; done); do
      if [ -s $frozen/${level}_$file ]; then
        cp -p $frozen/${level}_$file $out/inputs/
      else
        echo "flat_timing: ERROR $frozen/${level}_$file is missing"
        inputs_ok=0
      fi
    done
  done
fi
for pair in $pairs; do
  level=${pair%%:*}
  run=${pair#*:}
  final_def=${final_defs[$level]}
  if [ -z "$run" ] || [ ! -d "$run" ]; then
    echo "flat_timing: ERROR no sign-off run with parasitics of $final_def"
    inputs_ok=0
    continue
  fi
  echo "flat_timing: $level from $run"
  files="$run/layout/final.v"
  for corner in $corners; do files="$files $run/parasitics/${corner_name[$corner]}.spef"; done
  for file in $files $final_def; do
    if [ ! -s $file ]; then
      echo "flat_timing: ERROR $file is missing"
      inputs_ok=0
    elif [ $file = $final_def ]; then
      continue
    elif [ $file -ot $final_def ]; then
      echo "flat_timing: ERROR $file is older than $final_def"
      inputs_ok=0
    else
      cp -p $file $out/inputs/${level}_$(basename $file)
    fi
  done
done
if [ $inputs_ok -eq 0 ]; then
  echo "flat_timing: 0 passed, 1 failed"
  exit 1
fi

# time each mode and corner in a session of its own
passed=0
failed=0
summary=()
for corner in $corners; do
  libs="$platform/sg13g2_stdcell_${corner_name[$corner]}.lib"
  for macro in 512x64 256x64 512x32; do
    libs="$libs $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist_${sram_corner[$corner]}.lib"
  done
  for mode in $modes; do
    log=$out/${mode}_${corner}.log
    echo "flat_timing: $mode $corner, log $log"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT_DIR=$out FLAT_LIBS="$libs" FLAT_SDC=$sdc_dir/$mode.sdc \
      FLAT_SLICE_NETLIST=$out/inputs/pid_slice_final.v FLAT_TOP_NETLIST=$out/inputs/pid_top_final.v \
      FLAT_SLICE_SPEF=$out/inputs/pid_slice_${corner_name[$corner]}.spef \
      FLAT_TOP_SPEF=$out/inputs/pid_top_${corner_name[$corner]}.spef \
      timeout $time_limit tools/run_router.sh scripts/flat_timing.tcl > $log 2>&1
    status=$?
    grep -E "^flat_timing|^FLAT|unannotated" $log | grep -v "worst .* paths across" | sed "s/^/  /"
    grep -E "^  CROSS" $log | awk '{ seen[$2 $3]++ } seen[$2 $3] <= 3' | sed "s/^/  /"

    # Parasitics that name a pin the netlist lacks mean that the two do not belong together.
    mismatches=$(grep -cE "STA-1647|STA-1654" $log)
    line=$(grep -E "^FLAT " $log | tail -1)
    if [ $status -eq 124 ]; then
      verdict=FAIL; reason="timed out after $time_limit s"
    elif [ -z "$line" ]; then
      verdict=FAIL; reason="no slack reported, exit $status"
    elif [ $mismatches -gt 0 ]; then
      verdict=FAIL; reason="$mismatches parasitics do not match the netlist"
    elif [ $status -ne 0 ]; then
      verdict=FAIL; reason="negative slack"
    else
      verdict=PASS; reason="no negative slack"
    fi
    [ $verdict = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
    summary+=("$verdict ${line#FLAT } ($reason)")
    echo "flat_timing: $verdict $mode $corner: $reason"
  done
done

# summary
echo "flat_timing: summary (slack in ns)"
for line in "${summary[@]}"; do echo "  $line"; done
echo "flat_timing: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
