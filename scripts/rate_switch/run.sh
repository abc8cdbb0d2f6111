#!/usr/bin/env bash
# Rate switch simulation
set -uo pipefail

finish() {
  echo "rate_switch: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tree and the tools
[ -f rtl/tigress_pb.sv ] || finish "run this from the repository root"
command -v verilator >/dev/null || finish "verilator not found"
[ -n "${FLOW_HOME:-}" ] || finish "FLOW_HOME is not set"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cell_models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for model in $cell_models; do
  [ -f "$model" ] || finish "cell model $model not found"
done

# Pick the design, or a patched copy of it
patch_file="${1:-}"
seed="${SEED:-1}"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || finish "patch $patch_file not found"
  work="build/rate_switch/$(basename "$patch_file" .patch)"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  echo "rate_switch: applying $patch_file to a copy in $work"
  patch -s -p1 -d "$work" < "$patch_file" || finish "patch $patch_file does not apply"
  design="$work/rtl"
else
  work="build/rate_switch/main"
  rm -rf "$work"
  mkdir -p "$work"
  design="rtl"
fi
design_files="$design/tpb_pkg.sv $(ls "$design"/*.sv | grep -v '/tpb_pkg\.sv$' | tr '\n' ' ')"

# Build with the kit's clock gate and OR models
echo "rate_switch: building $design with Verilator"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_rate_switch -Mdir "$work/obj" -o sim \
    $design_files tb/macros/*.sv $cell_models scripts/rate_switch/tb_rate_switch.sv \
    > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head -20
  finish "build failed, see $work/build.log"
fi
echo "rate_switch: built in $(( $(date +%s) - start )) s"

# Run the switches
echo "rate_switch: running the simulation"
start=$(date +%s)
timeout 1800 "$work/obj/sim" "+seed=$seed" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
echo "rate_switch: ran in $(( $(date +%s) - start )) s"

# Take the closing line of the testbench
result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/run.log" | tail -1)
[ "$status" -eq 0 ] || finish "simulation ended with status $status"
[ -n "$result" ] || finish "simulation gave no result"
echo "$result"
case "$result" in
  *", 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
