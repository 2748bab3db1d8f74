#!/usr/bin/env bash
# Every check of a landing, in order; prints one summary line and fails if any step fails.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

# Reference model
step model python3 -m pytest -q tests

# Specification's limits, design rules, testbench, coverage and mutants on the RTL
step signoff-rtl signoff run signoff/dwb.toml --only lock,design,bench,coverage,mutants --out build/signoff/rtl

# Full-size flow through placement
step place make place

# Constraints and taps on the placed database
step signoff-early signoff run signoff/dwb.toml --early build/dwb/place/dwb.def --out build/signoff/early

# Floorplan targets
step floorplan python3 scripts/check_floorplan.py build/dwb/place/dwb.def

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
