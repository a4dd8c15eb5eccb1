#!/bin/bash
set -u
folder=$1
wall=$2
shift 2
status=0

# ONE ROW A STEP
# A step with no result never started, because a step that it needs failed.
printf '%-28s %-8s %8s\n' step result seconds
for step in "$@"; do
  if [ -f "$folder/$step.result" ]; then
    read -r result seconds < "$folder/$step.result"
  else
    result="not run"
    seconds=-
  fi
  [ "$result" = passed ] || status=1
  printf '%-28s %-8s %8s\n' "$step" "$result" "$seconds"
done
echo "wall time $wall s"

if [ $status -eq 0 ]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit $status
