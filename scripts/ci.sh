#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
step_tag=ci
source scripts/steps.sh
placed_db=build/flow/results/asap7/tigress_pb/base/3_3_place_gp.odb
mkdir -p build/ci
declare -A pids

# Share the threads
# The flow takes FLOW_CORES and each signoff run beside it SIGNOFF_CORES, so
# that a shared machine can pin both.
export FLOW_CORES=${FLOW_CORES:-8}
signoff_cores=${SIGNOFF_CORES:-7}
echo "ci: $FLOW_CORES threads for the flow, $signoff_cores for each signoff run"

# Time a command
timed() {
  local name=$1 start=$SECONDS status
  shift
  "$@"
  status=$?
  echo "ci: $name took $((SECONDS - start)) s"
  return $status
}

# Start a step in the background
# Its output goes to a log that is printed when the step is collected, so
# that its lines and the flow's lines do not interleave.
launch() {
  local name=$1
  shift
  echo "ci: starting $name in the background, log build/ci/$name.log"
  timed "$name" "$@" > "build/ci/$name.log" 2>&1 &
  pids[$name]=$!
}

# Wait for a background step and print its log
collect() {
  local name=$1 status
  wait "${pids[$name]}"
  status=$?
  cat "build/ci/$name.log"
  return $status
}

# Check the RTL, bench, coverage and mutants under signoff
# This needs only the sources, so it runs beside synthesis.
launch function signoff run signoff/tigress_pb.toml -j "$signoff_cores" --only lock,design,bench,coverage,mutants --out build/ci/function

# Synthesize and place the design
step place timed place make --no-print-directory gplace

# Judge constraints and taps on the placed database, and check it
# The early checks and the placed design checks only read the database, so
# they run side by side. Neither runs without a placed database, and both
# then count as failed.
if [ -f "$placed_db" ] && [ "$failed" -eq 0 ]; then
  launch early signoff run signoff/tigress_pb.toml -j "$signoff_cores" --early "$placed_db" --out build/ci/early
  step checks timed checks make --no-print-directory ci-flow
  step function collect function
  step early collect early
else
  echo "ci: no placed database, so neither the early nor the placed design checks can run"
  step function collect function
  failed=$((failed + 2))
  failures+=(early checks)
fi

summary
