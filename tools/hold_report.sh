#!/bin/sh
# Hold report sessions in the router's timer: hold_report.sh [LEVEL-MODE-CORNER..]
# Each session runs scripts/hold_report.tcl with the HOLD_* variables that it reads.
set -u

cd "$(dirname "$0")/.."

out_dir=${HOLD_OUT:-build/reports/hold}
mkdir -p "$out_dir"
sessions=${*:-"tile-func-fast tile-shift-fast tile-capture-fast
  cluster-func-fast cluster-shift-fast cluster-capture-fast
  flat-func-fast flat-shift-fast flat-capture-fast
  cluster-shift-slow flat-shift-slow"}
# At most four threads a session
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
count=0
failed=0

for session in $sessions; do
  level=${session%%-*}
  rest=${session#*-}
  mode=${rest%%-*}
  corner=${rest#*-}
  log=$out_dir/$session.log
  HOLD_LEVEL=$level HOLD_MODE=$mode HOLD_CORNER=$corner HOLD_OUT=$out_dir timeout "${HOLD_TIMEOUT:-1800}" \
    laypnr -exit -no_init -no_splash -threads "$threads" scripts/hold_report.tcl > "$log" 2>&1
  status=$?
  line=$(grep '^hold_report: ' "$log" | tail -n 1)
  count=$((count + 1))
  if [ $status -eq 0 ] && echo "$line" | grep -q '^hold_report: DONE'; then
    echo "$line"
  else
    failed=$((failed + 1))
    echo "${line:-hold_report: FAIL, $session ended with $status and no result} (see $log)"
  fi
done

if [ $failed -ne 0 ]; then
  echo "hold_report: FAIL, $failed of $count sessions"
  exit 1
fi
echo "hold_report: DONE, $count sessions in $out_dir"
