#!/bin/bash
set -u
folder=$1
step=$2
shift 2
log=$folder/$step.log

echo "CI $step started"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))

if [ $status -eq 0 ]; then
  result=passed
else
  result=failed
fi
echo "$result $seconds" > "$folder/$step.result"
echo "CI $step $result in $seconds s, log $log"
if [ $status -ne 0 ]; then
  tail -n 20 "$log" | sed "s/^/  $step: /"
  exit 1
fi
