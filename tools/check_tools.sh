#!/usr/bin/env bash
set -u

status=0
for tool in "${GATESYN:-gatesyn}" "${LAYPNR:-/usr/local/bin/laypnr}" "${EQCHECK:-eqcheck}"; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: not installed: $tool"
    status=1
  fi
done
exit $status
