#!/usr/bin/env bash
# TAP run of the top bench on an RTL tree

set -uo pipefail

rtl=rtl
out=build/checks/tap_version
design=designs/pid_top.json
time_limit=${TAP_VERSION_TIMEOUT:-900}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--out DIR]" >&2; exit 2 ;;
  esac
done

case $out in
  build/*) ;;
  *) echo "tap_version: the output folder must lie under build" >&2; exit 2 ;;
esac
[ -f $design ] || { echo "tap_version: run from the repository root" >&2; exit 2; }
[ -d "$rtl" ] || { echo "tap_version: FAIL $rtl is missing"; exit 1; }
rm -rf $out
mkdir -p $out

# list the sources: the design's files taken from the given tree, the memory models, then the bench
python3 - $design $rtl > $out/files.f <<'PYTHON' || { echo "tap_version: FAIL no file list"; exit 1; }
import json, os, sys
design = json.load(open(sys.argv[1]))
tree = sys.argv[2]
lines = ["+incdir+" + folder for folder in design["bench"]["inc"]]
for name in design["files"]:
    path = os.path.join(tree, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
    if not os.path.isfile(path):
        sys.exit("tap_version: " + path + " is missing")
    lines.append(path)
for macro in design["macros"]:
    lines += [name for name in macro.get("model", []) if name not in lines]
lines += design["bench"]["files"]
print("\n".join(lines))
PYTHON
arguments=$(python3 -c '
import json, sys
runs = [line for line in json.load(open(sys.argv[1]))["bench"]["plusargs"] if line.split()[0] == "+test=tap"]
print(runs[0] if len(runs) == 1 else "")' $design)
[ -n "$arguments" ] || { echo "tap_version: FAIL $design lists no single +test=tap run"; exit 1; }

# simulate the run
log=$out/tap.log
echo "tap_version: $arguments on $rtl, log $log"
start=$(date +%s)
timeout $time_limit tools/simulate.sh pid_top_tb $out/files.f $arguments > $log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "IDCODE|ERROR|BENCH" $log | head -10 | sed "s/^/  /"

# judge the run by the bench's own verdict
if [ $status -eq 124 ]; then
  verdict="FAIL (timed out after $time_limit s)"
elif [ $status -ne 0 ]; then
  verdict="FAIL (exit $status)"
elif ! grep -q "^BENCH PASS" $log || grep -q "^BENCH FAIL" $log; then
  verdict="FAIL (no BENCH PASS)"
else
  verdict=PASS
fi
echo "tap_version: $verdict in $seconds s"
[ "$verdict" = PASS ]
