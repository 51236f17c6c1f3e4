#!/usr/bin/env bash
# Fails a step whose log shows a constraint that matched nothing or was dropped.
set -euo pipefail
step=$1
log=$2
case $step in
    synth) pattern='\[SDC-002\]' ;;
    layout) pattern='\[(WARNING|ERROR) STA-03(6[0-9]|5[0-9])\].*not found' ;;
    *) echo "check_log: unknown step $step" >&2; exit 2 ;;
esac
if grep -E "$pattern" "$log"; then
    echo "check_log: constraints in $log match nothing or were dropped" >&2
    exit 1
fi
