#!/usr/bin/env bash
# the four tools of the flow must be on PATH; tools/README.rst says which step each one runs
set -u
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
