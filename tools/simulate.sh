#!/bin/sh
# Runs one simulation: simulate.sh FILE_LIST TOP SEED [--gates] [+PLUSARG ...]
set -eu

if [ $# -lt 3 ]; then
  echo "usage: simulate.sh FILE_LIST TOP SEED [--gates] [+PLUSARG ...]" >&2
  exit 2
fi
file_list=$1
top=$2
seed=$3
shift 3

# A netlist runs on the kit's cell models without their timing blocks.
gate_options=""
if [ "${1:-}" = "--gates" ]; then
  gate_options="-nospecify"
  shift
fi

exec poppy sim -f "$file_list" --top "$top" --seed "$seed" $gate_options "$@"
