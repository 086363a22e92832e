#!/bin/sh
# One session of the router's timer on a Tcl script, for the scripts' tests:
# timer_session.sh SCRIPT. Fails when the tool is missing or the script fails.
set -u

if [ $# -ne 1 ]; then
  echo "usage: timer_session.sh SCRIPT" >&2
  exit 2
fi
if ! command -v laypnr > /dev/null 2>&1; then
  echo "timer_session: FAIL, laypnr is not on PATH" >&2
  exit 1
fi
exec timeout "${TIMER_TIMEOUT:-300}" laypnr -exit -no_init -no_splash -threads "${THREADS:-1}" "$1"
