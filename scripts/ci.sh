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

# SIGN-OFF FUNCTION CHECKS OF RELEASE 1.4
# The patched copy's bench, mutants and coverage, and the locked bench on
# release 1.3's RTL, which it must keep passing.
rev1_function() {
  make rev1-src &&
    signoff run signoff/buteo_rte_rev1.toml --only lock,design,bench,mutants,coverage -j "$THREADS" \
      --out build/signoff/ci_rev1_function
}

step rev1_function rev1_function
step base_bench signoff run signoff/buteo_rte.toml --only design,bench -j "$THREADS" --out build/signoff/ci_base_bench

# OWN CHECKS ON BAD INPUTS
step check_cases bash tests/run_check_cases.sh

# PROOFS OF THE INVARIANTS
step formal make formal
step rev1_formal make rev1-formal

# FLOW THROUGH DETAILED ROUTING
step flow make flow THREADS="$THREADS"
step early make early THREADS="$THREADS"
step floorplan make check-floorplan THREADS="$THREADS"

# EQUIVALENCE OF THE ROUTED NETLIST TO THE RTL
step equiv make equiv THREADS="$THREADS"

# METAL REVISION 1 AND ITS EQUIVALENCE TO THE PATCHED RTL
step rev1 make rev1 THREADS="$THREADS"
step rev1_equiv make rev1-equiv THREADS="$THREADS"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
