#!/usr/bin/env bash
# Four-state reset check of both levels

set -uo pipefail

levels="pid_slice pid_top"
views="rtl netlist"
out=build/checks/reset_x
replacements=()
time_limit=${RESET_X_TIMEOUT:-900}

while [ $# -gt 0 ]; do
  case $1 in
    --levels) levels=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *)
      echo "usage: $0 [--levels LEVELS] [--views \"rtl netlist\"] [--replace FILE=COPY ...] [--out DIR]" >&2
      exit 2 ;;
  esac
done

case $out in
  build/checks/*) ;;
  *) echo "reset_x: the output folder must lie under build/checks" >&2; exit 2 ;;
esac
[ -f designs/pid_slice.json ] || { echo "reset_x: run from the repository root" >&2; exit 2; }
mkdir -p $out

passed=0
failed=0
results=()

fail_setup() {
  echo "reset_x: FAIL $1"
  results+=("FAIL $1")
  failed=$((failed + 1))
}

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# apply the replacements to a file list
swap_files() {
  python3 -c '
import sys
swap = dict(item.split("=", 1) for item in sys.argv[1:])
for line in sys.stdin:
    print(swap.get(line.strip(), line.strip()))
' "${replacements[@]}"
}

macro_models() {
  python3 - "$1" <<'EOF'
import json, sys
seen = []
for macro in json.load(open(sys.argv[1]))["macros"]:
    for name in macro.get("model", []):
        if name not in seen:
            seen.append(name)
print("\n".join(seen))
EOF
}

for replacement in "${replacements[@]}"; do
  copy=${replacement#*=}
  [ -f "$copy" ] || { fail_setup "replacement $copy is missing"; }
  echo "reset_x: $copy stands in for ${replacement%%=*}"
done

for level in $levels; do
  for view in $views; do
    name=${level}_$view
    list=$out/$name.f
    log=$out/$name.log
    bench=tests/reset_x/${level}_reset_x.sv

    # gather the sources of this run
    {
      case $level:$view in
        pid_slice:rtl) design_files designs/pid_slice.json ;;
        pid_slice:netlist) echo build/flow/pid_slice/synth/pid_slice.v ;;
        pid_top:rtl) design_files designs/pid_top.json ;;
        pid_top:netlist)
          echo build/flow/pid_top/synth/pid_top.v
          design_files designs/pid_slice.json ;;
        *) echo "unknown level or view $level $view" >&2; false ;;
      esac && macro_models designs/$level.json && echo $bench
    } | swap_files > $list || { fail_setup "$name: no file list"; continue; }

    missing=$(while read -r file; do [ -f "$file" ] || echo "$file"; done < $list)
    if [ -n "$missing" ]; then
      fail_setup "$name: missing $(echo $missing)"
      continue
    fi

    # run the bench
    echo "reset_x: $name: $(wc -l < $list) files, log $log"
    start=$(date +%s)
    timeout $time_limit tools/simulate.sh ${level}_reset_x $list > $log 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E "^reset_x: |ERROR" $log | head -25 | sed 's/^/  /'

    if [ $status -eq 124 ]; then
      verdict="FAIL (timed out after $time_limit s)"
    elif [ $status -ne 0 ]; then
      verdict="FAIL (exit $status)"
    elif ! grep -q "^RESET_X PASS $level" $log; then
      verdict="FAIL (no pass line)"
    else
      verdict=PASS
    fi
    echo "reset_x: $name $verdict in $seconds s"
    results+=("$verdict $name, $seconds s")
    if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done
done

# summary
echo "reset_x: summary"
for line in "${results[@]}"; do echo "  $line"; done
for level in pid_slice pid_top; do
  for view in rtl netlist; do
    case " $levels " in *" $level "*) case " $views " in *" $view "*) continue ;; esac ;; esac
    echo "  not run: ${level}_$view"
  done
done
echo "reset_x: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
