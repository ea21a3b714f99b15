#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends on the count of steps passed and failed.
set -u
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_step() {
  local config="$1"
  local out="$2"
  shift 2
  signoff run "signoff/$config.toml" "$@" --out "build/signoff/$out" -j "$jobs" | tee "build/ci-$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return "$status"
  ! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" "build/ci-$out.log"
}

mkdir -p build

# MODEL
step model python3 -m pytest -q tests

# FUNCTION
step function signoff_step clenc ci-function --only lock,design,bench,coverage,mutants
step function-deep signoff_step clenc_deep ci-function-deep --only design,bench

# FLOW THROUGH PLACEMENT
step flow make ci-flow
step flow-150 make GRADE=150 ci-flow
step flow-deep make GRADE=deep ci-flow

# OWN SIMULATIONS
step scan make scan-sim scan-sim-fault
step reset make reset-sim reset-sim-fault
step proof make edge-tag-proof
step depth make depth-sim depth-sim-fault
step throughput make throughput-sim throughput-sim-fault
step shift-checks make shift-checks-sim shift-checks-sim-fault

# CONSTRAINTS ON THE PLACED DESIGN
step early signoff_step clenc ci-early --early build/flow/results/detail_place.def
step early-150 signoff_step clenc_150 ci-early-150 --early build/flow150/results/detail_place.def
step early-deep signoff_step clenc_deep ci-early-deep --early build/flowdeep/results/detail_place.def

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
