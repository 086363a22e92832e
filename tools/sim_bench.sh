#!/usr/bin/env bash
# Build and run the cluster testbench in Verilator (as sign-off does) or in poppy.
#   tools/sim_bench.sh [--sim verilator|poppy] [--design LIST] [RUN ...]
# LIST holds the design's files, one a line; by default rtl/models/*.sv and rtl/*.sv.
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

period_ns=1.111
threads=4

declare -A plusargs=(
  [workload]="+test=workload"
  [zero_rhs]="+test=zero_rhs +seed=2"
  [diag2]="+test=diag2"
  [breakdown]="+test=breakdown +seed=3"
  [nan]="+test=nan"
  [omega_zero]="+test=omega_zero +seed=4"
  [limit]="+test=limit"
  [reset_core]="+test=reset_core +seed=5"
  [reset_ring]="+test=reset_ring +seed=6"
  [shift]="+test=shift +seed=7"
  [periodic]="+test=periodic +seed=8"
)
all_runs="workload zero_rhs diag2 breakdown nan omega_zero limit reset_core reset_ring shift periodic"
runs="${*:-$all_runs}"

work=build/bench/$simulator
logs=build/bench/logs/$simulator
mkdir -p "$work" "$logs"

files=$work/files.f
if [ -n "$design_list" ]; then
  cat "$design_list" > "$files"
else
  ls rtl/models/*.sv rtl/*.sv 2>/dev/null > "$files"
fi
echo tb/bench_pkg.sv >> "$files"
ls tb/*.sv | grep -v bench_pkg.sv >> "$files"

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
for run in $runs; do
  args="${plusargs[$run]:-}"
  if [ -z "$args" ]; then
    echo "no run named $run"
    failed=1
    continue
  fi
  log=$logs/$run.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$work/obj/bench" $args ${BENCH_PLUSARGS:-} +period_ns=$period_ns > "$log" 2>&1
  else
    poppy sim -f "$files" --top bcg_cluster_tb --timescale 1ns/1ps --seed 1 $args ${BENCH_PLUSARGS:-} +period_ns=$period_ns > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^poppy: ' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    printf '%-12s pass  %6.1f s\n' "$run" "$seconds"
  else
    printf '%-12s FAIL  %6.1f s  (%s)\n' "$run" "$seconds" "$log"
    failed=1
  fi
done
exit $failed
