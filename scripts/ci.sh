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
# CI_CORES caps the threads that CI runs at once. The flow keeps FLOW_CORES,
# three by default, because global placement is no faster with eight and
# writes the same database. The RTL checks beside it take the rest. The early
# checks then take all but the one of the placed design checks.
ci_cores=${CI_CORES:-$(nproc)}
flow_cores=${FLOW_CORES:-3}
function_cores=$(( ci_cores > flow_cores ? ci_cores - flow_cores : 1 ))
early_cores=$(( ci_cores > 1 ? ci_cores - 1 : 1 ))
echo "ci: $ci_cores threads: $flow_cores for the flow and $function_cores for the RTL checks, then $early_cores for the early checks and 1 for the placed design checks"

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
launch function signoff run signoff/tigress_pb.toml -j "$function_cores" --only lock,design,bench,coverage,mutants --out build/ci/function

# Synthesize and place the design
step place timed place make --no-print-directory FLOW_CORES="$flow_cores" gplace

# Judge constraints and taps on the placed database, and check it
# The RTL checks end well before placement does, and are collected first, so
# that the early checks can take their threads. The early checks and the
# placed design checks only read the database, so they run side by side.
# Neither runs without a placed database, and both then count as failed.
place_failed=$failed
step function collect function
if [ -f "$placed_db" ] && [ "$place_failed" -eq 0 ]; then
  launch early signoff run signoff/tigress_pb.toml -j "$early_cores" --early "$placed_db" --out build/ci/early
  step checks timed checks make --no-print-directory FLOW_CORES=1 ci-flow
  step early collect early
else
  echo "ci: no placed database, so neither the early nor the placed design checks can run"
  failed=$((failed + 2))
  failures+=(early checks)
fi

summary
