#!/usr/bin/env bash
# Build and run the top-level bench

set -u
cd "$(dirname "$0")/.."

build_dir=build/tb
period_ns=0.888
mkdir -p "$build_dir"

# regenerate the cases, which follow the model and the latency constants
echo "writing the cases"
if ! python3 model/cases.py > "$build_dir/cases.log" 2>&1; then
  tail -n 20 "$build_dir/cases.log"
  echo "case generation failed, see $build_dir/cases.log"
  exit 1
fi

sources=(
  rtl/fbr_pkg.sv rtl/common/*.sv rtl/macros/*.sv rtl/band/*.sv rtl/synth/*.sv rtl/top/*.sv
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  tb/fbr_tb.sv
  # bound into fbr_tb: the partition write bus check, which reads the partitions' ports
  tb/fbr_tb_cfg_bus.sv
)

# build into a folder, with extra Verilator options
build() {
  local dir=$1
  shift
  echo "building fbr_tb in $dir"
  if ! verilator --binary --timing -Wno-fatal -j 3 --top-module fbr_tb "$@" \
      --Mdir "$dir/obj" -o fbr_tb "${sources[@]}" > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "build failed, see $dir/build.log"
    exit 1
  fi
}

passed=0
failed=0

# run one case, judged by its last line
run_case() {
  local binary=$1 label=$2 log=$3 name=$4
  shift 4
  "$binary" +test="$name" "$@" +period_ns=$period_ns > "$log" 2>&1
  # skip the simulator's closing report and the figures
  local last
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    last=$(grep -m 1 "BENCH FAIL" "$log" || echo "$last")
  fi
  printf '%-24s %s\n' "$label" "$last"
}

build "$build_dir"

# run every case
start=$(date +%s.%N)
for case_dir in tests/cases/*/; do
  name=$(basename "$case_dir")
  run_case "$build_dir/obj/fbr_tb" "$name" "$build_dir/$name.log" "$name"
done
end=$(date +%s.%N)
awk -v start="$start" -v end="$end" 'BEGIN { printf "total run time %.1f s\n", end - start }'

# Run every case again from random initial states. Every variable without an initial
# value starts random, memories included, so the reset and the valid flags must hide them.
random_dir=$build_dir/random
mkdir -p "$random_dir"
build "$random_dir" --x-initial unique --x-assign unique

start=$(date +%s.%N)
for seed in 1 2; do
  for case_dir in tests/cases/*/; do
    name=$(basename "$case_dir")
    run_case "$random_dir/obj/fbr_tb" "$name seed $seed" "$random_dir/$name.$seed.log" "$name" \
      +verilator+rand+reset+2 +verilator+seed+$seed
  done
done
end=$(date +%s.%N)
awk -v start="$start" -v end="$end" 'BEGIN { printf "random-start run time %.1f s\n", end - start }'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
