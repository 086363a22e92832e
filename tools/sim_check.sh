#!/bin/sh
# Runs the bench of one of the project's checks in the simulator, in four
# states from X: sim_check.sh [--gate] FILELIST TOP [+PLUSARG..]
# With --gate the list holds netlists and the kit's cell models, which run
# without their specify blocks.
set -eu

gate=""
if [ "${1:-}" = "--gate" ]; then
  gate="-nospecify"
  shift
fi
if [ $# -lt 2 ]; then
  echo "usage: $0 [--gate] FILELIST TOP [+PLUSARG..]" >&2
  exit 2
fi

list=$1
top=$2
shift 2

exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --seed "${SEED:-1}" --threads "${SIM_THREADS:-1}" $gate "$@"
