#!/usr/bin/env bash
# Runs the continuous-integration checks in order and prints a closing count.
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
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# SIGN-OFF FUNCTION CHECKS
step function signoff run signoff/buteo_rte.toml --only lock,design,bench,mutants -j "$THREADS" --out build/signoff/ci_function

# OWN CHECKS ON BAD INPUTS
step check_cases bash tests/run_check_cases.sh

# FLOW THROUGH DETAILED ROUTING
# Detailed routing does not close yet (signoff/pending, routing): the flow runs
# through global routing, as far as it goes.
step flow make grt THREADS="$THREADS"
step early make early THREADS="$THREADS"
step floorplan make check-floorplan THREADS="$THREADS"
# Equivalence needs the routed netlist: open until detailed routing closes.

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
