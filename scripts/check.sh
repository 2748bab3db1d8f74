#!/usr/bin/env bash
# Every check of a landing; prints one summary line and fails if any step fails.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/check
rm -rf "$LOGS"
mkdir -p "$LOGS"
passed=0
failed=0
failures=()
names=()

# Steps of a group run side by side, each into its own log, which is
# printed once the whole group has ended.
start() {
  local name=$1
  shift
  names+=("$name")
  echo "=== $name: $*"
  (
    begin=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
      echo "=== $name: passed in $((SECONDS - begin)) s" >> "$LOGS/$name.log"
      touch "$LOGS/$name.passed"
    else
      echo "=== $name: FAILED in $((SECONDS - begin)) s" >> "$LOGS/$name.log"
    fi
  ) &
}

finish() {
  wait
  for name in "${names[@]}"; do
    cat "$LOGS/$name.log"
    if [ -e "$LOGS/$name.passed" ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  names=()
}

# Reference model and checker tests, the RTL's sign-off checks (limits,
# design rules, testbench, coverage, mutants) and the full-size flow
# through detailed routing and the ECO stage
start model python3 -m pytest -q tests
start signoff-rtl signoff run signoff/dwb.toml --only lock,design,bench,coverage,mutants --out build/signoff/rtl
start layout make eco THREADS="$THREADS"

# The newest release: the patched copy's limits, design rules and
# testbench. The testbenches of releases 1.1 and 1.2 leave CI here to keep
# its time; their release runs and make signoff-1.1 and signoff-1.2 still
# run them.
start signoff-rtl-1.3 sh -c 'make eco-1.3-src && signoff run signoff/dwb_1_3.toml --only lock,design,bench --out build/signoff/rtl-1.3'
finish

# Releases 1.1 and 1.3: the ECO stages that release 1.3 rests on, each
# followed by its constraints and taps. Release 1.2's stage leaves CI to
# keep its time; make signoff-1.2 still builds it.
start layout-eco sh -c "make eco-1.1 THREADS=$THREADS && signoff run signoff/dwb_1_1.toml --early build/dwb/eco-1.1/dwb.def --out build/signoff/early-1.1 && make eco-1.3 THREADS=$THREADS && signoff run signoff/dwb_1_3.toml --early build/dwb/eco-1.3/dwb.def --out build/signoff/early-1.3"

# Constraints and taps of the placed block in every mode and corner
start signoff-early signoff run signoff/dwb.toml --early build/dwb/place/dwb.def --out build/signoff/early

# Constraints, macros, supplies, routing and slack of the routed block. An
# open item fails here unless signoff/pending lists it.
start signoff-layout signoff run signoff/dwb.toml --only constrained,exceptions,sdc,macros,grid,placement,routing,slack \
  --out build/signoff/layout -j 6

# The last netlist against the RTL
start equiv make equiv

# Targets that sign-off does not measure
start layout-targets python3 scripts/check_layout.py build/dwb/eco
start floorplan python3 scripts/check_floorplan.py build/dwb/place/dwb.def

# Accumulator bank alone, at every same-address distance, and on broken copies
start unit make unit-accumulator unit-selftest

# Scan chains and reset on the routed netlist, and their checks on broken inputs
start gate-level make scan-shift reset-x
start gate-selftest make gate-selftest
finish

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
