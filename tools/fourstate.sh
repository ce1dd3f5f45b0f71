#!/bin/sh
# Simulator hook: one four-state Poppy run, cell timing off
# tools/fourstate.sh TOP LOG [--activity SAIF FROM_PS] [--until PS] FILE... +PLUSARG...
set -u
top=$1
log=$2
shift 2
options=""
while [ $# -gt 0 ]; do
  case $1 in
    --activity) options="$options --activity $2 --activity-from $3"; shift 3 ;;
    --until) options="$options -timeout $2"; shift 2 ;;
    *) break ;;
  esac
done

# poppy ends a run cut short by -timeout with exit 1, the same as a failed one: callers judge
# such a run by its log and its activity file.
timeout "${SIM_SECONDS:-600}" poppy sim --top "$top" -nospecify --threads "${SIM_THREADS:-4}" $options "$@" \
  > "$log" 2>&1
