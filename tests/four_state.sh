#!/usr/bin/env bash
# Four-state reset simulation of fbr_top

set -u
cd "$(dirname "$0")/.."

# The RTL folder can be replaced, to check the bench against a faulty copy.
rtl_dir=${1:-rtl}
bench=${FOUR_STATE_BENCH:-tests/four_state_tb.sv}
build_dir=${FOUR_STATE_DIR:-build/four_state}
mkdir -p "$build_dir"

echo "compiling fbr_top from $rtl_dir with Icarus"
if ! iverilog -g2012 -s four_state_tb -o "$build_dir/four_state.vvp" \
    "$rtl_dir/fbr_pkg.sv" "$rtl_dir"/common/*.sv rtl/macros/*.sv "$rtl_dir"/band/*.sv \
    "$rtl_dir"/synth/*.sv "$rtl_dir"/top/*.sv \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$bench" > "$build_dir/compile.log" 2>&1; then
  grep -v "sorry:" "$build_dir/compile.log" | tail -n 20
  echo "compile failed, see $build_dir/compile.log"
  exit 1
fi

echo "running"
vvp -n "$build_dir/four_state.vvp" | tee "$build_dir/run.log" | grep -v -e '\$finish called'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build_dir/run.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "no result line, see $build_dir/run.log"
  exit 1
fi
[ "${summary#* passed, }" = "0 failed" ]
