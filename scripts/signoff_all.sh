#!/usr/bin/env bash
# Full rebuild and sign-off
set -uo pipefail

cd "$(dirname "$0")/.."
flow_build=${FLOW_BUILD:-build/flow}
results=$flow_build/results/asap7/tigress_pb/base
step_tag=signoff_all
source scripts/steps.sh

# Build the layout from the RTL
step flow make --no-print-directory finish FLOW_BUILD="$(realpath -m "$flow_build")"
if [ ! -f "$results/6_final.gds" ]; then
  echo "signoff_all: no GDS was written, so nothing can be judged"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Draw the congestion map of the design with its tree
step congestion make --no-print-directory groute-tree FLOW_BUILD="$(realpath -m "$flow_build")"

# Build the hand-off views, which signoff compares with the committed ones
step views make --no-print-directory -j 4 views FLOW_BUILD="$(realpath -m "$flow_build")"

# Judge the layout
step signoff signoff run signoff/tigress_pb.toml --out build/signoff/tigress_pb

# Run the project's own checks
step floorplan env FLOW_DB="$results/6_final.odb" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step rate_switch scripts/rate_switch/run.sh
step reset_4state scripts/reset_4state/run.sh
step scan_shift make --no-print-directory scan-shift SCAN_NETLIST="$results/6_final.v"
step slvt_share make --no-print-directory slvt-share SLVT_DB="$results/6_final.odb"
step skew_insertion make --no-print-directory skew-insertion SKEW_DB="$results/6_final.odb"

summary
