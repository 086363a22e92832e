#!/bin/sh
# Runs one unit testbench in the simulator: sim_unit.sh FILELIST TOP [PLUSARGS..]
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 FILELIST TOP [+PLUSARG..]" >&2
  exit 2
fi

list=$1
top=$2
shift 2

exec poppy sim -f "$list" --top "$top" --seed "${SEED:-1}" --threads 1 "$@"
