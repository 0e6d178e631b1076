#!/usr/bin/env bash
# Fails unless every command that the project's make targets call is on PATH.
set -euo pipefail
missing=0
for command in make python3 patch yosys sby yices-smt2 z3 signoff gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" > /dev/null; then
    echo "ci: $command is not installed" >&2
    missing=1
  fi
done
exit "$missing"
