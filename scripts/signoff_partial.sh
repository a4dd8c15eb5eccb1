#!/bin/sh
log=$1
[ -f "$log" ] || { echo "signoff: no log $log"; exit 1; }
grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' "$log"

verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
case "$verdict" in
  "SIGNOFF PARTIAL "*) ;;
  *) echo "signoff: no PARTIAL verdict in $log"; exit 1 ;;
esac
if echo "$verdict" | grep -q 'failed:' || grep -q -E '^(FAIL|ERROR) ' "$log"; then
  echo "signoff: a check failed, see $log"
  exit 1
fi
