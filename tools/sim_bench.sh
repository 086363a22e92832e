#!/usr/bin/env bash
# Build and run the cluster testbench in Verilator (as sign-off does) or in poppy.
#   tools/sim_bench.sh [--sim verilator|poppy] [--design LIST] [RUN ...]
# Files and runs come from designs/cluster.json; LIST replaces its design files, one a line.
# A run is picked by its test name (workload, shift, ...); BENCH_PLUSARGS adds plusargs to every run.
set -u -o pipefail

cd "$(dirname "$0")/.."

simulator=verilator
design_list=""
while [ $# -gt 0 ]; do
  case "$1" in
    --sim) simulator="$2"; shift 2 ;;
    --design) design_list="$2"; shift 2 ;;
    *) break ;;
  esac
done

description=designs/cluster.json
period_ns=$(python3 -c "import json; print(json.load(open('$description'))['clocks'][0]['period_ns'])")
threads=4

work=build/bench/$simulator
logs=build/bench/logs/$simulator
mkdir -p "$work" "$logs"

# Design and bench files
files=$work/files.f
ls rtl/models/*.sv > "$files"
if [ -n "$design_list" ]; then
  cat "$design_list" > "$files"
else
  python3 -c "import json; print('\n'.join(json.load(open('$description'))['files']))" >> "$files"
fi
python3 -c "import json; print('\n'.join(json.load(open('$description'))['bench']['files']))" >> "$files"

# One line a run: its test name, then its plusargs
runs=$work/runs.txt
python3 - "$description" > "$runs" <<'EOF'
import json
import sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    test = [word.split("=", 1)[1] for word in plusargs.split() if word.startswith("+test=")]
    print(test[0] if test else plusargs, plusargs)
EOF

if [ "$simulator" = verilator ]; then
  echo "building in $work"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$threads" --top-module bcg_cluster_tb \
      -Mdir "$work/obj" -o bench -f "$files" > "$logs/build.log" 2>&1; then
    tail -20 "$logs/build.log"
    echo "build failed"
    exit 1
  fi
fi

failed=0
total_start=$(date +%s.%N)
while read -r run args; do
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$run"; then
    continue
  fi
  log=$logs/$run.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$work/obj/bench" $args ${BENCH_PLUSARGS:-} +period_ns=$period_ns > "$log" 2>&1
  else
    poppy sim -f "$files" --top bcg_cluster_tb --timescale 1ns/1ps --seed 1 $args ${BENCH_PLUSARGS:-} \
      +period_ns=$period_ns > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^poppy: ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
      ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    printf '%-12s pass  %6.1f s\n' "$run" "$seconds"
  else
    printf '%-12s FAIL  %6.1f s  (%s)\n' "$run" "$seconds" "$log"
    failed=1
  fi
done < "$runs"
printf 'all runs %6.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
