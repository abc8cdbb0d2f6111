#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
step_tag=ci
source scripts/steps.sh

# Check the RTL, bench, coverage and mutants under signoff
step function signoff run signoff/tigress_pb.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Place the design and check the placed database
step flow make --no-print-directory ci-flow

# Judge constraints and taps on the placed database
step early signoff run signoff/tigress_pb.toml --early build/flow/results/asap7/tigress_pb/base/3_3_place_gp.odb --out build/ci/early

summary
