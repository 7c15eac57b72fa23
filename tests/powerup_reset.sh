#!/usr/bin/env bash
# Power-up reset bench in Verilator and Icarus

set -u
cd "$(dirname "$0")/.."

build_dir=build/powerup_reset
cases=(low_from_start falls_between gates_closed)
mkdir -p "$build_dir"
sources=(
  rtl/fbr_pkg.sv rtl/common/*.sv rtl/macros/*.sv rtl/band/*.sv rtl/synth/*.sv rtl/top/*.sv
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  tests/powerup_reset_tb.sv
)

# Build in both simulators
echo "building powerup_reset_tb in Verilator"
if ! verilator --binary --timing -Wno-fatal -j 3 --top-module powerup_reset_tb --Mdir "$build_dir/obj" \
    -o powerup_reset_tb "${sources[@]}" > "$build_dir/verilator.log" 2>&1; then
  tail -n 20 "$build_dir/verilator.log"
  echo "POWERUP RESET FAIL: Verilator build, see $build_dir/verilator.log"
  exit 1
fi
echo "building powerup_reset_tb in Icarus"
if ! iverilog -g2012 -s powerup_reset_tb -o "$build_dir/powerup_reset_tb.vvp" "${sources[@]}" \
    > "$build_dir/iverilog.log" 2>&1; then
  tail -n 20 "$build_dir/iverilog.log"
  echo "POWERUP RESET FAIL: Icarus build, see $build_dir/iverilog.log"
  exit 1
fi

# Run every case in both, each to BENCH PASS as its last line
failed=0
for name in "${cases[@]}"; do
  for simulator in verilator icarus; do
    log=$build_dir/$simulator.$name.log
    if [ $simulator = verilator ]; then
      "$build_dir/obj/powerup_reset_tb" +test="$name" +period_ns=0.888 > "$log" 2>&1
    else
      vvp -n "$build_dir/powerup_reset_tb.vvp" +test="$name" +period_ns=0.888 > "$log" 2>&1
    fi
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      printf '%-16s %-10s pass\n' "$name" "$simulator"
    else
      printf '%-16s %-10s FAIL, see %s\n' "$name" "$simulator" "$log"
      grep -m 3 -e FAIL "$log"
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "POWERUP RESET FAIL: $failed of $((2 * ${#cases[@]})) runs"
  exit 1
fi
echo "POWERUP RESET PASS: $((2 * ${#cases[@]})) runs"
