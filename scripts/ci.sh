#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name"
  if "$@"; then
    echo "ci: step $name passed"
    passed=$((passed + 1))
  else
    echo "ci: step $name FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Check the RTL, bench and mutants under signoff
step function signoff run signoff/tigress_pb.toml --only lock,design,bench,mutants --out build/ci/function

# Place the design and check the placed database
step flow make --no-print-directory ci-flow

# Judge constraints and taps on the placed database
step early signoff run signoff/tigress_pb.toml --early build/flow/results/asap7/tigress_pb/base/3_3_place_gp.odb --out build/ci/early

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
