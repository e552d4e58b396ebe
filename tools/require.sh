#!/bin/bash
# Fails when a tool that the checks call is missing from the machine image
set -euo pipefail
for command in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys; do
  if ! command -v "$command" > /dev/null; then
    echo "missing tool: $command" >&2
    exit 1
  fi
done
