#!/usr/bin/env bash
# Every check of a landing, in order; prints one summary line and fails if any step fails.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Reference model and the project's own checkers
step model python3 -m pytest -q tests

# Specification's limits, design rules, testbench, coverage and mutants on the RTL
step signoff-rtl signoff run signoff/dwb.toml --only lock,design,bench,coverage,mutants --out build/signoff/rtl

# Full-size flow through detailed routing and the ECO stage
step layout make eco THREADS="$THREADS"

# Constraints, macros, supplies, routing and slack of the routed block. An
# open item fails here unless signoff/pending lists it.
step signoff-layout signoff run signoff/dwb.toml --only constrained,exceptions,sdc,macros,grid,placement,routing,slack \
  --out build/signoff/layout -j 4

# The last netlist against the RTL
step equiv make equiv

# Targets that sign-off does not measure
step layout-targets python3 scripts/check_layout.py build/dwb/eco
step floorplan python3 scripts/check_floorplan.py build/dwb/place/dwb.def

# Accumulator bank alone, at every same-address distance, and on broken copies
step unit make unit-accumulator unit-selftest

# Scan chains and reset on the routed netlist, and their checks on broken inputs
step gate-level make scan-shift reset-x
step gate-selftest make gate-selftest

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
