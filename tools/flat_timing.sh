#!/bin/sh
# Flat timing of the cluster in the router's timer, one session for each
# mode and corner: flat_timing.sh [MODE..]
# The inputs are the FLAT_* variables that scripts/flat_timing.tcl reads.
set -u

cd "$(dirname "$0")/.."

# The layout tool times the inputs of a gate that one signal reaches by two
# ways as switching together (set_joint_inputs), which sign-off's timer does
# not. In the flat session that read some of the tiles' FMA paths up to 50 ps
# slower than the tile's own session and sign-off's timer (R26), so it is off.
FLAT_TIMER_SETTINGS=${FLAT_TIMER_SETTINGS-set_joint_inputs 0}
export FLAT_TIMER_SETTINGS

log_dir=${FLAT_LOG_DIR:-build/flat_timing}
mkdir -p "$log_dir"
modes=${*:-func shift capture}
sessions=0
failed=0

for mode in $modes; do
  for corner in slow fast; do
    log=$log_dir/$mode-$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout "${FLAT_TIMEOUT:-3600}" \
      laypnr -exit -no_init -no_splash -threads "${THREADS:-4}" scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    line=$(grep '^flat_timing: ' "$log" | tail -n 1)
    sessions=$((sessions + 1))
    if [ $status -eq 0 ] && echo "$line" | grep -q '^flat_timing: PASS'; then
      echo "$line"
    else
      failed=$((failed + 1))
      if [ -n "$line" ]; then
        echo "$line"
      else
        echo "flat_timing: FAIL, $mode at $corner ended with $status and no result (see $log)"
      fi
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL, $failed of $sessions sessions (modes $modes at the slow and fast corners) missed"
  exit 1
fi
echo "flat_timing: PASS, $sessions sessions (modes $modes at the slow and fast corners) met"
