#!/usr/bin/env bash
# Core clock skew and insertion delay

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
database=$(realpath "${1:?usage: run.sh DATABASE [OUTPUT_DIR]}")
output=$(realpath -m "${2:-$project/build/skew_insertion}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${SKEW_JOBS:-3}
modes=${SKEW_MODES:-func400 func100 shift}
corners=${SKEW_CORNERS:-slow fast}

if [[ ! -f $database ]]; then
  echo "skew_insertion: no database $database"
  exit 1
fi

# Find the parasitics
# SKEW_SPEF names them. Left unset, a SPEF beside the database with its stem
# is read if there is one, and set empty, placement estimates are used.
if [[ -v SKEW_SPEF ]]; then
  spef=$SKEW_SPEF
elif [[ -f ${database%.odb}.spef ]]; then
  spef=${database%.odb}.spef
else
  spef=
fi
echo "skew_insertion: database $database"
echo "skew_insertion: parasitics ${spef:-placement estimate}"
mkdir -p "$output"
rm -f "$output"/*_slow.txt "$output"/*_fast.txt "$output/summary.txt"

# Time one mode at one corner a session
# A session loads a single corner, so that no latency of one corner leaks into
# the other. The sessions run side by side, one thread each.
measure() {
  local mode=$1 corner=$2 start=$SECONDS status
  echo "skew_insertion: $mode at $corner started"
  make --no-print-directory -s -C "$flow_home" DESIGN_CONFIG="$project/flow/config.mk" \
    WORK_HOME="$output/work" NUM_CORES=1 CORNERS="$corner" \
    SKEW_PROJECT="$project" SKEW_DB="$database" SKEW_SPEF="$spef" SKEW_MODE="$mode" \
    SKEW_REPORT="$output/${mode}_$corner.txt" \
    RUN_SCRIPT="$here/skew_insertion.tcl" RUN_LOG_NAME_STEM="skew_${mode}_$corner" run \
    > "$output/${mode}_$corner.log" 2>&1
  status=$?
  echo "skew_insertion: $mode at $corner ended with make status $status after $((SECONDS - start)) s"
}
export -f measure
export flow_home project output database spef here
start=$SECONDS
for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner"
  done
done | xargs -P "$jobs" -L 1 bash -c 'measure "$0" "$1"'

# Collect the verdicts
# A session without a result line fails, whatever the reason.
failed=0
summary="$output/summary.txt"
printf '%-8s %-12s %-6s %9s %7s %8s %8s %8s %7s %7s  %s\n' mode clock corner registers macros \
  ins_max ins_min ins_mean skew lead verdict > "$summary"
for mode in $modes; do
  for corner in $corners; do
    result=$(grep -h '^RESULT ' "$output/${mode}_$corner.txt" 2>/dev/null)
    if [[ -z $result ]]; then
      printf '%-8s %-12s %-6s %s\n' "$mode" - "$corner" "no result, see $output/${mode}_$corner.log" >> "$summary"
      grep -h -m 3 '^Error\|^\[ERROR' "$output/${mode}_$corner.log"
      failed=1
      continue
    fi
    read -r _ r_mode r_clock r_corner _ registers _ macros _ ins_max _ ins_min _ ins_mean _ skew _ lead verdict <<< "$result"
    printf '%-8s %-12s %-6s %9s %7s %8s %8s %8s %7s %7s  %s\n' "$r_mode" "$r_clock" "$r_corner" "$registers" \
      "$macros" "$ins_max" "$ins_min" "$ins_mean" "$skew" "$lead" "$verdict" >> "$summary"
    [[ $verdict == PASS ]] || failed=1
  done
done
echo
echo "Late arrivals in ps. Skew is taken over the registers, and lead is that of the macros over the register mean."
echo "Limits: skew 80 ps, insertion delay 350 ps."
cat "$summary"
echo
echo "skew_insertion: reports in $output, $((SECONDS - start)) s"
if ((failed)); then
  echo "skew_insertion: FAIL"
  exit 1
fi
echo "skew_insertion: PASS"
