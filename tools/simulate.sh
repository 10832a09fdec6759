#!/usr/bin/env bash
# Four-state simulation with the kit's cell models

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 TOP FILE_LIST [+PLUSARG ...]" >&2
  exit 2
fi
top=$1
file_list=$2
shift 2

simulator=poppy
cell_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
threads=${SIM_THREADS:-2}

# refuse a missing tool or model
command -v $simulator > /dev/null || { echo "simulate: $simulator is not installed" >&2; exit 3; }
for model in $cell_models/sg13g2_stdcell.v $cell_models/sg13g2_udp.v $file_list; do
  [ -f $model ] || { echo "simulate: $model is missing" >&2; exit 3; }
done

# The cell models are read with their specify blocks off, so a netlist runs from X at zero delay.
exec $simulator sim -f $file_list --top $top --timescale 1ns/1ps -nospecify \
  -v $cell_models/sg13g2_stdcell.v -v $cell_models/sg13g2_udp.v \
  --threads $threads --build-threads $threads --seed 1 "$@"
