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
# The lock, the locked bench, mutants and coverage on the RTL.
step function signoff run signoff/buteo_rte.toml --only lock,design,bench,mutants,coverage -j "$THREADS" \
  --out build/signoff/ci_function

# OWN CHECKS ON BAD INPUTS
step check_cases bash tests/run_check_cases.sh

# BENCH AT TWO AND THREE LANES AND UNITS ACROSS THEIR CROSSINGS
step bench_lanes make check-bench-lanes
step bench_lanes3 make check-bench-lanes BENCH_LANES=3
step crossing_units make check-crossing-units

# PROOFS OF THE INVARIANTS
step formal make formal

# FLOW THROUGH DETAILED ROUTING
step flow make flow THREADS="$THREADS"
step early make early THREADS="$THREADS"
step floorplan make check-floorplan THREADS="$THREADS"

# EQUIVALENCE OF THE ROUTED NETLIST TO THE RTL
step equiv make equiv THREADS="$THREADS"

# METAL ECO
# The test edit keeps the function, so the ECO netlist must prove equivalent
# to the RTL as well. Its proof runs in a folder of its own.
metal_eco() {
  make metal-eco ECO_EDIT=eco/test_edit.tcl ECO_VARIANT=eco_test THREADS="$THREADS" &&
    make equiv EQUIV_NETLIST=build/flow/results/asap7/buteo_rte/eco_test/6_final.v \
      EQUIV_DIR=build/eco_test/equiv THREADS="$THREADS"
}
step metal_eco metal_eco

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
