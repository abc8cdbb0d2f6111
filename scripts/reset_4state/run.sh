#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

finish() {
  echo "reset_4state: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tree and the tools
[ -f rtl/tigress_pb.sv ] || finish "run this from the repository root"
for tool in yosys iverilog vvp; do
  command -v "$tool" >/dev/null || finish "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || finish "FLOW_HOME is not set"
platform="$FLOW_HOME/platforms/asap7"
liberty="$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
cell_models="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $platform/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $liberty $cell_models; do
  [ -f "$file" ] || finish "kit file $file not found"
done

# Pick the design, or a patched copy of it
patch_file="${1:-}"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || finish "patch $patch_file not found"
  work="build/reset_4state/$(basename "$patch_file" .patch)"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  echo "reset_4state: applying $patch_file to a copy in $work"
  patch -s -p1 -d "$work" < "$patch_file" || finish "patch $patch_file does not apply"
  design="$work/rtl"
else
  work="build/reset_4state/main"
  rm -rf "$work"
  mkdir -p "$work"
  design="rtl"
fi
design_files="$design/tpb_pkg.sv $(ls "$design"/*.sv | grep -v '/tpb_pkg\.sv$' | tr '\n' ' ')"

# Elaborate to plain Verilog first, because Icarus 13 cannot parse the RTL's struct
# assignment patterns. Only processes are lowered, so every flop and memory stays a reg
# without an initial value, and the macros and kit cells stay instances. The don't-care
# constants that proc leaves in muxes are dropped, or they would simulate as X.
echo "reset_4state: elaborating $design with yosys"
macro_files="tb/macros/fakeram7_256x256.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv"
commands=""
for file in $liberty; do
  commands+="read_liberty -lib $file; "
done
commands+="read_verilog -sv -lib $macro_files; "
commands+="read_slang $design_files --top tigress_pb; "
commands+="hierarchy -check -top tigress_pb; proc; flatten; bmuxmap; demuxmap; bwmuxmap; opt_expr -mux_undef; opt_clean; "
commands+="write_verilog -noattr $work/tigress_pb_elab.v"
yosys -q -l "$work/elaborate.log" -p "$commands" > /dev/null 2>&1 \
  || { grep -iE "error" "$work/elaborate.log" | head -10; finish "elaboration failed, see $work/elaborate.log"; }

# Take an unknown mux select as false, as an RTL if or case statement does. The muxes
# come mostly from those statements, and a ?: merge would report unknowns that an RTL
# simulation never shows, for example in a handshake whose far side is still in reset.
sed -E "s/^(  assign .+ = )(.+) \? (.+)$/\1(\2 === 1'b1) ? \3/" "$work/tigress_pb_elab.v" > "$work/tigress_pb_rtl_x.v"

# Build with the macro models and the kit's clock gate and OR models
echo "reset_4state: building with Icarus"
iverilog -g2012 -o "$work/sim.vvp" -s tb_reset_4state scripts/reset_4state/tb_reset_4state.sv \
  "$work/tigress_pb_rtl_x.v" $macro_files $cell_models > "$work/build.log" 2>&1 \
  || { grep -iE "error" "$work/build.log" | head -10; finish "build failed, see $work/build.log"; }

# Run from power-up in each rate
passed=0
failed=0
for rate in 1 0; do
  echo "reset_4state: running at rate_sel $rate"
  start=$(date +%s)
  log="$work/rate$rate.log"
  timeout 1200 vvp -n "$work/sim.vvp" "+rate=$rate" 2>&1 | grep -v "^VCD\|\$finish called" | tee "$log"
  echo "reset_4state: rate_sel $rate ran in $(( $(date +%s) - start )) s"
  passed=$(( passed + $(grep -c "^reset_4state: PASS" "$log") ))
  failed=$(( failed + $(grep -c "^reset_4state: FAIL" "$log") ))
  if ! grep -q "^reset_4state: rate $rate done" "$log"; then
    echo "reset_4state: rate_sel $rate did not finish"
    failed=$(( failed + 1 ))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
