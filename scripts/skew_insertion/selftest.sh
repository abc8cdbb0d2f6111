#!/usr/bin/env bash
# Skew check self-test

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
database=$(realpath "${1:?usage: selftest.sh DATABASE [OUTPUT_DIR]}")
output=$(realpath -m "${2:-$project/build/skew_insertion_selftest}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
copy=$output/late_register.odb

# Copy the database with a late register
# Twelve small buffers put the register about 300 ps behind its
# neighbours at the slow corner, past the skew limit on any usable tree.
mkdir -p "$output"
rm -f "$copy" "$copy.victim"
echo "skew_selftest: copying $database with a buffer chain on one register's clock pin"
if ! make --no-print-directory -s -C "$flow_home" DESIGN_CONFIG="$project/flow/config.mk" \
  WORK_HOME="$output/work" NUM_CORES=1 CORNERS=slow \
  SKEW_DB="$database" SKEW_COPY="$copy" SKEW_CHAIN=12 \
  RUN_SCRIPT="$here/clock_chain.tcl" RUN_LOG_NAME_STEM=clock_chain run > "$output/clock_chain.log" 2>&1; then
  echo "skew_selftest: FAIL, the copy could not be written (see $output/clock_chain.log)"
  exit 1
fi
grep '^skew_selftest:' "$output/clock_chain.log"
victim=$(cat "$copy.victim")

# Judge the copy
# One mode at the slow corner is enough to show the failure. The new buffers
# have no extracted wires, so the copy is timed on placement estimates.
echo "skew_selftest: judging the copy, which must fail"
if SKEW_SPEF= SKEW_MODES=func400 SKEW_CORNERS=slow "$here/run.sh" "$copy" "$output/check"; then
  echo "skew_selftest: FAIL, the skew check passed the copy with a late register"
  exit 1
fi

# Check the cause
# The check must fail on skew and name the delayed register as the latest.
report=$output/check/func400_slow.txt
latest=$(sed -n '/^Latest registers/{n;p;}' "$report" 2>/dev/null | awk '{print $2}')
if ! grep -q '^fault: skew' "$report" 2>/dev/null; then
  echo "skew_selftest: FAIL, the check failed for another reason than skew (see $report)"
  exit 1
fi
if [[ $latest != "$victim" ]]; then
  echo "skew_selftest: FAIL, the latest register is $latest, not $victim"
  exit 1
fi
echo "skew_selftest: the check failed on skew with $victim latest, as it must"
echo "skew_selftest: PASS"
